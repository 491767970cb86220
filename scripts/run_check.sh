#!/usr/bin/env bash
# usage: run_check.sh NAME RESULTS_DIR -- command...
set -u
name=$1
results=$2
shift 3
mkdir -p "$results"
log="$results/$name.log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo "PASS $name" > "$results/$name.result"
  echo "PASS $name (${elapsed} s)"
else
  echo "FAIL $name" > "$results/$name.result"
  echo "FAIL $name (${elapsed} s, exit $status), last lines of $log:"
  tail -n 30 "$log"
fi
exit $status
