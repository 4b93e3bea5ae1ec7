#!/bin/bash
# Broken chains for the scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/scan/cases"
chan_netlist=""
chan_report=""
top_netlist=""
top_report=""

usage() {
  echo "usage: $0 --chan-netlist FILE --chan-report FILE [--top-netlist FILE --top-report FILE] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --chan-netlist) chan_netlist=$(realpath -m "$2"); shift 2 ;;
    --chan-report) chan_report=$(realpath -m "$2"); shift 2 ;;
    --top-netlist) top_netlist=$(realpath -m "$2"); shift 2 ;;
    --top-report) top_report=$(realpath -m "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$chan_netlist" ] && [ -n "$chan_report" ] || usage
[ -z "$top_netlist" ] || [ -n "$top_report" ] || usage
mkdir -p "$out" || exit 1
log="$out/shift_cases.log"
: > "$log"
passed=0
failed=0

# Run one case and hold its verdicts to the expected ones
# Each expectation is CHECK=VERDICT, where CHECK is a check of the trace, simulation, run for the
# whole, or unknown, which passes where the bench saw an unknown output. A check that the run does
# not reach counts as FAIL.
run_case() {
  local name=$1
  shift
  local expectations=()
  while [ "$1" != "--" ]; do
    expectations+=("$1")
    shift
  done
  shift
  echo "shift_cases: $name, expecting ${expectations[*]}" | tee -a "$log"
  local case_log="$out/$name.log"
  local start=$SECONDS
  "$root/scripts/scan_shift_sim.sh" "$@" --work "$out/$name" > "$case_log" 2>&1
  cat "$case_log" >> "$log"
  local wrong=()
  local got
  for expectation in "${expectations[@]}"; do
    local check=${expectation%%=*}
    local expected=${expectation#*=}
    if [ "$check" = run ]; then
      got=$(grep -oE '^scan_shift_sim: (PASS|FAIL)' "$case_log" | tail -n 1 | sed 's/.*: //')
    elif [ "$check" = unknown ]; then
      got=FAIL
      grep -qE '^scan_shift_tb: chain [0-9]+ cycle [0-9]+: scan_out [xz]' "$case_log" && got=PASS
    elif [ "$check" = simulation ]; then
      got=$(grep -oE '^scan_shift_sim: check simulation (PASS|FAIL)' "$case_log" | sed 's/.* //')
    else
      got=$(grep -oE "^scan_chains: check $check (PASS|FAIL)" "$case_log" | sed 's/.* //')
    fi
    [ "${got:-FAIL}" = "$expected" ] || wrong+=("$check=${got:-FAIL}")
  done
  if [ ${#wrong[@]} -eq 0 ]; then
    passed=$((passed + 1))
    echo "shift_cases: $name: PASS ($((SECONDS - start)) s)" | tee -a "$log"
  else
    failed=$((failed + 1))
    echo "shift_cases: $name: FAIL, got ${wrong[*]} ($((SECONDS - start)) s), see $case_log" | tee -a "$log"
  fi
}

# Break a copy of a netlist
break_copy() {
  local source=$1 copy=$2
  shift 2
  rm -f "$copy"
  python3 "$root/tests/cases/break_chain.py" "$@" "$source" "$copy" 2>&1 | tee -a "$log"
}

# Count a case whose netlist could not be broken as failed
no_case() {
  failed=$((failed + 1))
  echo "shift_cases: $1: FAIL, the netlist could not be broken" | tee -a "$log"
}

chan=(--top rlc_chan --report "rlc_chan=$chan_report")

# Check the stitched partition
run_case chan_stitched run=PASS ports=PASS trace=PASS coverage=PASS domains=PASS report=PASS simulation=PASS \
  -- "${chan[@]}" --netlist "$chan_netlist"

# Check a scan input tied low
if break_copy "$chan_netlist" "$out/chan_tie.v" --mode tie; then
  run_case chan_tie run=FAIL trace=FAIL simulation=FAIL -- "${chan[@]}" --netlist "$out/chan_tie.v"
else
  no_case chan_tie
fi

# Check an open scan input, which the four-state shift sees as unknown
if break_copy "$chan_netlist" "$out/chan_open.v" --mode open; then
  run_case chan_open run=FAIL trace=FAIL simulation=FAIL unknown=PASS -- "${chan[@]}" --netlist "$out/chan_open.v"
else
  no_case chan_open
fi

# Check a bypassed flop, which the trace follows but the report and the shift do not
if break_copy "$chan_netlist" "$out/chan_skip.v" --mode skip; then
  run_case chan_skip run=FAIL trace=PASS coverage=FAIL report=FAIL simulation=FAIL \
    -- "${chan[@]}" --netlist "$out/chan_skip.v"
else
  no_case chan_skip
fi

# Check a scan enable tied low, which only the shift finds
if break_copy "$chan_netlist" "$out/chan_enable.v" --mode enable; then
  run_case chan_enable run=FAIL trace=PASS coverage=PASS domains=PASS report=PASS simulation=FAIL \
    -- "${chan[@]}" --netlist "$out/chan_enable.v"
else
  no_case chan_enable
fi

# Check a flop moved to the other clock
# The shift ties every clock together, so only the trace finds it.
if break_copy "$chan_netlist" "$out/chan_clock.v" --mode clock --report "$chan_report"; then
  run_case chan_clock run=FAIL trace=PASS domains=FAIL simulation=PASS \
    -- "${chan[@]}" --netlist "$out/chan_clock.v"
else
  no_case chan_clock
fi

# Check a missing netlist
run_case chan_missing run=FAIL -- "${chan[@]}" --netlist "$out/missing.v"

# Check the top with two scan inputs of a partition swapped
if [ -n "$top_netlist" ]; then
  top=(--top rlc_top --report "rlc_top=$top_report" --report "rlc_chan=$chan_report")
  run_case top_stitched run=PASS ports=PASS trace=PASS coverage=PASS domains=PASS report=PASS simulation=PASS \
    -- "${top[@]}" --netlist "$top_netlist" --netlist "$chan_netlist"
  if break_copy "$top_netlist" "$out/top_cross.v" --mode cross --instance u_chan1 --bits 0,7; then
    run_case top_cross run=FAIL ports=FAIL simulation=FAIL \
      -- "${top[@]}" --netlist "$out/top_cross.v" --netlist "$chan_netlist"
  else
    no_case top_cross
  fi
fi

echo "shift_cases: log in $log"
echo "$passed passed, $failed failed" | tee -a "$log"
[ "$failed" -eq 0 ]
