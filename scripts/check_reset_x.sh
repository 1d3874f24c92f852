#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RESET_X_DIR:-build/checks/reset_x}
cycles=${RESET_X_CYCLES:-400}
threads=${THREADS:-4}
# Files named here replace the RTL file of the same name, to show a fault
override=${RESET_X_OVERRIDE:-}
# Databases whose netlists replace the RTL of their level
slice_odb=${RESET_X_SLICE_ODB:-}
top_odb=${RESET_X_TOP_ODB:-}
# Edit of the top's database, to show a fault
edit=${RESET_X_EDIT:-}

fail() {
    echo "check_reset_x: $1"
    echo "FAIL: four-state reset check"
    exit 1
}

mkdir -p "$out"

# Write the netlist of each database given, with the kit's cells as
# Verilog from their Liberty
models=()
plusargs=()
if [ -n "$slice_odb$top_odb" ]; then
    echo "check_reset_x: writing netlists and cell models"
    python3 - "$out" "$threads" "$edit" tmr_slice="$slice_odb" wabash_tmr="$top_odb" <<'PY' || fail "no netlist"
import os
import sys
sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")
from check_scan_shift import CheckError, cell_models, write_netlist
directory, threads, edit = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    for entry in sys.argv[4:]:
        level, odb = entry.split("=", 1)
        if odb:
            print(f"check_reset_x: {level} netlist from {odb}", flush=True)
            log = os.path.join(directory, f"{level}_netlist.log")
            write_netlist(odb, os.path.join(directory, f"{level}.v"), log,
                          edit if level == "wabash_tmr" else "", threads)
            with open(log) as handle:
                for line in handle:
                    if line.startswith("edit:"):
                        print(line, end="")
    cell_models(directory, os.path.join(directory, "cells.log"))
except CheckError as error:
    print(f"check_reset_x: {error}")
    sys.exit(1)
PY
    [ -n "$slice_odb" ] && override="$override $out/tmr_slice.v"
    [ -n "$top_odb" ] && override="$override $out/wabash_tmr.v"
    models=("$out/cells.v" "$out/clock_gates.v")
    # Chain flops have no reset, so scan_out is data in functional mode
    plusargs=(+netlist)
fi

# Collect the RTL, with any replacement
sources=()
for file in rtl/*.v; do
    name=$(basename "$file")
    for replacement in $override; do
        [ -f "$replacement" ] || fail "no replacement file $replacement"
        if [ "$(basename "$replacement")" = "$name" ]; then
            echo "check_reset_x: $file replaced by $replacement"
            file=$replacement
        fi
    done
    sources+=("$file")
done

# Compile in Icarus, four-state, with the project's SRAM and clock gate models
echo "check_reset_x: compiling ${#sources[@]} files with iverilog -g2012"
iverilog -g2012 -o "$out/reset_x.vvp" -s check_reset_x_tb scripts/check_reset_x_tb.v \
    "${sources[@]}" tb/models/*.v "${models[@]}" > "$out/compile.log" 2>&1 || {
    tail -20 "$out/compile.log"
    fail "iverilog failed"
}

# Simulate reset from an unknown start and judge the control outputs
echo "check_reset_x: simulating reset and $cycles cycles after it"
vvp -n "$out/reset_x.vvp" +cycles="$cycles" "${plusargs[@]}" > "$out/reset_x.log" 2>&1
status=$?
cat "$out/reset_x.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^RESET-X PASS$' "$out/reset_x.log" || fail "a control output is unknown after reset"
echo "PASS: four-state reset check, no control output unknown in $cycles cycles after reset"
