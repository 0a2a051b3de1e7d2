#!/usr/bin/env bash
# Stream a level's final DEF to GDS with KLayout, as the platform's flow does
set -euo pipefail

level_dir=${1:?usage: gds.sh LEVEL_DIR DESIGN [BLOCK_GDS...]}
design=${2:?usage: gds.sh LEVEL_DIR DESIGN [BLOCK_GDS...]}
shift 2
kit=${KIT_DIR:?KIT_DIR is not set}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
def=$level_dir/6_final.def
gds=$level_dir/6_final.gds
lyt=$level_dir/klayout.lyt

for file in "$def" "$platform/KLayout/asap7.lyt" "$FLOW_HOME/util/def2stream.py" "$FLOW_HOME/util/generate_klayout_tech.py"; do
  [ -f "$file" ] || { echo "gds: missing $file" >&2; exit 1; }
done

# Run-time technology file
# KLayout finds the LEFs relative to the DEF's folder, and a DEF streamed
# with the wrong paths loses its vias with only a warning, so the copy is
# written next to the DEF.
mapfile -t lefs < <(cat "$kit/lefs.txt" "$kit/macro_lefs.txt")
# A top also reads its blocks' abstracts (BLOCK_LEFS).
lefs+=(${BLOCK_LEFS:-})
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$lyt" --lef-files "${lefs[@]}" --reference-dir "$level_dir"

# Cell layouts of the three Vt. The fakerams ship no GDS and stay as
# their LEF outlines.
cell_gds=""
for vt in L R SL; do
  file=$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  [ -f "$file" ] || { echo "gds: missing $file" >&2; exit 1; }
  cell_gds="$cell_gds $file"
done

# Hardened blocks, such as the legs in the top
for file in "$@"; do
  [ -f "$file" ] || { echo "gds: missing $file" >&2; exit 1; }
  cell_gds="$cell_gds $file"
done

rm -f "$gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="${cell_gds# }" -rd seal_file="" -rd out_file="$gds" -rd tech_file="$lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

# A LEF that KLayout could not find leaves the vias out without an error.
# The grid's vias come from the DEF itself, so the check is on VIA12 of the
# technology LEF, which the router puts on nearly every signal pin.
[ -s "$gds" ] || { echo "gds: no $gds written" >&2; exit 1; }
"${KLAYOUT_PYTHON:-$PYTHON_EXE}" - "$gds" <<'CHECK'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
via = layout.cell("VIA_VIA12")
cut = layout.find_layer(21, 0)
if via is None or cut is None or via.shapes(cut).is_empty():
    sys.exit(f"gds: {sys.argv[1]} has no VIA12 cuts from the technology LEF")
print(f"gds: {sys.argv[1]}, top cell {layout.top_cell().name}")
CHECK
