#!/usr/bin/env bash
# Bad inputs of the flat timing, each with the verdict it must give
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
cases=tests/cases/flat
mkdir -p "$out"
passed=0
failed=0

# Run the flat timing on one case and check its exit and the lines of its results
# Arguments: name, expected exit, then the lines that the results must hold. The case's
# inputs and settings come from the environment.
run_case() {
    local name=$1 expected=$2
    shift 2
    local dir=$out/$name
    rm -rf "$dir"
    echo "flat_cases: $name: running"
    scripts/flat_timing.sh "$dir" > "$out/$name.log" 2>&1
    local status=$?
    local missing=""
    for line in "$@"; do
        if ! grep -q -F -- "$line" "$dir/flat_timing.txt" 2>/dev/null; then
            missing=$line
            break
        fi
    done
    if [ "$status" -eq "$expected" ] && [ -z "$missing" ]; then
        passed=$((passed + 1))
        echo "flat_cases: $name: PASS (exit $status)"
    else
        failed=$((failed + 1))
        echo "flat_cases: $name: FAIL (exit $status, expected $expected${missing:+, no line '$missing'})"
        tail -n 20 "$out/$name.log"
    fi
}

# Keep the block's inputs for the last case
block_top_netlist=$FLAT_TOP_NETLIST
block_top_spef=$FLAT_TOP_SPEF
block_chan_netlist=$FLAT_CHAN_NETLIST
block_chan_spef=$FLAT_CHAN_SPEF
block_instances=$FLAT_CHAN_INSTANCES

# Set the small cases up: two partitions on one core clock trunk, functional mode at SS
export FLAT_TOP=flat_case FLAT_SDC_DIR=$cases FLAT_MODES=func FLAT_CORNERS=slow
export FLAT_TOP_BUDGETS=$cases/func.sdc FLAT_CHAN_SDC=$cases/chan.sdc
export FLAT_CHAN_NETLIST=$cases/chan.v FLAT_CHAN_SPEF=$cases/chan.spef FLAT_CHAN_INSTANCES="u_chan0 u_chan1"
export FLAT_OFFSETS=$out/no_offsets.csv

# Check that the balanced case passes
export FLAT_TOP_NETLIST=$cases/top.v FLAT_TOP_SPEF=$cases/top.spef
run_case balanced 0 "func slow hold: worst slack" "func slow: PASS" "flat_timing: PASS"

# Leave the second partition's parasitics out
FLAT_CHAN_INSTANCES=u_chan0 run_case unannotated 1 "loaded nets have no parasitics" "flat_timing: FAIL"

# Read parasitics that name cells the netlist lacks
FLAT_TOP_SPEF=$cases/delayed.spef run_case mismatched 1 "warnings, such as" "flat_timing: FAIL"

# Delay the second partition's core clock by six buffers, past the hold of the path into it
export FLAT_TOP_NETLIST=$cases/delayed.v FLAT_TOP_SPEF=$cases/delayed.spef
run_case delayed 1 "func slow hold: worst slack -" "core_clk skew across the block" \
    "limit 120.0 ps: FAIL" "flat_timing: FAIL"

# List the delayed partition's register as a scheduled offset, which clears the skew alone
FLAT_OFFSETS=$cases/offsets.csv run_case delayed_offset 1 "1 scheduled offsets" "1 shifted by their offsets, limit 120.0 ps: PASS" \
    "func slow hold: worst slack -" "flat_timing: FAIL"

# List an offset whose capture registers do not exist
printf 'level,name,launch,capture,delay_ps,reason\nflat_case,stale,req_reg,u_chan1/gone_reg,180,a register that was removed\n' \
    > "$out/stale_offsets.csv"
FLAT_OFFSETS=$out/stale_offsets.csv run_case stale_offset 1 "offset stale names no instance in u_chan1/gone_reg" \
    "flat_timing: FAIL"

# Give the partition's PHY ports the allowances that the strip of the small block exceeds
sed -e 's/-max 800 \$phy_inputs/-max 775 $phy_inputs/' -e 's/-max 760 \$phy_outputs/-max 705 $phy_outputs/' \
    $cases/chan.sdc > "$out/tight_chan.sdc"
FLAT_CHAN_SDC=$out/tight_chan.sdc run_case strip_over 1 "inputs 750.0 ps at the top and 775.0 ps at the partition" \
    "dfi0_ outputs: top share" "budget 45.0 ps: FAIL" "flat_timing: FAIL"

# Name a top netlist that does not exist
FLAT_TOP_NETLIST=$cases/absent.v run_case missing 1 "missing input $cases/absent.v" "flat_timing: FAIL"

# Time the block with the last partition's parasitics left out
export FLAT_TOP=rlc_top FLAT_SDC_DIR=constraints/rlc_top FLAT_OFFSETS=doc/offsets.csv
export FLAT_TOP_BUDGETS=constraints/rlc_top/common.sdc FLAT_CHAN_SDC=constraints/rlc_chan/common.sdc
export FLAT_TOP_NETLIST=$block_top_netlist FLAT_TOP_SPEF=$block_top_spef
export FLAT_CHAN_NETLIST=$block_chan_netlist FLAT_CHAN_SPEF=$block_chan_spef
last=${block_instances##* }
FLAT_CHAN_INSTANCES=${block_instances% *} run_case block_without_$last 1 \
    "loaded nets have no parasitics, such as $last/" "flat_timing: FAIL"

# Time the block's shift mode with every clock gate held closed, so that no rising clock edge
# reaches the registers behind the gates
mkdir -p "$out/gates_closed"
cp constraints/rlc_top/common.sdc "$out/gates_closed/common.sdc"
{ cat constraints/rlc_top/shift.sdc
  echo 'set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA || lib_pin_name == SE"]'
} > "$out/gates_closed/shift.sdc"
FLAT_CHAN_INSTANCES=$block_instances FLAT_SDC_DIR=$out/gates_closed FLAT_MODES=shift FLAT_CORNERS=slow \
    run_case block_gates_closed 1 \
    "register and SRAM clock pins without a rising clock arrival, such as" "flat_timing: FAIL"

echo "flat_cases: $passed passed, $failed failed"
test "$failed" -eq 0
