#!/usr/bin/env python3
"""Clock insertion and skew through both levels"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_results import ResultsError, base_through_partitions, read_offsets, read_results  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Add the top's and the partition's clock figures and judge the sums.")
    parser.add_argument("--chan", required=True, help="folder of the partition's results")
    parser.add_argument("--top", required=True, help="folder of the top's results")
    parser.add_argument("--offsets", required=True, help="list of scheduled offsets (CSV)")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--core-limit", type=float, required=True, help="core_clk insertion from the block pin, ps")
    parser.add_argument("--phy-limit", type=float, required=True, help="PHY clock insertion from the partition pin, ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="core_clk skew across the block, ps")
    parser.add_argument("--offset-limit", type=float, required=True, help="largest scheduled offset, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    out = open(args.out, "w")
    failures = 0

    def say(text):
        print(f"clock_block: {text}", flush=True)
        out.write(text + "\n")
        out.flush()

    def judge(text, value, limit):
        nonlocal failures
        verdict = "PASS" if value <= limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        say(f"{text}; limit {limit:g}: {verdict}")

    try:
        offsets = [row for row in read_offsets(args.offsets) if row["delay_ps"] != 0]
    except (OSError, ResultsError) as error:
        say(f"block: can't read the offsets: {error}: FAIL")
        say("block: FAIL")
        return 1

    for corner in args.corners.split():
        for mode in args.modes.split():
            label = f"block {corner} {mode}"
            try:
                chan = read_results(args.chan, "rlc_chan", corner, mode)
                top = read_results(args.top, "rlc_top", corner, mode)
            except ResultsError as error:
                say(f"{label}: {error}: FAIL")
                failures += 1
                continue
            say(f"{label}: partition run {chan['run']}")
            say(f"{label}: top run {top['run']}")

            # Add the top's part and the partition's part of each clock
            core_pins = {pin: values for pin, values in top["pins"].items() if pin.endswith("/core_clk")}
            phy_pins = {pin: values for pin, values in top["pins"].items() if pin.endswith("/phy_clk")}
            try:
                if not core_pins or not phy_pins:
                    raise ResultsError(f"{top['path']} names no partition clock pin")
                core_inside = chan["insertion"]["core_clk"][1]
                phy_inside = chan["insertion"]["phy_clk"][1]
                top_skew = top["skew"]["core_clk"]
                chan_skew = chan["skew"]["core_clk"]
                base, where = base_through_partitions(chan, top)
            except (KeyError, ResultsError) as error:
                say(f"{label}: a figure is missing from the results ({error}): FAIL")
                failures += 1
                continue
            for pin, (clock, derated, _) in sorted(core_pins.items()):
                partition = pin.split("/")[0]
                judge(f"{label} {partition} core_clk insertion: {derated:.1f} ps at the top and {core_inside:.1f} ps "
                      f"in the partition, {derated + core_inside:.1f} ps in all", derated + core_inside, args.core_limit)
            for pin, (clock, derated, _) in sorted(phy_pins.items()):
                partition = pin.split("/")[0]
                judge(f"{label} {partition} {clock} insertion: {derated:.1f} ps in the strip and {phy_inside:.1f} ps "
                      f"in the partition, {derated + phy_inside:.1f} ps in all, judged on the partition's part",
                      phy_inside, args.phy_limit)

            # Spread core_clk over the registers of both levels, without derates
            lows = [(top_skew[1], "the top's registers")]
            highs = [(top_skew[2], "the top's registers")]
            for pin, (_, _, plain) in sorted(core_pins.items()):
                partition = pin.split("/")[0]
                lows.append((plain + chan_skew[1], partition))
                highs.append((plain + chan_skew[2], partition))
            low = min(lows)
            high = max(highs)
            judge(f"{label} core_clk skew across the block: {high[0] - low[0]:.1f} ps, from {low[0]:.1f} ps in "
                  f"{low[1]} to {high[0]:.1f} ps in {high[1]}, without derates", high[0] - low[0], args.skew_limit)

            # State the offset cap and hold each offset to it
            cap = args.core_limit - base
            say(f"{label} core_clk base insertion: {base:.1f} ps through {where}, so the offset cap is "
                f"{args.core_limit:g} less that, {cap:.1f} ps: figure")
            for row in offsets:
                limit = min(cap, args.offset_limit)
                judge(f"{label} offset {row['name']}: {row['delay_ps']:g} ps against the cap of {cap:.1f} ps and "
                      f"the largest offset of {args.offset_limit:g} ps", row["delay_ps"], limit)

    say(f"block: {'FAIL' if failures else 'PASS'}")
    out.close()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
