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
# Overflow and router violations belong to some stages only
optional() {
  awk -v key="$1" '$1 == key {print $2}' "$metrics"
}

# A run whose netlist predates the checkout names its commit in RUN_COMMIT
commit=${RUN_COMMIT:-$(git rev-parse --short HEAD)}
dirty=$(git status --porcelain -- rtl constraints flow Makefile | awk '{print $2}' | cut -d/ -f1 | sort -u | tr '\n' ' ')
if [ -n "$dirty" ]; then
  notes="${notes:+$notes; }uncommitted work in ${dirty% }"
fi

[ -f "$table" ] || echo "run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes" > "$table"
# Values are taken first, since a failure inside the echo would not stop the script
wns=$(value wns_ps)
tns=$(value tns_ps)
hold=$(value hold_ps)
area=$(value area_um2)
cells=$(value cells)
run=$(( $(wc -l < "$table") ))
echo "$run,$commit,$level,$stage,$wns,$tns,$hold,$(optional overflow),$(optional drc),$area,$cells,\"${notes//\"/\'}\"" >> "$table"
tail -n 1 "$table"
