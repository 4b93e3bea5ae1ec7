#!/usr/bin/env python3
"""Sign-off reports for the summed static drop"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "ir_sum.py")
CASES = os.path.join(ROOT, "tests", "cases", "ir_sum")


def main():
    parser = argparse.ArgumentParser(description="Run the summed-drop check on the written reports and check its verdict on each.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "cases", "ir_sum"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def case(name):
        return os.path.join(CASES, name)

    # List each case with its reports, its exit and the lines its output must hold
    top = case("top_good.json")
    cases = [
        ("good", [case("partition_good.json"), top], 0,
         ["sign-off took a supply of 0.700 V", "VDD summed: 2.571% of 0.700 V", "VSS summed: 2.020% of 0.700 V"]),
        ("partition_high", [case("partition_high.json"), top], 1,
         ["VDD summed: 3.057% of 0.700 V", "at most 3%: FAIL", "VSS summed: 2.020% of 0.700 V (14.1 mV, 2.244% of the SS supply of 0.63 V), at most 3%: PASS"]),
        ("not_run", [case("partition_not_run.json"), top], 2, ["has no IR check, since the run left it out"]),
        ("rail_not_analysed", [case("partition_error.json"), top], 2, ["drop/VSS has no figure"]),
        ("other_supply", [case("partition_other_supply.json"), top], 2, ["different supplies, 0.630 to 0.700 V"]),
        ("missing", [os.path.join(args.out, "missing.json"), top], 2, ["can't read"]),
        ("not_a_report", [case("partition_good.json"), os.path.join(ROOT, "design.json")], 2, ["not a sign-off report"]),
    ]

    # Run the check on each
    passed = failed = 0
    log_path = os.path.join(args.out, "cases.log")
    with open(log_path, "w") as log:
        for name, reports, expected, needed in cases:
            command = [sys.executable, SCRIPT] + reports + ["--out", os.path.join(args.out, f"{name}.txt")]
            result = subprocess.run(command, capture_output=True, text=True)
            log.write("$ " + " ".join(command) + "\n" + result.stdout + result.stderr + "\n")
            absent = [line for line in needed if line not in result.stdout]
            ok = result.returncode == expected and not absent
            detail = f"exit {result.returncode}, expected {expected}"
            if absent:
                detail += f", missing '{absent[0]}'"
            print(f"ir_sum_cases: {name}: {'PASS' if ok else 'FAIL'} ({detail})", flush=True)
            passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
    print(f"ir_sum_cases: log in {log_path}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
