#!/usr/bin/env bash
# Append one run of the real RTL to runs/runs.csv
set -euo pipefail

level=${1:?usage: record_run.sh LEVEL STAGE METRICS [NOTES]}
stage=${2:?}
metrics=${3:?}
notes=${4-}
table=runs/runs.csv

[ -f "$metrics" ] || { echo "record_run: no metrics file $metrics" >&2; exit 1; }
value() {
  local found
  found=$(awk -v key="$1" '$1 == key {print $2}' "$metrics")
  [ -n "$found" ] || { echo "record_run: $1 missing from $metrics" >&2; exit 1; }
  echo "$found"
}

commit=$(git rev-parse --short HEAD)
dirty=$(git status --porcelain -- rtl constraints flow Makefile | awk '{print $2}' | cut -d/ -f1 | sort -u | tr '\n' ' ')
if [ -n "$dirty" ]; then
  notes="${notes:+$notes; }uncommitted work in ${dirty% }"
fi

[ -f "$table" ] || echo "run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes" > "$table"
run=$(( $(wc -l < "$table") ))
echo "$run,$commit,$level,$stage,$(value wns_ps),$(value tns_ps),$(value hold_ps),$(value overflow),,$(value area_um2),$(value cells),\"${notes//\"/\'}\"" >> "$table"
tail -n 1 "$table"
