#!/usr/bin/env python3
"""Routed results of the flow against signoff/pending"""

import argparse
import re
import sys

TIMING = re.compile(r"^(\w+) (setup|hold) (\S+) wns (-?[\d.]+) tns (-?[\d.]+)$")
COUNT = re.compile(r"^(router violations|wiring faults|routed) (\d+)$")
KNOWN = re.compile(r"^(cells|barred cells|threshold) ")


def read_pending(path):
    keys = set()
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figures(path):
    timing = []
    counts = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            match = TIMING.match(line)
            if match:
                corner, kind, clock, wns, tns = match.groups()
                timing.append((corner, kind, clock, float(wns), float(tns)))
                continue
            match = COUNT.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
                continue
            if KNOWN.match(line):
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return timing, counts


def main():
    parser = argparse.ArgumentParser(description="Hold each level's routed figures to zero router violations, no unrouted net and no negative slack, unless signoff/pending lists the miss.")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FIGURES")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    failed = 0
    for item in arguments.levels:
        level, _, path = item.partition("=")
        print(f"check_flow: {level}: reading {path}")
        try:
            timing, counts = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"check_flow: FAIL {level}: {error}")
            failed += 1
            continue

        # Collect the misses of this level
        misses = {}
        for name in ("router violations", "wiring faults", "routed"):
            if name not in counts:
                print(f"check_flow: FAIL {level}: no '{name}' figure in {path}")
                failed += 1
        if counts.get("router violations", 0) > 0:
            misses[f"{level}_flow_drc"] = f"{counts['router violations']} router violations"
        if counts.get("wiring faults", 0) > 0 or counts.get("routed", 1) != 1:
            misses[f"{level}_flow_unrouted"] = f"{counts.get('wiring faults')} wiring faults, routed {counts.get('routed')}"
        if not timing:
            print(f"check_flow: FAIL {level}: no timing figures in {path}")
            failed += 1
        for corner, kind, clock, wns, tns in timing:
            if wns < 0:
                key = f"{level}_flow_{kind}"
                misses.setdefault(key, "")
                misses[key] += f" {corner} {clock} {wns:.1f} ps (TNS {tns:.1f});"

        # Judge the misses against the list
        for key, text in sorted(misses.items()):
            if key in pending:
                print(f"check_flow: listed {key}:{text}")
            else:
                print(f"check_flow: FAIL {key} is not in {arguments.pending}:{text}")
                failed += 1
        for key in sorted(pending):
            if key.startswith(f"{level}_flow_") and key not in misses:
                print(f"check_flow: FAIL {key} stands in {arguments.pending} but nothing misses")
                failed += 1

    print(f"check_flow: {'FAIL' if failed else 'PASS'} ({failed} failures)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
