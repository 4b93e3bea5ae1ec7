#!/usr/bin/env bash
# Bad inputs of the hand-off checks
set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=$1
work=$2
signoff=$3
cases=$work/cases
python=${HANDOFF_PYTHON:-python3}
rm -rf "$cases"
mkdir -p "$cases"
failures=0

# Run one check that must fail: name, command
expect_failure() {
    local name=$1
    shift
    echo "handoff_cases: $name"
    if "$@" > "$cases/$name.log" 2>&1; then
        echo "handoff_cases: $name: the check passed a bad input: FAIL"
        tail -n 5 "$cases/$name.log"
        failures=$((failures + 1))
    else
        echo "handoff_cases: $name: failed as it must: $(grep -m 1 -E 'FAIL|missing|changed' "$cases/$name.log")"
    fi
}

# Check that the good inputs are there
for file in "$handoff/lef/rlc_top.lef" "$handoff/gds/rlc_top.gds" "$handoff/gds/rlc_chan.gds" \
            "$handoff/lib/rlc_chan_slow.lib" "$work/check/rlc_chan_fast_layout.tsv" \
            "$handoff/sdc/rlc_top/func_slow.sdc" "$work/sdc/rlc_top_func_slow_project.tsv"; do
    if [ ! -r "$file" ]; then
        echo "handoff_cases: missing $file; run make handoff first: FAIL"
        exit 1
    fi
done

# Move one signal pin of the block's LEF along its edge, between two of its neighbours
awk 'BEGIN { done = 0 }
     /^  PIN req0_valid$/ { inside = 1 }
     inside && !done && $1 == "RECT" { $2 += 0.048; $4 += 0.048; done = 1; $0 = "        " $0 }
     /^  END req0_valid$/ { inside = 0 }
     { print }' "$handoff/lef/rlc_top.lef" > "$cases/moved_pin.lef"
expect_failure moved_pin "$python" scripts/handoff_pins.py --report "$cases/moved_pin.txt" \
    --lef "$cases/moved_pin.lef" --gds "$handoff/gds/rlc_top.gds" --top-layer M7

# Leave one signal pin out of the block's LEF, so that the counts disagree
awk '/^  PIN req0_valid$/ { skip = 1 } !skip { print } /^  END req0_valid$/ { skip = 0 }' \
    "$handoff/lef/rlc_top.lef" > "$cases/lost_pin.lef"
expect_failure lost_pin "$python" scripts/handoff_pins.py --report "$cases/lost_pin.txt" \
    --lef "$cases/lost_pin.lef" --gds "$handoff/gds/rlc_top.gds" --top-layer M7

# Move one M9 strap of the block's VDD pin by half a strap pitch, onto no strap
awk 'BEGIN { done = 0 }
     /^  PIN VDD$/ { inside = 1 }
     inside && !done && $1 == "RECT" { $2 -= 2.6; $4 -= 2.6; done = 1; $0 = "        " $0 }
     /^  END VDD$/ { inside = 0 }
     { print }' "$handoff/lef/rlc_top.lef" > "$cases/moved_supply_pin.lef"
expect_failure moved_supply_pin "$python" scripts/handoff_pins.py --report "$cases/moved_supply_pin.txt" \
    --lef "$cases/moved_supply_pin.lef" --gds "$handoff/gds/rlc_top.gds" --top-layer M7

# Take the partition's M3 wires out of the block's GDS
"$python" - "$handoff/gds/rlc_top.gds" "$cases/no_m3.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("rlc_chan").shapes(layout.find_layer(30, 0)).clear()
layout.write(sys.argv[2])
EOF
expect_failure partition_wires "$python" scripts/handoff_gds.py --block "$cases/no_m3.gds" \
    --partition "$handoff/gds/rlc_chan.gds" --instances 4 --report "$cases/partition_wires.txt"

# Time the partition's slow view as its fast one
# This is the view that a session with both corners loaded would write. Make is told to keep
# the copy, which it would otherwise write again from the layout.
mkdir -p "$cases/handoff/lib" "$cases/check"
cp "$handoff/lib/rlc_chan_slow.lib" "$cases/handoff/lib/rlc_chan_fast.lib"
cp "$work/check/rlc_chan_fast_layout.tsv" "$cases/check/"
echo "handoff_cases: slow_view_as_fast: timing the slow view at FF"
if ! make --no-print-directory HANDOFF="$cases/handoff" HANDOFF_WORK="$cases" \
    -o "$cases/handoff/lib/rlc_chan_fast.lib" "$cases/check/rlc_chan_fast_view.tsv" \
    > "$cases/slow_view_timing.log" 2>&1; then
    echo "handoff_cases: slow_view_as_fast: the view could not be timed: FAIL"
    tail -n 5 "$cases/slow_view_timing.log"
    failures=$((failures + 1))
fi
expect_failure slow_view_as_fast "$python" scripts/handoff_compare.py --tables "$cases/check" \
    --views "$cases/handoff/lib" --levels rlc_chan --corners fast --tolerance 5 --report "$cases/slow_view.txt"

# Cut the block's lane input budget from 405 to 305 ps in its plain constraints
# The session reads the hand-off's netlists, parasitics and partition views through links, which
# make is told to keep, and the case compares it with the project's tables of the real run.
mkdir -p "$cases/handoff/sdc/rlc_top" "$cases/handoff/netlist" "$cases/handoff/spef" "$cases/handoff/gds" \
    "$cases/handoff/lib" "$cases/handoff/lef" "$cases/sdc"
sed 's/-max 405 \$lane_inputs$/-max 305 $lane_inputs/' "$handoff/sdc/rlc_top/func_slow.sdc" \
    > "$cases/handoff/sdc/rlc_top/func_slow.sdc"
if cmp -s "$handoff/sdc/rlc_top/func_slow.sdc" "$cases/handoff/sdc/rlc_top/func_slow.sdc"; then
    echo "handoff_cases: cut_lane_budget: no lane input budget of 405 ps to cut: FAIL"
    failures=$((failures + 1))
fi
kept=(-o "$cases/handoff/sdc/rlc_top/func_slow.sdc")
for level in rlc_chan rlc_top; do
    for file in gds/$level.gds netlist/$level.v netlist/$level.pg.v spef/${level}_SS.spef spef/${level}_TT.spef \
                spef/${level}_FF.spef; do
        ln -sfn "$(realpath "$handoff/$file")" "$cases/handoff/$file"
        kept+=(-o "$cases/handoff/$file")
    done
done
for file in lib/rlc_chan_slow.lib lib/rlc_chan_typical.lib lib/rlc_chan_fast.lib lef/rlc_chan.lef; do
    ln -sfn "$(realpath "$handoff/$file")" "$cases/handoff/$file"
    kept+=(-o "$cases/handoff/$file")
done
cp "$work/sdc/rlc_top_func_slow_project.tsv" "$work/sdc/rlc_top_func_slow_unshared.tsv" "$cases/sdc/"
echo "handoff_cases: cut_lane_budget: timing the block at SS under the cut constraints"
if ! make --no-print-directory HANDOFF="$cases/handoff" HANDOFF_WORK="$cases" "${kept[@]}" \
    "$cases/sdc/rlc_top_func_slow_plain.tsv" > "$cases/cut_lane_budget_timing.log" 2>&1; then
    echo "handoff_cases: cut_lane_budget: the cut constraints could not be timed: FAIL"
    tail -n 5 "$cases/cut_lane_budget_timing.log"
    failures=$((failures + 1))
fi
expect_failure cut_lane_budget "$python" scripts/handoff_sdc_check.py --tables "$cases/sdc" --levels rlc_top \
    --modes func --corners slow --tolerance 2 --report "$cases/cut_lane_budget.txt"

# Hand off a layout that sign-off did not judge
mkdir -p "$cases/signoff/rlc_chan" "$cases/signoff/rlc_top"
cp "$signoff/rlc_top/report.json" "$cases/signoff/rlc_top/report.json"
"$python" - "$signoff/rlc_chan/report.json" "$cases/signoff/rlc_chan/report.json" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
report["inputs"]["build/rlc_chan/final/rlc_chan.def"] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))
EOF
expect_failure unjudged_layout python3 scripts/handoff_manifest.py --folder "$handoff" --work "$work" \
    --signoff "$cases/signoff" --commit case --output "$cases/MANIFEST.csv"

# Miss an input of the hand-off
expect_failure missing_input scripts/handoff_inputs.sh "$cases/inputs" "$cases/no_such_layout.odb"

if [ $failures -eq 0 ]; then
    echo "handoff_cases: PASS, every check failed on its bad input"
else
    echo "handoff_cases: FAIL, $failures checks passed a bad input"
fi
exit $((failures > 0))
