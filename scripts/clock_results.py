"""Reading of the clock measurement results"""

import csv
import os
import re

NUMBER = r"(-?[0-9.]+)"
LINES = {
    "run": re.compile(r"^(\S+) (\S+) (\S+): run (.*)$"),
    "insertion": re.compile(rf"^\S+ \S+ \S+ (\S+) insertion: {NUMBER} to {NUMBER} ps over "),
    "base": re.compile(rf"^\S+ \S+ \S+ (\S+) base insertion: {NUMBER} ps "),
    "pin": re.compile(rf"^\S+ \S+ \S+ (\S+) to (\S+): {NUMBER} ps with derates, {NUMBER} ps without: figure$"),
    "skew": re.compile(rf"^\S+ \S+ \S+ (\S+) skew: {NUMBER} ps over .*, from {NUMBER} ps at (\S+) to {NUMBER} ps at (\S+);"),
    "offset": re.compile(rf"^\S+ \S+ \S+ offset (\S+): setup slack {NUMBER} ps after, {NUMBER} ps before its {NUMBER} ps, "
                         r"worst at (\S+): figure$"),
    "verdict": re.compile(r"^(\S+) (\S+) (\S+): (PASS|FAIL)$"),
}
RUN = re.compile(r"^commit (\S+), netlist (\S+) sha256 (\S+), parasitics (\S+) sha256 (\S+), (.+)$")
OFFSET_FIELDS = ["level", "name", "launch", "capture", "delay_ps", "reason"]


class ResultsError(Exception):
    pass


def results_path(folder, level, corner, mode):
    return os.path.join(folder, f"{level}_{corner}_{mode}.txt")


def read_results(folder, level, corner, mode):
    """Figures of one run, or ResultsError when the run is missing or did not finish."""
    path = results_path(folder, level, corner, mode)
    if not os.path.exists(path):
        raise ResultsError(f"missing results {path}")
    found = {"path": path, "insertion": {}, "base": {}, "pins": {}, "skew": {}, "offsets": {}, "verdict": None,
             "run": None}
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            match = LINES["run"].match(line)
            if match:
                found["run"] = match.group(4)
                continue
            match = LINES["insertion"].match(line)
            if match:
                found["insertion"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = LINES["base"].match(line)
            if match:
                found["base"][match.group(1)] = float(match.group(2))
                continue
            match = LINES["pin"].match(line)
            if match:
                found["pins"][match.group(2)] = (match.group(1), float(match.group(3)), float(match.group(4)))
                continue
            match = LINES["skew"].match(line)
            if match:
                found["skew"][match.group(1)] = (float(match.group(2)), float(match.group(3)), float(match.group(5)))
                continue
            match = LINES["offset"].match(line)
            if match:
                found["offsets"][match.group(1)] = {"after": float(match.group(2)), "before": float(match.group(3)),
                                                    "delay": float(match.group(4)), "endpoint": match.group(5)}
                continue
            match = LINES["verdict"].match(line)
            if match:
                found["verdict"] = match.group(4)
    if found["verdict"] is None or found["run"] is None:
        raise ResultsError(f"{path} has no run line or no verdict, so its run did not finish")
    return found


def base_insertion(results, clock):
    """The latest arrival of a clock at its registers and SRAMs, leaving out the offsets' sinks."""
    if clock in results["base"]:
        return results["base"][clock]
    if clock not in results["insertion"]:
        raise ResultsError(f"{results['path']} gives no insertion of {clock}")
    return results["insertion"][clock][1]


def read_offsets(path):
    """Rows of the offset list, each with its delay as a number."""
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or [field.strip() for field in rows[0]] != OFFSET_FIELDS:
        raise ResultsError(f"{path} does not begin with the header {','.join(OFFSET_FIELDS)}")
    offsets = []
    for number, row in enumerate(rows[1:], start=2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(OFFSET_FIELDS):
            raise ResultsError(f"{path} line {number} has {len(row)} fields, not {len(OFFSET_FIELDS)}")
        entry = dict(zip(OFFSET_FIELDS, (field.strip() for field in row)))
        try:
            entry["delay_ps"] = float(entry["delay_ps"])
        except ValueError:
            raise ResultsError(f"{path} line {number} has no number as its delay") from None
        offsets.append(entry)
    return offsets


def read_run(text):
    """Commit, digests and kind of parasitics of a run line."""
    match = RUN.match(text)
    if not match:
        raise ResultsError(f"can't read the run '{text}'")
    return dict(zip(("commit", "netlist", "netlist_digest", "parasitics", "parasitics_digest", "kind"), match.groups()))


def base_through_partitions(chan, top):
    """The latest core_clk arrival of the block without the offsets' sinks, and where it falls."""
    core_base = base_insertion(chan, "core_clk")
    through = [(derated + core_base, pin.split("/")[0])
               for pin, (_, derated, _) in top["pins"].items() if pin.endswith("/core_clk")]
    if not through:
        raise ResultsError(f"{top['path']} names no partition core_clk pin")
    return max(through + [(base_insertion(top, "core_clk"), "the top's registers")])
