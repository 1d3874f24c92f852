#!/usr/bin/env bash
# Figures of the paths from scan_en in shift mode, on sign-off's netlists and
# parasitics: setup at SS and hold at FF, for the slice alone, the top with
# the slice's views and both levels flat. Each line gives the endpoints that
# scan_en reaches (SE pins, clock gates' test enables, the slices' scan_en
# pins at the top), the least slack among them and how many are below zero.
# Sign-off's timing check judges the slice and the top; these lines give
# the figures for the run records. The script fails when a session fails or
# finds no path from scan_en.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${SCAN_EN_DIR:-build/scan_en}
slice_dir=${SCAN_SLICE_DIR:-build/signoff/tmr_slice}
top_dir=${SCAN_TOP_DIR:-build/signoff/wabash_tmr}
views=${SCAN_VIEWS_DIR:-build/tmr_slice/views}
levels=${SCAN_LEVELS:-slice top flat}
mode=${SCAN_MODE:-shift}
threads=${THREADS:-4}
(( threads > 4 )) && threads=4
problems=0

need() {
    if [[ ! -s $1 ]]; then
        echo "FAIL: missing $1"
        problems=1
    fi
}
command -v sta > /dev/null || { echo "FAIL: sta is not on PATH"; exit 1; }
need "$slice_dir/layout/final.v"
for corner in SS FF; do
    need "$slice_dir/parasitics/$corner.spef"
done
if [[ " $levels " == *" top "* || " $levels " == *" flat "* ]]; then
    need "$top_dir/layout/final.v"
    for corner in SS FF; do
        need "$top_dir/parasitics/$corner.spef"
        need "$views/tmr_slice_$corner.lib"
    done
fi
(( problems )) && { echo "FAIL: scan-en-paths: inputs missing"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
run() {
    local name=$1
    shift
    if ! env "$@" SIGNOFF_MODE="$mode" SCAN_OUT="$out/$name.txt" \
            SLICE_NETLIST="$slice_dir/layout/final.v" TOP_NETLIST="$top_dir/layout/final.v" \
            sta -no_init -no_splash -threads "$threads" -exit scripts/scan_en_paths.tcl \
            > "$out/$name.log" 2>&1; then
        echo "FAIL: session $name failed: $(grep -m1 '^FAIL' "$out/$name.log") (see $out/$name.log)"
        return 1
    fi
    if ! tail -n 1 "$out/$name.txt" | grep -qx end; then
        echo "FAIL: session $name ended early (see $out/$name.log)"
        return 1
    fi
}

pids=()
for level in $levels; do
    for corner in SS FF; do
        run "${level}_$corner" SCAN_LEVEL=$level SCAN_CORNER=$corner \
            SLICE_SPEF="$slice_dir/parasitics/$corner.spef" TOP_SPEF="$top_dir/parasitics/$corner.spef" \
            SCAN_VIEW_LIB="$views/tmr_slice_$corner.lib" &
        pids+=($!)
    done
done
for pid in "${pids[@]}"; do
    wait "$pid" || problems=1
done
(( problems )) && { echo "FAIL: scan-en-paths"; exit 1; }

for level in $levels; do
    for corner in SS FF; do
        read -r _ _ _ check count _ worst _ failing < "$out/${level}_$corner.txt"
        printf 'scan_en %-5s %s %-5s %6d endpoints, worst %+.1f ps, %d below zero\n' \
            "$level" "$corner" "$check" "$count" "$worst" "$failing"
    done
done | tee "$out/summary.txt"
echo "PASS: scan-en-paths: figures in $out/summary.txt"
