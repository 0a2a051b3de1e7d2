#!/usr/bin/env bash
# Flat timing of pec_top in every mode and corner, compared with the top on the leg's Liberty
set -euo pipefail

usage() {
  cat <<'TEXT'
usage: scripts/flat_timing.sh [options]
  --development      allow a run without SPEF (the verdict is then no sign-off result)
  --ideal-clocks     time with ideal clocks, for placed netlists without a tree (development only)
  --bad              add the failing overlay tests/cases/flat_bad/tight_clock.sdc
  --overlay FILE     add FILE after each mode's SDC
  --modes "LIST"     modes to run (func shift)
  --corners "LIST"   corners to run (ss ff, and tt when the kit has it)
  --jobs N           sessions at a time, 1 to 4 (4)
  --timeout S        limit per session in seconds (1800)
  --out DIR          results folder (build/flat/run)
Paths come from TOP_NETLIST, LEG_NETLIST, TOP_SPEF, LEG_SPEF, LEG_DIR and KIT_DIR.
TEXT
}

problems=()
problem() {
  problems+=("$*")
}

# Before any session starts, a problem ends the run here
stop() {
  echo "flat_timing: $*" >&2
  echo "FLAT FAIL"
  exit 1
}

development=0
ideal_clocks=0
overlay=""
modes="func shift"
corners=""
jobs=4
limit=1800
out=build/flat/run
while [ $# -gt 0 ]; do
  case $1 in
    --development) development=1 ;;
    --ideal-clocks) ideal_clocks=1 ;;
    --bad) overlay=tests/cases/flat_bad/tight_clock.sdc ;;
    --overlay) overlay=${2:?--overlay needs a file}; shift ;;
    --modes) modes=${2:?--modes needs a list}; shift ;;
    --corners) corners=${2:?--corners needs a list}; shift ;;
    --jobs) jobs=${2:?--jobs needs a number}; shift ;;
    --timeout) limit=${2:?--timeout needs seconds}; shift ;;
    --out) out=${2:?--out needs a folder}; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; stop "unknown option $1" ;;
  esac
  shift
done

[ -f scripts/flat_timing.tcl ] || stop "run from the repository root"
[[ $jobs =~ ^[1-4]$ ]] || stop "--jobs must be 1 to 4, not $jobs"
[[ $limit =~ ^[0-9]+$ ]] || stop "--timeout must be whole seconds, not $limit"
[ "$ideal_clocks" = 0 ] || [ "$development" = 1 ] || stop "--ideal-clocks needs --development"
for tool in sta timeout /usr/bin/time awk; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done

# Inputs
kit=${KIT_DIR:-build/kit}
leg_dir=${LEG_DIR:-build/pec_leg}
top_netlist=${TOP_NETLIST:-build/pec_top/6_final.v}
leg_netlist=${LEG_NETLIST:-build/pec_leg/6_final.v}
[ -f "$top_netlist" ] || stop "top netlist $top_netlist is missing"
[ -f "$leg_netlist" ] || stop "leg netlist $leg_netlist is missing"
[ -z "$overlay" ] || [ -f "$overlay" ] || stop "overlay $overlay is missing"

# A SPEF named in the environment must exist. Without one, the default
# files may be missing only in a development run, which then has none.
spef() {
  local name=$1 default=$2 target=$3
  if [ -n "${!name+set}" ]; then
    [ -z "${!name}" ] || [ -f "${!name}" ] || stop "$name ${!name} is missing"
    printf -v "$target" '%s' "${!name}"
  elif [ -f "$default" ]; then
    printf -v "$target" '%s' "$default"
  elif [ "$development" = 1 ]; then
    printf -v "$target" '%s' ""
  else
    stop "$default is missing (a run without SPEF needs --development)"
  fi
}
spef TOP_SPEF build/pec_top/6_final.spef top_spef
spef LEG_SPEF build/pec_leg/6_final.spef leg_spef
if [ "$development" = 0 ] && { [ -z "$top_spef" ] || [ -z "$leg_spef" ]; }; then
  stop "a run without SPEF needs --development"
fi

if [ -z "$corners" ]; then
  corners="ss ff"
  [ -f "$kit/libs_tt.txt" ] && corners="ss ff tt"
fi
declare -A lib_name=([ss]=slow [tt]=typical [ff]=fast)
for corner in $corners; do
  [ -n "${lib_name[$corner]:-}" ] || stop "unknown corner $corner"
  for list in "$kit/libs_$corner.txt" "$kit/macro_libs_$corner.txt" "$leg_dir/pec_leg_${lib_name[$corner]}.lib"; do
    [ -f "$list" ] || stop "$list is missing"
  done
done
for mode in $modes; do
  [ -f "constraints/pec_top_$mode.sdc" ] || stop "constraints/pec_top_$mode.sdc is missing"
done

rm -rf "$out"
mkdir -p "$out"
echo "flat_timing: top $top_netlist, leg $leg_netlist"
echo "flat_timing: parasitics top ${top_spef:-none}, leg ${leg_spef:-none}"
[ -z "$overlay" ] || echo "flat_timing: overlay $overlay"

# Sessions
# Each session is one sta process with one thread, so --jobs bounds the cores.
session() {
  local view=$1 mode=$2 corner=$3
  local name=${view}_${mode}_$corner
  local status=0
  env FLAT_VIEW="$view" FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_THREADS=1 \
    FLAT_DEVELOPMENT="$development" FLAT_IDEAL_CLOCKS="$ideal_clocks" FLAT_OVERLAY="$overlay" \
    KIT_DIR="$kit" TOP_NETLIST="$top_netlist" LEG_NETLIST="$leg_netlist" \
    TOP_SPEF="$top_spef" LEG_SPEF="$leg_spef" LEG_LIB="$leg_dir/pec_leg_${lib_name[$corner]}.lib" \
    FLAT_RESULT="$out/$name.result" FLAT_REPORT="$out/$name.paths.rpt" \
    /usr/bin/time -f "%e %M" -o "$out/$name.time" \
    timeout "$limit" sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$out/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/$name.status"
  echo "flat_timing: $name ended with status $status after $(tail -n 1 "$out/$name.time" | awk '{print $1}') s"
}

names=()
for mode in $modes; do
  for corner in $corners; do
    for view in flat hier; do
      names+=("${view}_${mode}_$corner")
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
      done
      session "$view" "$mode" "$corner" &
    done
  done
done
wait

# Results
value() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; found = 1 } END { exit !found }' "$1"
}
path_line() {
  awk -v check="$2" -v class="$3" '$1 == "path" && $2 == check && $3 == class { print $4, $5, $6; found = 1 } END { exit !found }' "$1"
}
number='^-?[0-9]+(\.[0-9]+)?$'

# The lower of two slacks, where none stands for no path
lower() {
  awk -v a="$1" -v b="$2" 'BEGIN { print (a == "none" || (b != "none" && b + 0 < a + 0)) ? b : a }'
}

# A session counts only when it ended cleanly and wrote every section
declare -A usable
for name in "${names[@]}"; do
  result=$out/$name.result
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 124 ]; then
    problem "$name timed out after $limit s"
    continue
  elif [ "$status" != 0 ]; then
    problem "$name failed with status $status: $(grep -m 1 -E '^Error' "$out/$name.log" || tail -n 1 "$out/$name.log")"
    continue
  fi
  if [ "$(value "$result" status 2>/dev/null)" != complete ]; then
    problem "$name wrote no complete result"
    continue
  fi
  good=1
  for check in setup hold; do
    read -r worst total count <<< "$(value "$result" "$check" 2>/dev/null || true)"
    if ! [[ ${worst:-} =~ $number && ${total:-} =~ $number && ${count:-} =~ ^[0-9]+$ ]]; then
      problem "$name: cannot parse its $check line"
      good=0
    fi
  done
  classes="into out top"
  [[ $name == flat_* ]] && classes="into out u_leg0 u_leg1 u_leg2 u_leg3 top"
  for check in setup hold; do
    for class in $classes; do
      read -r slack _ <<< "$(path_line "$result" "$check" "$class" || true)"
      if [ -z "${slack:-}" ] || { [ "$slack" != none ] && ! [[ $slack =~ $number ]]; }; then
        problem "$name: cannot parse its $check path of class $class"
        good=0
      elif [ "$slack" = none ] && [[ $name == flat_* ]]; then
        problem "$name: no constrained $check path of class $class"
        good=0
      fi
    done
  done
  [ "$good" = 0 ] || usable[$name]=1
done

echo
echo "Flat timing (ps; worst slack, total negative slack, violating endpoints)"
printf '%-6s %-6s %-10s %9s %12s %6s %9s %12s %6s %7s %7s\n' \
  mode corner parasitics "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count "time s" "peak MB"
for mode in $modes; do
  for corner in $corners; do
    name=flat_${mode}_$corner
    [ -n "${usable[$name]:-}" ] || { printf '%-6s %-6s %s\n' "$mode" "$corner" "no result"; continue; }
    result=$out/$name.result
    read -r setup_worst setup_total setup_count <<< "$(value "$result" setup)"
    read -r hold_worst hold_total hold_count <<< "$(value "$result" hold)"
    parasitics=spef
    grep -q '^parasitics .* none$' "$result" && parasitics=none
    [ "$(value "$result" clocks)" = ideal ] && parasitics="$parasitics,ideal"
    read -r seconds kilobytes <<< "$(tail -n 1 "$out/$name.time")"
    printf '%-6s %-6s %-10s %9s %12s %6s %9s %12s %6s %7s %7s\n' "$mode" "$corner" "$parasitics" \
      "$setup_worst" "$setup_total" "$setup_count" "$hold_worst" "$hold_total" "$hold_count" \
      "$seconds" "$((kilobytes / 1024))"
    if [ "$setup_count" != 0 ] || [ "$hold_count" != 0 ] \
        || awk -v a="$setup_worst" -v b="$hold_worst" 'BEGIN { exit !(a < 0 || b < 0) }'; then
      problem "$name: $setup_count setup and $hold_count hold violations"
    fi
  done
done

echo
echo "Worst flat paths by class (ps)"
for mode in $modes; do
  for corner in $corners; do
    name=flat_${mode}_$corner
    [ -n "${usable[$name]:-}" ] || continue
    for check in setup hold; do
      for class in into out u_leg0 u_leg1 u_leg2 u_leg3 top; do
        read -r slack start end <<< "$(path_line "$out/$name.result" "$check" "$class")"
        printf '%-6s %-6s %-5s %-6s %8s  %s -> %s\n' "$mode" "$corner" "$check" "$class" "$slack" "$start" "$end"
      done
    done
  done
done

# The Liberty view sees only paths that reach the top: those that cross a
# leg's edge and those of the top alone. Flat minus Liberty is the error
# of the leg's timing model.
echo
echo "Top on the leg's Liberty against flat (ps; difference is flat minus Liberty)"
printf '%-6s %-6s %-5s %-5s %9s %9s %10s\n' mode corner check class Liberty flat difference
for mode in $modes; do
  for corner in $corners; do
    flat=$out/flat_${mode}_$corner.result
    hier=$out/hier_${mode}_$corner.result
    if [ -z "${usable[flat_${mode}_$corner]:-}" ] || [ -z "${usable[hier_${mode}_$corner]:-}" ]; then
      printf '%-6s %-6s %s\n' "$mode" "$corner" "no comparison"
      continue
    fi
    for check in setup hold; do
      flat_all=none
      hier_all=none
      for class in into out top all; do
        if [ "$class" = all ]; then
          flat_slack=$flat_all
          hier_slack=$hier_all
        else
          read -r flat_slack _ <<< "$(path_line "$flat" "$check" "$class")"
          read -r hier_slack _ <<< "$(path_line "$hier" "$check" "$class")"
          flat_all=$(lower "$flat_all" "$flat_slack")
          hier_all=$(lower "$hier_all" "$hier_slack")
        fi
        difference=n/a
        if [ "$flat_slack" != none ] && [ "$hier_slack" != none ]; then
          difference=$(awk -v a="$flat_slack" -v b="$hier_slack" 'BEGIN { printf "%.1f", a - b }')
        fi
        printf '%-6s %-6s %-5s %-5s %9s %9s %10s\n' "$mode" "$corner" "$check" "$class" \
          "${hier_slack/none/n\/a}" "${flat_slack/none/n\/a}" "$difference"
      done
    done
  done
done

# Verdict
# Differing leg ports stop a sign-off session, so they can only be seen
# here in a development run.
echo
echo "flat_timing: results and path reports in $out"
for name in "${names[@]}"; do
  [ -n "${usable[$name]:-}" ] || continue
  awk -v name="$name" '
    $1 == "port_mismatch" {
      instance = $2
      $1 = $2 = ""
      sub(/^ +/, "")
      where[$0] = where[$0] " " instance
    }
    END { for (detail in where) print "flat_timing: " name ": leg port differs, " detail " (" substr(where[detail], 2) ")" }
  ' "$out/$name.result"
done
for item in "${problems[@]}"; do
  echo "flat_timing: FAIL: $item"
done
if [ "$development" = 1 ]; then
  note="development run"
  [ -n "$top_spef" ] && [ -n "$leg_spef" ] || note="$note without SPEF"
  [ "$ideal_clocks" = 0 ] || note="$note, ideal clocks"
  echo "flat_timing: $note, not a sign-off result"
  note=" ($note, not a sign-off result)"
else
  note=""
fi
if [ ${#problems[@]} -eq 0 ]; then
  echo "FLAT PASS$note"
  exit 0
fi
echo "FLAT FAIL$note"
exit 1
