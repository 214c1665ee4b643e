#!/bin/sh
# ============================================================================
# run_bench.sh : testbench run with time limit and verdict
# ============================================================================

set -u

name=$1
log=$2
limit=$3
shift 3

start=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A verdict needs a zero exit, a PASS line and no FAIL line.
if [ "$status" -eq 124 ]; then
    verdict="FAIL: no verdict within $limit s"
elif grep -q "^FAIL" "$log"; then
    verdict="$(grep -m 1 "^FAIL" "$log")"
elif [ "$status" -ne 0 ]; then
    verdict="FAIL: exit status $status"
elif ! grep -q "^PASS" "$log"; then
    verdict="FAIL: no PASS line"
else
    grep -v "^-\|^PASS" "$log" | grep "^[a-z_]*:" || true
    echo "$name: PASS in $seconds s"
    exit 0
fi

tail -n 20 "$log"
echo "$name: $verdict ($seconds s, log $log)"
exit 1
