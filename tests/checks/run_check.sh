#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_check.sh  --  Run one check with a time limit and judge it
# ----------------------------------------------------------------------------

# Usage: run_check.sh NAME LOG SECONDS COMMAND...
name=$1
log=$2
seconds=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
cat "$log"

closing=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
passed=$(echo "$closing" | sed -nE 's/.*: ([0-9]+) passed.*/\1/p')
failed=$(echo "$closing" | sed -nE 's/.* ([0-9]+) failed.*/\1/p')

# A pass needs exit status 0 within the time limit and a closing line with at
# least one pass and no failure. A run that timed out, crashed or printed no
# verdict fails.
if [ "$status" = 124 ]; then
    echo "$name: timed out after $seconds s"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi
if [ -z "$closing" ]; then
    echo "$name: no verdict in $log (exit status $status)"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi
echo "$name: $elapsed s, log $log"
if [ "$status" != 0 ] || [ "$failed" != 0 ] || [ "$passed" = 0 ]; then
    exit 1
fi
exit 0
