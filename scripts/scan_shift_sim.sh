#!/bin/bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=""
netlists=()
reports=()
work="$root/build/scan/shift"
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
time_limit=1800
started=$SECONDS

usage() {
  echo "usage: $0 --top MODULE --netlist FILE... --report MODULE=FILE... [--work DIR]" >&2
  exit 2
}

fail() {
  echo "scan_shift_sim: FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --netlist) netlists+=("$(realpath -m "$2")"); shift 2 ;;
    --report)
      [[ $2 == *=* ]] || usage
      reports+=("${2%%=*}=$(realpath -m "${2#*=}")")
      shift 2
      ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$top" ] && [ ${#netlists[@]} -gt 0 ] || usage

# Check the inputs
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
for entry in "${reports[@]}"; do
  [ -s "${entry#*=}" ] || fail "no chain report ${entry#*=}"
done
[ -n "${SCAN_SIMULATOR:-}" ] || fail "no simulator command in SCAN_SIMULATOR"
mkdir -p "$work" || fail "can't make $work"
rm -f "$work"/*.log "$work"/chains.* "$work"/*.v "$work"/files.f
echo "scan_shift_sim: top $top, work folder $work"
for netlist in "${netlists[@]}"; do
  echo "scan_shift_sim: netlist $netlist"
done

# Make the cell models from the kit's typical Liberty
step=$SECONDS
vts=$(grep -ohE '_ASAP7_75t_(R|L|SL|SRAM)\b' "${netlists[@]}" | sort -u | sed 's/_ASAP7_75t_//' | tr '\n' ' ')
[ -n "$vts" ] || fail "no ASAP7 cell in the netlists"
script="$work/cells.ys"
: > "$script"
for vt in $vts; do
  case $vt in
    R) name=RVT ;;
    L) name=LVT ;;
    SL) name=SLVT ;;
    SRAM) name=SRAM ;;
  esac
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$lib_dir"/asap7sc7p5t_${group}_${name}_TT_nldm_2*.lib*)
    [ -e "${found[0]}" ] || fail "no $group library for threshold $name in $lib_dir"
    echo "read_liberty -ignore_miss_func ${found[0]}" >> "$script"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
echo "design -reset" >> "$script"
for lib in "$lib_dir"/fakeram*.lib "$lib_dir"/fakeregfile*.lib; do
  [ -e "$lib" ] && echo "read_liberty -lib $lib" >> "$script"
done
echo "write_verilog -noattr -blackboxes $work/macros.v" >> "$script"
echo "scan_shift_sim: cell models for thresholds $vts"
yosys -q -s "$script" > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"
echo "scan_shift_sim: cell models in $((SECONDS - step)) s"

# Trace the chains in the netlists
step=$SECONDS
trace_args=(--top "$top" --models "$work/cells.v" --models "$work/macros.v" --out "$work")
for netlist in "${netlists[@]}"; do
  trace_args+=(--netlist "$netlist")
done
for entry in "${reports[@]}"; do
  trace_args+=(--report "$entry")
done
python3 "$root/tests/scan/scan_chains.py" "${trace_args[@]}" 2>&1 | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
echo "scan_shift_sim: trace in $((SECONDS - step)) s"
[ "$trace_status" -le 1 ] && [ -s "$work/chains.txt" ] || fail "the chain trace did not finish, see $work/trace.log"
chains=$(wc -l < "$work/chains.txt")

# Write the file list
{
  printf '%s\n' "$work/cells.v" "$work/macros.v" "$work/clock_gates.v" "$work/physical_cells.v"
  printf '%s\n' "${netlists[@]}"
  printf '%s\n' "$work/scan_shift_dut.v" "$root/tests/scan/scan_shift_tb.sv"
} > "$work/files.f"

# Shift through every chain
# The bench reads chains.txt from the folder that it runs in.
step=$SECONDS
echo "scan_shift_sim: simulating $chains chains"
(cd "$work" && timeout "$time_limit" $SCAN_SIMULATOR "$work/files.f") 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}
echo "scan_shift_sim: simulation in $((SECONDS - step)) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ "$sim_status" -eq 0 ] && [ "$summary" = "$chains passed, 0 failed" ]; then
  echo "scan_shift_sim: check simulation PASS"
  sim_verdict=PASS
elif [ "$sim_status" -eq 124 ]; then
  echo "scan_shift_sim: check simulation FAIL (no end within $time_limit s)"
  sim_verdict=FAIL
else
  echo "scan_shift_sim: check simulation FAIL (exit $sim_status, ${summary:-no summary})"
  sim_verdict=FAIL
fi

# Judge the run
echo "scan_shift_sim: $((SECONDS - started)) s in all"
if [ "$trace_status" -eq 0 ] && [ "$sim_verdict" = PASS ]; then
  echo "scan_shift_sim: PASS"
  exit 0
fi
fail "see $work/trace.log and $work/sim.log"
