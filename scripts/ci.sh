#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
        return 0
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
        return 1
    fi
}

# Pass a project check that fails only where signoff/pending lists its key, and fail a stale row
listed() {
    local key=$1
    shift
    local listed_row=0
    grep -q "^$key " signoff/pending && listed_row=1
    if "$@"; then
        [ "$listed_row" -eq 0 ] || { echo "ci: $key stands in signoff/pending but nothing misses"; return 1; }
        return 0
    fi
    [ "$listed_row" -eq 1 ] && { echo "ci: listed miss $key"; return 0; }
    return 1
}

# Judge the signoff verdict line, which exits 0 for OPEN and PARTIAL too
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

# Start one step in the background and remember its job
jobs_started=()
background() {
    local name=$1
    step "$@" &
    jobs_started+=("$name $!")
}

# Count the background steps once they end
collect() {
    local job
    for job in "${jobs_started[@]}"; do
        set -- $job
        if wait "$2"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$1")
        fi
    done
    jobs_started=()
}

# Check the lock, the design, the bench and the mutants at both levels, beside the flow
background signoff_top_function verdict "$out/signoff_top_function.txt" \
    signoff run signoff/rlc_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/signoff/rlc_top
background signoff_chan_function verdict "$out/signoff_chan_function.txt" \
    signoff run signoff/rlc_chan.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff/rlc_chan

# See the project's own checks fail on their bad inputs, beside the flow too
step routed_cases python3 tests/cases/check_flow_cases.py
step ir_sources_cases make ir-sources-cases
background own_check_cases make check-cases

# Place the partition, then check its constraints and taps beside the rest of the flow
step flow_place_chan make place-chan
background early_chan verdict "$out/early_chan.txt" \
    signoff run signoff/rlc_chan.toml --early build/rlc_chan/place/rlc_chan.def -j 2 --out build/ci/signoff/rlc_chan.early

# Build both levels at full size as far as the flow goes
step flow make ci-flow

# Hold the routed results to zero router violations and no negative slack, apart from listed misses
step routed python3 scripts/check_flow.py \
    rlc_chan=build/rlc_chan/final/figures.txt rlc_top=build/rlc_top/final/figures.txt

# Start the long checks of the layouts while the function checks finish
# The top's constraints and taps against the limits, each level's last netlist proved equal to
# the RTL, and a shift through every scan chain of both final netlists.
background early_top verdict "$out/early_top.txt" \
    signoff run signoff/rlc_top.toml --early build/rlc_top/place/rlc_top.def -j 4 --out build/ci/signoff/rlc_top.early
background eqcheck make eqcheck
background scan make scan-sim

# Hold the placed designs to the floorplan and scan targets
step placed_chan python3 scripts/check_placed.py --level partition \
    --def build/rlc_chan/place/rlc_chan.def --floorplan build/rlc_chan/floorplan/rlc_chan.def \
    --config flow/rlc_chan/config.mk --pending signoff/pending --utilization-key partition_utilization
step placed_top python3 scripts/check_placed.py --level top \
    --def build/rlc_top/place/rlc_top.def --config flow/rlc_top/config.mk \
    --lef build/rlc_chan/abstract/rlc_chan.lef

# Hold the routed levels to the hold-buffer, threshold and utilization targets
step cells_chan listed hold_buffer_area_rlc_chan make check-cells-chan
step cells_top make check-cells-top
step utilization listed partition_utilization make check-utilization

# Hold the committed bump sources to the final straps
step ir_sources make ir-sources-check

# Hold the control outputs to known values after reset
step fourstate make fourstate

# Wait for the background steps
collect

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
