#!/usr/bin/env bash
# Run one stage's tool into its log and record the wall time
set -uo pipefail

log=${1:?usage: run.sh LOG COMMAND...}
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
echo "run: $* > $log"
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "elapsed_s $seconds" >> "$log"
echo "$(basename "${log%.log}") $seconds" >> "$(dirname "$log")/stage_times.txt"
if [ $status -ne 0 ]; then
  echo "run: failed ($status) after ${seconds}s, see $log" >&2
  grep -E "^(Error|ERROR)|\[ERROR" "$log" | tail -n 5 >&2
  exit $status
fi
echo "run: done in ${seconds}s"
