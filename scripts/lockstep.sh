#!/bin/sh
# One simulation of the lockstep bench or of the workload run: lockstep.sh LOG ARGUMENT_FILE [PLUSARG...]
set -eu

if [ -z "${SIMULATOR:-}" ]; then
    echo "lockstep: FAIL: SIMULATOR is not set (run it through make)" >&2
    exit 1
fi
log=$1
arguments=$2
shift 2
name=$(basename "$log" .log)

# Every source in the argument file must be there
if [ ! -f "$arguments" ]; then
    echo "lockstep: $name: FAIL: missing argument file $arguments" >&2
    exit 1
fi
for path in $(grep -v -e '^+' -e '^-' "$arguments"); do
    if [ ! -f "$path" ]; then
        echo "lockstep: $name: FAIL: missing file $path" >&2
        exit 1
    fi
done

# Run
start=$(date +%s)
status=0
timeout "${LOCKSTEP_TIMEOUT:-900}" $SIMULATOR "$arguments" "$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Verdict: a zero exit and a pass as the last result line
result=$(grep -E '^(LOCKSTEP|BENCH) (PASS|FAIL)' "$log" | tail -n 1)
summary=$(grep -E '^lockstep: seed|^test ' "$log" | tail -n 1 | cut -d, -f1-2)
if [ "$status" -eq 124 ]; then
    echo "lockstep: $name: FAIL: timed out after $seconds s, log in $log"
    exit 1
fi
case "$status $result" in
    "0 LOCKSTEP PASS" | "0 BENCH PASS")
        echo "lockstep: $name: PASS in $seconds s ($summary)"
        ;;
    *)
        grep -E '^lockstep: port mismatch|^lockstep: memo efficiency|never reached|not reached|^LOCKSTEP|^BENCH|ERROR|FATAL' "$log" | head -20 || true
        echo "lockstep: $name: FAIL: exit status $status, ${result:-no result line} after $seconds s, log in $log"
        exit 1
        ;;
esac
