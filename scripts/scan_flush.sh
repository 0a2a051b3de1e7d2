#!/usr/bin/env bash
# Scan shift simulation of a placed or routed level, run from the repository root
set -euo pipefail

usage="usage: scripts/scan_flush.sh [--break CASE] DESIGN [LEG]
  DESIGN  the level's database (.odb) or netlist (.v)
  LEG     the pec_leg database or netlist, when DESIGN is pec_top
  CASE    a break case such as tests/cases/scan_broken/si_open.txt"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

break_case=
inputs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --break) [ $# -ge 2 ] || fail "--break needs a case file"; break_case=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; fail "unknown option $1" ;;
    *) inputs+=("$1"); shift ;;
  esac
done
[ ${#inputs[@]} -ge 1 ] && [ ${#inputs[@]} -le 2 ] || { echo "$usage" >&2; fail "give one or two designs"; }

# Tools and files
python=${PYTHON_EXE:-python3}
helper=scripts/scan_flush.py
[ -f "$helper" ] || fail "$helper is missing, run from the repository root"
for tool in "$python" yosys verilator make c++ timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for input in "${inputs[@]}"; do
  [ -f "$input" ] || fail "$input is missing"
  case "$input" in
    *.odb) command -v openroad > /dev/null || fail "openroad is not on PATH" ;;
    *.v) ;;
    *) fail "$input is neither a .odb nor a .v file" ;;
  esac
done
[ -z "$break_case" ] || [ -f "$break_case" ] || fail "break case $break_case is missing"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$liberty_dir" ] || fail "no ASAP7 Liberty in $liberty_dir"

# The typical Liberty of every cell family in the three Vt flavors that the
# flow uses. Function and flop groups are the same at every corner.
libraries=()
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    matches=("$liberty_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*)
    [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] \
      || fail "expected one $family $vt TT Liberty in $liberty_dir"
    libraries+=("${matches[0]}")
  done
done

first=${inputs[0]}
name=$(basename "$(dirname "$first")")_$(basename "${first%.*}")
[ -z "$break_case" ] || name=${name}_$(basename "${break_case%.*}")
work=build/scanflush/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Run one step under a time limit, with its output in a log
step() {
  local label=$1 limit=$2 log=$3
  shift 3
  local status=0
  timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "$label timed out after $limit s, see $log"
  [ "$status" -eq 0 ] || { tail -n 15 "$log"; fail "$label failed, see $log"; }
}

# Netlists
netlists=()
index=0
for input in "${inputs[@]}"; do
  if [[ "$input" == *.odb ]]; then
    netlist=$work/design_$index.v
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$work/netlist_$index.tcl"
    step "netlist from $input" 600 "$work/openroad_$index.log" \
      openroad -no_splash -no_init -threads 4 -exit "$work/netlist_$index.tcl"
    netlists+=("$netlist")
  else
    netlists+=("$input")
  fi
  index=$((index + 1))
done

# Trace, break and bench
prepare=("$python" "$helper" prepare --work "$work")
[ -z "$break_case" ] || prepare+=(--break-case "$break_case")
status=0
timeout 600 "${prepare[@]}" "${netlists[@]}" > "$work/trace.log" 2>&1 || status=$?
cat "$work/trace.log"
[ "$status" -ne 124 ] || fail "chain trace timed out after 600 s"
[ "$status" -eq 0 ] || exit 1
mapfile -t model_netlists < "$work/netlists.txt"
traced=$(date +%s)

# Shift-mode model
# Constant folding on the wrapper's held inputs takes out every functional
# cone behind a scan mux whose SE really sees scan_en, which leaves the
# chains and their clocks. A flop whose SE misses scan_en keeps its D cone
# and fails the flush. ABC first turns the scan flops' Liberty function into
# a plain mux, since opt_expr cannot fold it in sum-of-products form.
{
  echo "read_verilog $work/clock_gates.v"
  for library in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "abc -g AND,OR,MUX SDF*"
  for netlist in "${model_netlists[@]}"; do
    echo "read_verilog $netlist"
  done
  echo "read_verilog $work/scan_shift.v"
  echo "hierarchy -check -top scan_shift"
  echo "proc"
  echo "flatten -noscopeinfo"
  echo "opt_expr"
  echo "opt_clean -purge"
  echo "stat"
  echo "write_verilog -noattr $work/shift_model.v"
} > "$work/model.ys"
step "yosys" 1200 "$work/yosys.log" yosys -s "$work/model.ys"
modelled=$(date +%s)

# Bench
step "verilator" 1200 "$work/verilator.log" \
  verilator --binary -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" \
    "$work/scan_tb.sv" "$work/shift_model.v"
built=$(date +%s)

# Flops start from random values, which the pattern must push out.
step "shift simulation" 600 "$work/simulation.log" \
  bash -c "cd '$work' && exec ./obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+7"
finished=$(date +%s)

echo "times: trace $((traced - start)) s, model $((modelled - traced)) s, build $((built - modelled)) s," \
  "shift $((finished - built)) s, total $((finished - start)) s"
"$python" "$helper" check --work "$work"
