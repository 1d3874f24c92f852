#!/usr/bin/env bash
# Compare the top's timing through the slice's timing models with flat
# timing, at every slice input pin with little slack, in func mode: setup at
# SS and hold at FF. For each pin it gives the slack that the top reads with
# the scalar views (build/tmr_slice/views/scalar, at zero input slew and
# without derates) and with the views over input slew that the top's flow,
# sign-off and the hand-off read (build/tmr_slice/views), and the
# slack of the worst path through the pin in flat timing, for the
# MODEL_PINS pins (200) with the least slack through either view. A view's
# error is its slack less the flat one: above zero it is optimistic. Flat
# timing takes the least slack at the pin's leaf loads inside the slice;
# MODEL_THROUGH=1 asks for the worst path through the pin instead, which is
# slower (about 14 s a pin here) and gave the same slacks within 0.01 ps.
# At SS, TT and FF it also reads the largest slew that the top drives into
# the slices' clock, scan and other input pins through the views over input
# slew, and stops if one lies beyond the max_transition that the views give
# the pin, which is the edge of their tables.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${MODEL_ERROR_DIR:-build/model_error}
slice_dir=${MODEL_SLICE_DIR:-build/signoff/tmr_slice}
top_dir=${MODEL_TOP_DIR:-build/signoff/wabash_tmr}
grid_dir=${MODEL_VIEWS_DIR:-build/tmr_slice/views}
scalar_dir=${MODEL_SCALAR_DIR:-$grid_dir/scalar}
pin_count=${MODEL_PINS:-200}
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
need "$top_dir/layout/final.v"
for corner in SS FF; do
    need "$slice_dir/parasitics/$corner.spef"
    need "$scalar_dir/tmr_slice_$corner.lib"
done
for corner in SS TT FF; do
    need "$top_dir/parasitics/$corner.spef"
    need "$grid_dir/tmr_slice_$corner.lib"
done
(( problems )) && { echo "FAIL: model-error: inputs missing"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
run() {
    local name=$1
    shift
    if ! env "$@" SIGNOFF_MODE=func MODEL_OUT="$out/$name.txt" TOP_NETLIST="$top_dir/layout/final.v" \
            sta -no_init -no_splash -threads "$threads" -exit scripts/model_error.tcl \
            > "$out/$name.log" 2>&1; then
        echo "FAIL: session $name failed (see $out/$name.log)"
        return 1
    fi
    if ! tail -n 1 "$out/$name.txt" | grep -qx end; then
        echo "FAIL: session $name ended early (see $out/$name.log)"
        return 1
    fi
    echo "model-error: session $name done"
}

for corner in SS FF; do
    for kind in scalar grid; do
        lib=$scalar_dir/tmr_slice_$corner.lib
        [[ $kind == grid ]] && lib=$grid_dir/tmr_slice_$corner.lib
        run "${kind}_$corner" MODEL_KIND=views MODEL_CORNER=$corner MODEL_LIB="$lib" \
            TOP_SPEF="$top_dir/parasitics/$corner.spef" &
    done
    wait -n || problems=1
    wait -n || problems=1
done
(( problems )) && exit 1

# The largest slews into the slices' pins at each corner
for corner in SS TT FF; do
    run "slews_$corner" MODEL_KIND=slews MODEL_CORNER=$corner MODEL_LIB="$grid_dir/tmr_slice_$corner.lib" \
        TOP_SPEF="$top_dir/parasitics/$corner.spef" &
done
for corner in SS TT FF; do
    wait -n || problems=1
done
(( problems )) && exit 1

# The pins to time flat: setup at SS and hold at FF, least slack first
for corner in SS FF; do
    check=setup
    [[ $corner == FF ]] && check=hold
    cat "$out/scalar_$corner.txt" "$out/grid_$corner.txt" \
        | awk -v c=$check '$1 == c { print $3, $1, $2 }' | sort -g \
        | awk -v n="$pin_count" '!seen[$3]++ { print $2, $3; if (++count == n) exit }' > "$out/pins_$corner.txt"
    echo "model-error: $corner: $(wc -l < "$out/pins_$corner.txt") pins with the least $check slack"
    run "flat_$corner" MODEL_KIND=flat MODEL_CORNER=$corner PIN_LIST="$out/pins_$corner.txt" \
        SLICE_NETLIST="$slice_dir/layout/final.v" SLICE_SPEF="$slice_dir/parasitics/$corner.spef" \
        TOP_SPEF="$top_dir/parasitics/$corner.spef" &
done
wait -n || problems=1
wait -n || problems=1
(( problems )) && exit 1

if ! python3 scripts/model_error.py "$out" "$grid_dir"; then
    echo "FAIL: model-error: see $out/summary.txt"
    exit 1
fi
echo "PASS: model-error: views of $grid_dir against flat timing of $slice_dir and $top_dir, every slice pin inside the views' tables"
