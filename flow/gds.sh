#!/usr/bin/env bash
# Stream the final layout to GDS
set -euo pipefail
build="$1"
stage="${2:-13_final}"
platform="$FLOW_HOME/platforms/ihp-sg13g2"
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist

# Write a run-time layer technology beside the DEF
# KLayout finds the LEF files relative to the DEF's folder.
echo "gds: writing $build/klayout.lyt"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$platform/lef/$sram.lef" \
  --reference-dir "$build" --map-files "$platform/sg13g2.map"

# Merge the cell and macro layouts into the routed DEF
# The kit's SRAM layout holds a few empty bit-cell frames by design.
echo "gds: streaming $build/$stage.def"
GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' klayout -zz -rd design_name=slice_compositor -rd in_def="$build/$stage.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/$sram.gds" \
  -rd seal_file="" -rd out_file="$build/$stage.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/gds_$stage.log"

# Fail on a missing cell or a lost via
if grep -q "\[ERROR\]\|WARNING.*[Vv]ia" "$build/logs/gds_$stage.log"; then
  echo "gds: FAIL, see $build/logs/gds_$stage.log"
  exit 1
fi
echo "gds: wrote $build/$stage.gds"
