#!/usr/bin/env bash
# Flat timing of the block in each mode and corner
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
inputs=$out/inputs
mkdir -p "$inputs"
rm -f "$out"/*.txt "$out"/*.rpt "$out"/*.log

# Copy the inputs, so that every session reads the same files
# A layout run can rewrite a file while it is copied. The copy is compared with the source and
# refused if they differ.
copy_input() {
    local source=$1 name=$2
    if [ ! -r "$source" ]; then
        echo "flat_timing: missing input $source: FAIL" | tee -a "$out/flat_timing.txt"
        return 1
    fi
    cp "$source" "$inputs/$name" && cmp -s "$source" "$inputs/$name" || {
        echo "flat_timing: $source changed while it was copied: FAIL" | tee -a "$out/flat_timing.txt"
        return 1
    }
    echo "flat_timing: input $source, sha256 $(sha256sum "$inputs/$name" | cut -c1-16)" | tee -a "$out/flat_timing.txt"
}
status=0
copy_input "$FLAT_TOP_NETLIST" top.v || status=1
copy_input "$FLAT_TOP_SPEF" top.spef || status=1
copy_input "$FLAT_CHAN_NETLIST" chan.v || status=1
copy_input "$FLAT_CHAN_SPEF" chan.spef || status=1
if [ $status -ne 0 ]; then
    echo "flat_timing: FAIL" | tee -a "$out/flat_timing.txt"
    exit 1
fi

# Time one mode at one corner, one session at a time
for mode in $FLAT_MODES; do
    for corner in $FLAT_CORNERS; do
        case $corner in
            slow) libs=$FLAT_SLOW_LIBS ;;
            fast) libs=$FLAT_FAST_LIBS ;;
            *) echo "flat_timing: unknown corner $corner: FAIL"; exit 1 ;;
        esac
        log=$out/${mode}_${corner}.log
        echo "flat_timing: $mode $corner: session log in $log"
        start=$SECONDS
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_LIBS="$libs" \
          FLAT_TOP_NETLIST=$inputs/top.v FLAT_TOP_SPEF=$inputs/top.spef \
          FLAT_CHAN_NETLIST=$inputs/chan.v FLAT_CHAN_SPEF=$inputs/chan.spef \
          FLAT_SDC=$FLAT_SDC_DIR/$mode.sdc \
          timeout "$FLAT_TIMEOUT" bash -c "$FLAT_SESSION" 2>&1 | tee "$log" | grep --line-buffered '^flat_timing:'
        session=${PIPESTATUS[0]}
        summary=$out/${mode}_${corner}.txt
        if [ "$session" -ne 0 ]; then
            status=1
        fi
        if [ ! -s "$summary" ] || ! tail -n 1 "$summary" | grep -q -E "^flat_timing: $mode $corner: (PASS|FAIL)"; then
            echo "flat_timing: $mode $corner: the session ended with exit $session and no verdict: FAIL" | tee -a "$summary"
            tail -n 5 "$log"
            status=1
        fi
        cat "$summary" >> "$out/flat_timing.txt"
        if [ -f "$out/paths_${mode}_${corner}.rpt" ]; then
            cat "$out/paths_${mode}_${corner}.rpt" >> "$out/flat_paths.rpt"
        fi
        echo "flat_timing: $mode $corner: exit $session after $((SECONDS - start)) s"
    done
done

# Give the verdict of all sessions
if [ $status -eq 0 ]; then
    verdict="flat_timing: PASS"
else
    verdict="flat_timing: FAIL, $(grep -c -E ': FAIL$' "$out/flat_timing.txt") failing lines"
fi
echo "$verdict" | tee -a "$out/flat_timing.txt"
echo "flat_timing: results in $out/flat_timing.txt, worst paths in $out/flat_paths.rpt"
exit $status
