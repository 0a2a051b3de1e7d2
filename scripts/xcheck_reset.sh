#!/usr/bin/env bash
# Four-state reset check of pec_top in Icarus Verilog, on rtl/ or on a patched copy of it
set -euo pipefail

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

patch_file=${1:-}
bench=tests/xcheck/pec_xcheck_tb.sv
work=build/xcheck

for tool in iverilog timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Icarus 12 cannot parse the bench, so take version 13 or later and its own vvp
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "iverilog on PATH is version ${version:-unknown}, 13 or later is needed"
vvp=$(dirname "$(command -v iverilog)")/vvp
[ -x "$vvp" ] || fail "no vvp beside $(command -v iverilog)"
[ -f "$bench" ] || fail "$bench is missing, run from the repository root"

# Sources, from a patched copy when a patch is given
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "patch $patch_file is missing"
  command -v patch > /dev/null || fail "patch is not on PATH"
  run_dir=$work/$(basename "$patch_file" .patch)
  rm -rf "$run_dir"
  mkdir -p "$run_dir/tree"
  cp -r rtl "$run_dir/tree/"
  patch -p1 -s -d "$run_dir/tree" < "$patch_file" || fail "$patch_file does not apply to rtl/"
  rtl=$run_dir/tree/rtl
else
  run_dir=$work/rtl
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  rtl=rtl
fi

[ -f "$rtl/pec_pkg.sv" ] || fail "$rtl/pec_pkg.sv is missing"
sources=("$rtl/pec_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/pec_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/sram/*.sv "$bench")

# Compile
if ! iverilog -g2012 -o "$run_dir/pec_xcheck.vvp" -s pec_xcheck_tb "${sources[@]}" \
    > "$run_dir/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$run_dir/compile.log" | tail -n 20 >&2
  fail "compile failed, see $run_dir/compile.log"
fi

# Run, with a wall-clock limit well above the usual 30 s
status=0
timeout 120 "$vvp" -n "$run_dir/pec_xcheck.vvp" > "$run_dir/run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "vvp timed out after 120 s, see $run_dir/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $run_dir/run.log"

# Icarus reports a failed immediate assertion of the RTL and carries on
if grep -q "^ERROR:" "$run_dir/run.log"; then
  grep "^ERROR:" "$run_dir/run.log" | head -n 5 >&2
  fail "an RTL assertion failed, see $run_dir/run.log"
fi

last=$(tail -n 1 "$run_dir/run.log")
echo "$last"
[ "$last" = "XCHECK PASS" ] || fail "the bench did not pass, see $run_dir/run.log"
