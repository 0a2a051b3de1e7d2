#!/usr/bin/env bash
# Run-time view lists of the ASAP7 platform, written into the kit folder
set -euo pipefail

kit=${1:?usage: setup_kit.sh KIT_DIR}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
vts="L R SL"
macros="fakeram7_128x64 fakeram_256x64 fakeram7_256x256 fakeram7_256x32"

for file in "$platform/lef/asap7_tech_1x_201209.lef" "$platform/lib/NLDM"; do
  [ -e "$file" ] || { echo "setup_kit: missing $file" >&2; exit 1; }
done

rm -rf "$kit"
mkdir -p "$kit/lib"

# Liberty per corner
# The gzipped views are unpacked because ABC reads plain Liberty only.
for corner in SS TT FF; do
  list="$kit/libs_$(echo $corner | tr A-Z a-z).txt"
  : > "$list"
  for vt in $vts; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      source_lib=$(ls "$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2"*.lib* | sort | head -n 1)
      [ -f "$source_lib" ] || { echo "setup_kit: no $group ${vt}VT $corner view" >&2; exit 1; }
      target="$kit/lib/$(basename "${source_lib%.gz}")"
      case "$source_lib" in
        *.gz) gzip -dc "$source_lib" > "$target" ;;
        *) cp "$source_lib" "$target" ;;
      esac
      echo "$target" >> "$list"
    done
  done
done

# Flops for dfflibmap come from the first Vt only
grep -m 1 "_SEQ_LVT_SS_" "$kit/libs_ss.txt" > "$kit/dff_lib.txt"

# Physical views, technology first
{
  echo "$platform/lef/asap7_tech_1x_201209.lef"
  for vt in $vts; do echo "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
} > "$kit/lefs.txt"

# Macros
# The platform ships one typical view of each. Every corner gets its own
# run-time copy under a library name of its own, because OpenSTA reads a
# library name only once and would leave the other corners without it.
: > "$kit/macros.txt"
: > "$kit/macro_lefs.txt"
for corner in ss tt ff; do : > "$kit/macro_libs_$corner.txt"; done
for macro in $macros; do
  for file in "$platform/lef/$macro.lef" "$platform/lib/NLDM/$macro.lib"; do
    [ -f "$file" ] || { echo "setup_kit: missing $file" >&2; exit 1; }
  done
  echo "$macro" >> "$kit/macros.txt"
  echo "$platform/lef/$macro.lef" >> "$kit/macro_lefs.txt"
  for corner in ss tt ff; do
    target="$kit/lib/${macro}_$corner.lib"
    sed "s/^library *( *$macro *)/library (${macro}_$corner)/" "$platform/lib/NLDM/$macro.lib" > "$target"
    grep -q "^library (${macro}_$corner)" "$target" || { echo "setup_kit: no library line in $macro.lib" >&2; exit 1; }
    echo "$target" >> "$kit/macro_libs_$corner.txt"
  done
done

# Cells kept out of synthesis and repair
cat > "$kit/dont_use.txt" <<'LIST'
*x1p*_ASAP7*
*xp*_ASAP7*
SDF*
ICG*
DFFHQx4_ASAP7_75t_*
DFF*_ASAP7_75t_SL
SDF*_ASAP7_75t_SL
DHL*_ASAP7_75t_SL
DLL*_ASAP7_75t_SL
ICG*_ASAP7_75t_SL
BUF*_ASAP7_75t_SL
HB*_ASAP7_75t_SL
LIST

# Clock tree cells: LVT buffers and inverters of x4 and up
lvt_invbuf=$(grep "_INVBUF_LVT_SS_" "$kit/libs_ss.txt")
grep -o 'cell *( *[A-Za-z0-9_]*' "$lvt_invbuf" | sed 's/cell *( *//' \
  | grep -E '^(BUFx([4-9]|[1-9][0-9])|INVx([4-9]|[1-9][0-9])|CKINVDCx)' > "$kit/clock_buffers.txt"
[ -s "$kit/clock_buffers.txt" ] || { echo "setup_kit: no clock buffers found" >&2; exit 1; }

# Fill and tap cells of the first Vt
echo "TAPCELL_ASAP7_75t_L" > "$kit/tap_cell.txt"
printf '%s\n' FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L > "$kit/fill_cells.txt"

cp "$platform/setRC.tcl" "$kit/set_rc.tcl"
cp "$platform/openRoad/make_tracks.tcl" "$kit/make_tracks.tcl"
echo "setup_kit: $(wc -l < "$kit/libs_ss.txt") cell views per corner, $(wc -l < "$kit/macros.txt") macros in $kit"
