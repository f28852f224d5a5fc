#!/usr/bin/env bash
# Stream the final DEF to GDS with the kit's cell and SRAM layouts (GDS_STEM names another DEF of the
# build folder, as STEM.def to STEM.gds)
set -euo pipefail

build=${FLOW_BUILD:?}
stem=${GDS_STEM:-final}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
masters="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef")
layouts=("$platform/gds/sg13g2_stdcell.gds")
for master in $masters; do
  lefs+=("$sram/lef/$master.lef")
  layouts+=("$sram/gds/$master.gds")
done

# KLayout resolves the technology's LEF paths from the DEF's folder, and a GDS streamed with
# wrong paths loses its vias with only a warning, so the technology file is written for build/flow.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# The SRAM layouts leave some bit-cell kit views empty, as the platform also allows
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

rm -f "$build/$stem.gds"
klayout -zz \
  -rd design_name=hpd \
  -rd in_def="$build/$stem.def" \
  -rd in_files="${layouts[*]}" \
  -rd seal_file= \
  -rd out_file="$build/$stem.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" | tee "$build/${stem}_gds.log"

if grep -q "^\[ERROR\]\|WARNING.*[Vv]ia" "$build/${stem}_gds.log"; then
  echo "gds.sh: errors or via warnings while streaming" >&2
  exit 1
fi
[ -s "$build/$stem.gds" ] || { echo "gds.sh: no GDS written" >&2; exit 1; }
