#!/usr/bin/env bash
# The slice's views for the top and the hand-off, from a slice folder that
# holds 11_final.odb (the frozen slice's, or an ECO slice's):
#
#   views/tmr_slice.spef, .lef, .v     parasitics, abstract and netlist
#   views/scalar/tmr_slice_C.lib       write_timing_model at zero input slew,
#                                      without derates (for make model-error)
#   views/grid/                        one model a pair of clock and data
#                                      slews, and the derated constraints
#   views/tmr_slice_C.lib              the views over input slew that the
#                                      top's flow, sign-off and the hand-off
#                                      read, C = SS, TT, FF
#
# Every timing session loads one corner: with several loaded, every view
# gets the slow corner's delays. The SS session extracts the parasitics that
# the others read, so it runs first; the other sessions run side by side,
# one thread each.
#
# Usage: flow/tmr_slice/views.sh SLICE_FOLDER
set -u -o pipefail
cd "$(dirname "$0")/../.."

slice=${1:?usage: views.sh SLICE_FOLDER}
stages=flow/tmr_slice
clk_slews=${GRID_CLK_SLEWS:-0 20 40 80}
data_slews=${GRID_DATA_SLEWS:-0 40 80 160 320}
threads=${THREADS:-4}
views=$slice/views
logs=$slice/logs

fail() {
    echo "views: FAIL: $*"
    exit 1
}
[[ -s $slice/11_final.odb ]] || fail "no $slice/11_final.odb"
command -v openroad > /dev/null || fail "openroad is not on PATH"

rm -rf "$views"
mkdir -p "$views/scalar" "$views/grid" "$logs"

scalar_session() {
    VIEW_CORNER=$1 SLICE_BUILD=$slice THREADS=$2 \
        openroad -exit -no_init -no_splash -threads "$2" \
        -log "$logs/views_$1.log" $stages/views.tcl > /dev/null 2>&1 \
        || { echo "views: FAIL: scalar session $1, see $logs/views_$1.log"; return 1; }
    [[ -s $views/scalar/tmr_slice_$1.lib ]] \
        || { echo "views: FAIL: scalar session $1 wrote no model"; return 1; }
}

grid_session() {
    VIEW_CORNER=$1 SLICE_BUILD=$slice GRID_DIR=$views/grid THREADS=1 \
        GRID_CLK_SLEWS="$clk_slews" GRID_DATA_SLEWS="$data_slews" \
        openroad -exit -no_init -no_splash -threads 1 \
        -log "$logs/views_grid_$1.log" $stages/views_grid.tcl > /dev/null 2>&1 \
        || { echo "views: FAIL: grid session $1, see $logs/views_grid_$1.log"; return 1; }
}

start=$(date +%s)
# SS first: it extracts the parasitics and writes the abstract and netlist
scalar_session SS "$threads" || exit 1
for file in tmr_slice.spef tmr_slice.lef tmr_slice.v tmr_slice_views.sdc; do
    [[ -s $views/$file ]] || fail "the SS session wrote no $views/$file"
done
echo "views: SS scalar session, parasitics and abstract done after $(( $(date +%s) - start )) s"

# The other scalar models and the three grids, side by side
pids=()
scalar_session TT 1 & pids+=($!)
scalar_session FF 1 & pids+=($!)
for corner in SS TT FF; do
    grid_session $corner & pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
(( status )) && fail "a session failed"
echo "views: scalar and grid sessions done after $(( $(date +%s) - start )) s"

for corner in SS TT FF; do
    python3 $stages/merge_views.py --corner $corner --clk-slews "$clk_slews" \
        --data-slews "$data_slews" --grid "$views/grid" \
        --out "$views/tmr_slice_$corner.lib" || fail "merge at $corner"
done
echo "views: wrote $views/tmr_slice_{SS,TT,FF}.lib over clock slews $clk_slews ps and data slews $data_slews ps, after $(( $(date +%s) - start )) s"
