#!/usr/bin/env python3
"""Bad inputs of the routed-results check"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_flow.py")

GOOD = """slow setup core_clk wns 12.0 tns 0.0
fast hold core_clk wns 3.0 tns 0.0
cells 10 area 5 macros 0 rows 9 utilization 50.0
router violations 0
wiring faults 0
routed 1
"""
NEGATIVE_HOLD = GOOD.replace("wns 3.0 tns 0.0", "wns -4.0 tns -9.0")
ROUTER_FAULTS = GOOD.replace("router violations 0", "router violations 7")
UNROUTED = GOOD.replace("routed 1", "routed 0")
UNPARSED = GOOD + "slack looks fine\n"
NO_COUNTS = "".join(line + "\n" for line in GOOD.splitlines() if not line.startswith(("router", "wiring", "routed")))

# Name, figures, pending rows, expected exit status
CASES = [
    ("clean layout", GOOD, "", 0),
    ("negative hold, not listed", NEGATIVE_HOLD, "", 1),
    ("negative hold, listed", NEGATIVE_HOLD, "demo_flow_hold  listed miss\n", 0),
    ("router faults, not listed", ROUTER_FAULTS, "", 1),
    ("unrouted net", UNROUTED, "", 1),
    ("listed row with nothing failing", GOOD, "demo_flow_hold  stale row\n", 1),
    ("unparsed line", UNPARSED, "", 1),
    ("routing counts missing", NO_COUNTS, "", 1),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, figures, pending, expected in CASES:
            figures_path = os.path.join(folder, "figures.txt")
            pending_path = os.path.join(folder, "pending")
            with open(figures_path, "w") as out:
                out.write(figures)
            with open(pending_path, "w") as out:
                out.write(pending)
            result = subprocess.run([sys.executable, CHECK, "--pending", pending_path, f"demo={figures_path}"],
                                    capture_output=True, text=True)
            ok = result.returncode == expected
            failed += not ok
            print(f"check_flow_cases: {'pass' if ok else 'FAIL'}: {name} (exit {result.returncode}, expected {expected})")
    print(f"check_flow_cases: {len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
