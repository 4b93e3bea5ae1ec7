#!/usr/bin/env python3
"""Port slack of the plain hand-off constraints against the project's"""

import argparse
import os
import sys

from handoff_compare import read_table

KINDS = ("project", "unshared", "plain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the port tables")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    faults = 0
    for level in args.levels.split():
        for mode in args.modes.split():
            for corner in args.corners.split():
                paths = [os.path.join(args.tables, f"{level}_{mode}_{corner}_{kind}.tsv") for kind in KINDS]
                missing = [path for path in paths if not os.path.exists(path)]
                if missing:
                    rows.append((level, mode, corner, "all", "", "", "", "", "", "", "", f"missing {missing[0]}", "FAIL"))
                    faults += 1
                    continue
                tables = [read_table(path) for path in paths]
                for key in sorted(set().union(*tables)):
                    project, unshared, plain = (table.get(key, (None, "none"))[0] for table in tables)
                    port = tables[2].get(key, tables[0].get(key, (None, "none")))[1]
                    figures = ["none" if value is None else f"{value:.2f}" for value in (project, unshared, plain)]

                    # Pass a row where the plain slack is the project's without the credit of shared
                    # clock paths, and no larger than the project's with it. A group without a path
                    # on every side passes too.
                    if project is None and unshared is None and plain is None:
                        credit = apart = ""
                        verdict = "PASS"
                    elif None in (project, unshared, plain):
                        credit = apart = ""
                        verdict = "FAIL"
                    else:
                        credit = f"{project - unshared:.2f}"
                        apart = f"{plain - unshared:+.2f}"
                        matched = abs(plain - unshared) <= args.tolerance
                        verdict = "PASS" if matched and plain <= project + args.tolerance else "FAIL"
                    if verdict == "FAIL":
                        faults += 1
                    difference = "" if None in (project, plain) else f"{plain - project:+.2f}"
                    rows.append((level, mode, corner, key[0], key[1], *figures, credit, apart, difference, port, verdict))

    # Write the table with aligned columns
    header = ("level", "mode", "corner", "ports", "check", "project (ps)", "no credit (ps)", "plain (ps)",
              "credit", "plain - no credit", "plain - project", "worst port", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [
        "Worst port slack under the plain hand-off constraints against the project's constraints",
        "",
        "Both sides time the same layout at each corner with propagated clocks, the 5% derates and the ports'",
        "drivers and loads. The project's side reads sign-off's netlist and parasitics and the project's",
        "constraints, which count port budgets from the mean clock arrival by a reference register. The",
        "plain side reads the hand-off's netlist and parasitics and the plain constraints alone, in a",
        "session without sign-off's procedure. The block is timed with the partition's timing views, as",
        "sign-off times it.",
        "",
        "An output timed against the reference register earns a credit for the clock path that its",
        "launching register shares with that register (clock reconvergence pessimism removal). The plain",
        "constraints time the ports against a virtual clock, which shares no path and earns none. The",
        "project's side is therefore timed twice, with the credit as sign-off takes it and without it.",
        f"A row passes where the plain slack is within {args.tolerance:g} ps of the project's without the",
        f"credit, and at most {args.tolerance:g} ps above the project's with it.",
        "",
        "  ".join(title.ljust(width) for title, width in zip(header, widths)),
        "  ".join("-" * width for width in widths),
    ]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    lines += ["", f"sdc check: {'PASS' if faults == 0 else f'FAIL, {faults} rows failed'}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff_sdc_check: {line}" for line in lines[15:]))
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
