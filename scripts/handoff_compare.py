#!/usr/bin/env python3
"""Port slack of the timing views against the layouts"""

import argparse
import os
import re
import sys


def read_table(path):
    """Return {(group, check): (slack or None, port)} of one timing session."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "kind", "slack_ps", "port"]:
            sys.exit(f"handoff_compare: {path} is no port table: FAIL")
        for line in handle:
            group, check, slack, port = line.rstrip("\n").split("\t")
            rows[(group, check)] = (None if slack == "none" else float(slack), port)
    return rows


def clock_insertion(path):
    """Return {clock pin: (least early, most late)} of a view at its least input slew."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        body = match.group(2)
        values = {}
        for kind in ("min", "max"):
            arcs = re.findall(r'timing_type : %s_clock_tree_path;.*?values\("([^"]*)"\).*?values\("([^"]*)"\)'
                              % kind, body, re.S)
            if arcs:
                firsts = [float(part.split(",")[0]) for arc in arcs for part in arc]
                values[kind] = min(firsts) if kind == "min" else max(firsts)
        if len(values) == 2:
            found[match.group(1)] = (values["min"], values["max"])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the port tables")
    parser.add_argument("--views", required=True, help="folder of the timing views")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    faults = 0
    insertions = []
    for level in args.levels.split():
        for corner in args.corners.split():
            paths = [os.path.join(args.tables, f"{level}_{corner}_{kind}.tsv") for kind in ("layout", "view")]
            missing = [path for path in paths if not os.path.exists(path)]
            if missing:
                rows.append((level, corner, "all", "", "", "", "", f"missing {missing[0]}", "FAIL"))
                faults += 1
                continue
            layout, view = (read_table(path) for path in paths)
            for key in sorted(set(layout) | set(view)):
                layout_slack, port = layout.get(key, (None, "none"))
                view_slack, _ = view.get(key, (None, "none"))
                if layout_slack is None or view_slack is None:
                    difference = ""
                    verdict = "FAIL"
                else:
                    difference = view_slack - layout_slack
                    verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
                    difference = f"{difference:+.2f}"
                if verdict == "FAIL":
                    faults += 1
                rows.append((level, corner, key[0], key[1],
                             "none" if layout_slack is None else f"{layout_slack:.2f}",
                             "none" if view_slack is None else f"{view_slack:.2f}",
                             difference, port, verdict))
            view_file = os.path.join(args.views, f"{level}_{corner}.lib")
            if os.path.exists(view_file):
                for clock, (early, late) in sorted(clock_insertion(view_file).items()):
                    insertions.append((level, corner, clock, f"{early:.1f}", f"{late:.1f}"))

    # Write the table with aligned columns
    header = ("level", "corner", "ports", "check", "layout (ps)", "view (ps)", "view - layout", "worst port", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [
        "Worst port slack of each timing view against the routed layout",
        "",
        "Both sides read the functional constraints without the ports' driving cells, with nominal cells",
        "and nets, propagated clocks and port delays from the clock pin edge, as the views are written.",
        "The layout is sign-off's netlist with sign-off's parasitics, and the block is timed flat with",
        f"the partition's netlist and parasitics in each instance. A row passes within {args.tolerance:g} ps.",
        "Sign-off counts the port delays from the mean clock arrival at the registers instead, so its",
        "slacks differ from these by about that arrival.",
        "",
        "  ".join(title.ljust(width) for title, width in zip(header, widths)),
        "  ".join("-" * width for width in widths),
    ]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    if insertions:
        lines += ["", "Clock insertion in each view at the least input slew, earliest and latest (ps)", ""]
        lines += [f"{level:<9} {corner:<8} {clock:<10} {early:>7}  {late:>7}"
                  for level, corner, clock, early, late in insertions]
    lines += ["", f"view check: {'PASS' if faults == 0 else f'FAIL, {faults} rows failed'}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff_compare: {line}" for line in lines[9:]))
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
