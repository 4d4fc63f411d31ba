#!/bin/sh
# Four-state reset simulation of the RTL: four_state.sh WORK_DIR MODEL_OR_RTL_FILE...
set -eu

if [ -z "${SIMULATOR:-}" ]; then
    echo "four-state: FAIL: SIMULATOR is not set (run it through make four-state)" >&2
    exit 1
fi
work=$1
shift
bench=tests/four_state/four_state_tb.sv
mkdir -p "$work"
arguments=$work/four_state.f
log=$work/four_state.log

# Argument file
if [ "$#" -eq 0 ]; then
    echo "four-state: FAIL: no source files given" >&2
    exit 1
fi
: > "$arguments"
for path in "$@" "$bench"; do
    if [ ! -f "$path" ]; then
        echo "four-state: FAIL: missing file $path" >&2
        exit 1
    fi
    echo "$path" >> "$arguments"
done

# Run
start=$(date +%s)
status=0
timeout 300 $SIMULATOR "$arguments" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Verdict
grep -E 'four-state:|ERROR|FATAL' "$log" | head -30 || true
if [ "$status" -ne 0 ]; then
    echo "four-state: FAIL: simulation exit status $status after $seconds s, log in $log" >&2
    exit 1
fi
if ! grep -q '^four-state: no unknown output' "$log"; then
    echo "four-state: FAIL: no pass line in $log" >&2
    exit 1
fi
echo "four-state: PASS in $seconds s, log in $log"
