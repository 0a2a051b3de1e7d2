#!/usr/bin/env bash
# Correlation of the flow's parasitic estimate with sign-off extraction on the routed leg
set -euo pipefail

usage() {
  cat <<'TEXT'
usage: scripts/correlate.sh [options]
  --table FILE         RC table under test (flow/layer_rc.tcl)
  --paths N            setup paths compared (500)
  --timeout S          limit per session in seconds (3600)
  --out DIR            results folder (build/rc/correlate)
Paths come from LEG_DIR (build/pec_leg), KIT_DIR (build/kit), and FINAL_DB, SPEF,
ESTIMATE_DB and SDC, which default to the leg's 6_final.odb, 6_final.spef,
6_groute.odb and constraints/pec_leg_func.sdc. CORR_LIBS lists the Liberty at
SS of a level's hardened blocks (the leg's, for the top).
TEXT
}

fail() {
  echo "correlate: $*" >&2
  echo "CORRELATION FAIL"
  exit 1
}

table=flow/layer_rc.tcl
paths=500
limit=3600
out=build/rc/correlate
while [ $# -gt 0 ]; do
  case $1 in
    --table) table=${2:?--table needs a file}; shift ;;
    --paths) paths=${2:?--paths needs a number}; shift ;;
    --timeout) limit=${2:?--timeout needs seconds}; shift ;;
    --out) out=${2:?--out needs a folder}; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; fail "unknown option $1" ;;
  esac
  shift
done

[ -f scripts/correlate.tcl ] || fail "run from the repository root"
[[ $paths =~ ^[1-9][0-9]*$ ]] || fail "--paths must be a whole number, not $paths"
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "--timeout must be whole seconds, not $limit"
for tool in openroad timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

leg_dir=${LEG_DIR:-build/pec_leg}
final_db=${FINAL_DB:-$leg_dir/6_final.odb}
spef=${SPEF:-$leg_dir/6_final.spef}
estimate_db=${ESTIMATE_DB:-$leg_dir/6_groute.odb}
sdc=${SDC:-constraints/pec_leg_func.sdc}
for file in "$final_db" "$spef" "$estimate_db" "$sdc" "$table"; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"
echo "correlate: table $table"
echo "correlate: extraction $final_db and $spef, estimate $estimate_db"

# One OpenROAD session for each step, four threads each, one after the other
session() {
  local step=$1
  local status=0
  env CORR_STEP="$step" CORR_OUT="$out" CORR_TABLE="$table" \
    CORR_PATHS="$paths" CORR_FINAL_DB="$final_db" CORR_SPEF="$spef" CORR_ESTIMATE_DB="$estimate_db" \
    CORR_SDC="$sdc" KIT_DIR="${KIT_DIR:-build/kit}" THREADS=4 \
    /usr/bin/time -f "%e %M" -o "$out/$step.time" \
    timeout "$limit" openroad -no_splash -threads 4 -exit scripts/correlate.tcl \
    > "$out/$step.log" 2>&1 || status=$?
  read -r seconds kilobytes < <(tail -n 1 "$out/$step.time")
  echo "correlate: $step ended with status $status after $seconds s, $((kilobytes / 1024)) MB"
  return "$status"
}

status=0
session extraction || status=$?
if [ "$status" = 124 ]; then
  fail "the extraction step timed out after $limit s"
elif [ "$status" != 0 ]; then
  fail "the extraction step failed: $(grep -m 1 -E '^(Error|\[ERROR|Signal)' "$out/extraction.log" || tail -n 1 "$out/extraction.log")"
fi
[ "$(tail -n 1 "$out/extraction.txt" 2>/dev/null)" = "end complete" ] || fail "the extraction step wrote no complete result"

status=0
session estimate || status=$?
[ "$status" != 124 ] || fail "the estimate step timed out after $limit s"
verdict=$(tail -n 1 "$out/correlation.txt" 2>/dev/null || true)
echo
if [ -f "$out/correlation.txt" ]; then
  cat "$out/correlation.txt"
fi
if [ "$status" = 0 ] && [ "$verdict" = "CORRELATION PASS" ]; then
  exit 0
fi
if [ "$verdict" != "CORRELATION FAIL" ]; then
  fail "the estimate step failed: $(grep -m 1 -E '^(Error|\[ERROR|Signal)' "$out/estimate.log" || tail -n 1 "$out/estimate.log")"
fi
exit 1
