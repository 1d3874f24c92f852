#!/usr/bin/env bash
# Slice GDS stream
set -euo pipefail

build_dir=$1
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build_dir/logs"

# Write a KLayout technology whose LEF paths count from the DEF's folder,
# which is how KLayout resolves them
echo "Writing $build_dir/klayout.lyt"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram_256x128.lef" \
  --reference-dir "$build_dir"

# Stream the DEF with the platform's layer map and place the kit's cells as
# instances. The SRAM has no layout in the kit and stays an empty cell.
echo "Streaming $build_dir/11_final.def to $build_dir/tmr_slice.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=tmr_slice \
  -rd in_def="$build_dir/11_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file="$build_dir/tmr_slice.new.gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build_dir/logs/gds.log"

# Stop on a via or cell that KLayout could not resolve
if grep -q "ERROR\|Could not find\|not found" "$build_dir/logs/gds.log"; then
  echo "gds.sh: streaming reported errors, see $build_dir/logs/gds.log"
  exit 1
fi
mv "$build_dir/tmr_slice.new.gds" "$build_dir/tmr_slice.gds"
echo "Wrote $build_dir/tmr_slice.gds"
