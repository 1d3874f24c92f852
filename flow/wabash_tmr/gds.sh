#!/usr/bin/env bash
# Wabash-TMR top GDS stream
set -euo pipefail

build_dir=$1
views=${TOP_VIEWS:-build/tmr_slice/views}
slice_gds=${SLICE_GDS:-build/tmr_slice/tmr_slice.gds}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build_dir/logs"
for file in "$build_dir/final.def" "$views/tmr_slice.lef" "$slice_gds"; do
  if [ ! -f "$file" ]; then
    echo "gds.sh: $file is missing"
    exit 1
  fi
done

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
    "$views/tmr_slice.lef" \
  --reference-dir "$build_dir"

# Stream the DEF with the kit's cells. The slices stay empty cells here.
echo "Streaming $build_dir/final.def"
GDS_ALLOW_EMPTY='tmr_slice' klayout -zz \
  -rd design_name=wabash_tmr \
  -rd in_def="$build_dir/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file="$build_dir/wabash_tmr.cells.gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build_dir/logs/gds.log"

# Stop on a via or cell that KLayout could not resolve
if grep -q "ERROR\|Could not find\|not found" "$build_dir/logs/gds.log"; then
  echo "gds.sh: streaming reported errors, see $build_dir/logs/gds.log"
  exit 1
fi

# Put the slice's layout into the slice cell
echo "Merging $slice_gds"
klayout -zz \
  -rd top_gds="$build_dir/wabash_tmr.cells.gds" \
  -rd slice_gds="$slice_gds" \
  -rd out_gds="$build_dir/wabash_tmr.new.gds" \
  -r "$(dirname "$0")/merge_gds.py" 2>&1 | tee -a "$build_dir/logs/gds.log"
mv "$build_dir/wabash_tmr.new.gds" "$build_dir/wabash_tmr.gds"
rm -f "$build_dir/wabash_tmr.cells.gds"
echo "Wrote $build_dir/wabash_tmr.gds"
