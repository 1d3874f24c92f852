#!/usr/bin/env bash
# Hand-off package
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_DIR:-build/handoff}
threads=${HANDOFF_THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
started=$(date +%s)

say() { echo "handoff: $1"; }

fail() {
    say "$1"
    echo "FAIL: hand-off package"
    exit 1
}

# Check the tools
for tool in openroad python3 sha256sum; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done

# Levels to package, one line each:
# design level database GDS sign-off configuration views
levels=()
levels+=("frozen tmr_slice ${HANDOFF_SLICE_ODB:-build/tmr_slice/11_final.odb}
 ${HANDOFF_SLICE_GDS:-build/tmr_slice/tmr_slice.gds} ${HANDOFF_SLICE_TOML:-signoff/tmr_slice.toml}
 ${HANDOFF_VIEWS:-build/tmr_slice/views}")
levels+=("frozen wabash_tmr ${HANDOFF_TOP_ODB:-build/wabash_tmr/final.odb}
 ${HANDOFF_TOP_GDS:-build/wabash_tmr/wabash_tmr.gds} ${HANDOFF_TOP_TOML:-signoff/wabash_tmr.toml}
 ${HANDOFF_VIEWS:-build/tmr_slice/views}")

# Add the ECOs' levels whose layouts exist
notes=()
add_eco() {
    local design=$1 slice=$2 top=$3 suffix=$4
    if [ -d "$slice" ]; then
        levels+=("$design tmr_slice $slice/final.odb $slice/tmr_slice.gds signoff/tmr_slice_$suffix.toml $slice/views")
    else
        notes+=("$design slice left out: no $slice (its layout is not built)")
    fi
    if [ -d "$top" ]; then
        [ -d "$slice" ] || fail "$top exists but $slice does not, so that top has no slice views"
        levels+=("$design wabash_tmr $top/final.odb $top/wabash_tmr.gds signoff/wabash_tmr_$suffix.toml $slice/views")
    else
        notes+=("$design top left out: no $top (its layout is not built)")
    fi
}
add_eco eco ${HANDOFF_ECO_SLICE_DIR:-build/tmr_slice_eco} ${HANDOFF_ECO_TOP_DIR:-build/wabash_tmr_eco} eco
add_eco eco2 ${HANDOFF_ECO2_SLICE_DIR:-build/tmr_slice_eco2} ${HANDOFF_ECO2_TOP_DIR:-build/wabash_tmr_eco2} eco2
for note in "${notes[@]}"; do
    say "note: $note"
done

# Give the verdict of a level's last sign-off run, and whether that run
# judged the database as it is now
verdict_of() {
    python3 - "$1" "$2" <<'PY'
import json
import os
import sys
toml, odb = sys.argv[1], sys.argv[2]
name = os.path.splitext(os.path.basename(toml))[0]
report = f"build/signoff/{name}/report.json"
if not os.path.isfile(report):
    print(f"no sign-off run in build/signoff/{name}")
    sys.exit(0)
with open(report) as handle:
    data = json.load(handle)
verdict = data.get("verdict") or "no verdict in the report"
options = " with --release" if data.get("release") else ""
when = os.path.getmtime(report)
age = "after" if when > os.path.getmtime(odb) else "BEFORE"
print(f"{verdict}{options} ({report}, written {age} the database)")
PY
}
# Read each level's modes and their constraint files from its sign-off
# configuration, as lines of: mode file...
modes_of() {
    python3 - "$1" <<'PY'
import sys
import tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
modes = config.get("mode", [])
if not modes:
    sys.exit(f"{sys.argv[1]} lists no [[mode]]")
for mode in modes:
    if not mode.get("name") or not mode.get("sdc"):
        sys.exit(f"{sys.argv[1]}: a [[mode]] without name or sdc")
    print(mode["name"], " ".join(mode["sdc"]))
PY
}

# Check every input before writing anything
missing=()
need() {
    for file in "$@"; do
        [ -f "$file" ] || missing+=("$file")
    done
}
need "$platform/rcx_patterns.rules" "$platform/lib/NLDM/fakeram_256x128.lib" /opt/signoff/sdc.tcl
declare -A mode_lines
for entry in "${levels[@]}"; do
    read -r design level odb gds toml views <<< "$(echo $entry)"
    need "$odb" "$gds" "$toml" "$views/tmr_slice_TT.lib"
    if [ "$level" = tmr_slice ]; then
        need "$views/tmr_slice.lef" "$views/tmr_slice_SS.lib" "$views/tmr_slice_FF.lib"
    fi
    if [ -f "$toml" ]; then
        lines=$(modes_of "$toml") || fail "cannot read the modes of $toml"
        mode_lines[$design/$level]=$lines
        need $(echo "$lines" | cut -d' ' -f2-)
    fi
done
if [ ${#missing[@]} -ne 0 ]; then
    for file in "${missing[@]}"; do
        say "missing: $file"
    done
    fail "missing inputs: ${#missing[@]}"
fi
say "every input is there"

# Write into a fresh folder beside the package, and swap it in at the end
if [ -e "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -f "$out/MANIFEST.sha256" ]; then
    fail "$out exists and holds no hand-off package, so it is left alone"
fi
work=$out.partial
rm -rf "$work"
mkdir -p "$work/logs"

# Kit's cells at TT, for reading the constraints
kit_libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
    for flavour in L R SL; do
        found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_2*.lib*)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one ${group} ${flavour}VT TT library"
        kit_libs+=("${found[0]}")
    done
done

for entry in "${levels[@]}"; do
    read -r design level odb gds toml views <<< "$(echo $entry)"
    dir=$work/$design/$level
    mkdir -p "$dir"
    say "$design $level from $odb"

    # Copy the layout and the slice's views
    cp "$gds" "$dir/$level.gds"
    if [ "$level" = tmr_slice ]; then
        cp "$views/tmr_slice.lef" "$dir/"
        for corner in SS TT FF; do
            cp "$views/tmr_slice_$corner.lib" "$dir/"
        done
    fi

    # Put each mode's constraint files together behind the mode setting
    sdcs=()
    while read -r mode files; do
        sdc=$dir/${level}_$mode.sdc
        {
            echo "# $level constraints, $mode mode"
            echo "set ::SIGNOFF_MODE $mode"
            for file in $files; do
                echo
                echo "# From $file"
                cat "$file"
            done
        } > "$sdc"
        sdcs+=("$sdc")
    done <<< "${mode_lines[$design/$level]}"

    # Write the netlist and the SPEF, then read each mode's constraints
    # against the netlist
    libs=("${kit_libs[@]}" "$platform/lib/NLDM/fakeram_256x128.lib")
    [ "$level" = wabash_tmr ] && libs+=("$views/tmr_slice_TT.lib")
    log=$work/logs/${design}_$level.log
    say "writing the $level netlist and extracting its parasitics (log $log)"
    HANDOFF_LEVEL=$level HANDOFF_ODB=$odb HANDOFF_LEVEL_DIR=$dir HANDOFF_THREADS=$threads \
        HANDOFF_LIBS="${libs[*]}" HANDOFF_SDCS="${sdcs[*]}" \
        openroad -exit -no_init -no_splash -threads "$threads" -log "$log" scripts/handoff_level.tcl > /dev/null 2>&1
    status=$?
    grep '^handoff:' "$log" | sed 's/^/  /'
    [ $status -eq 0 ] || fail "openroad exited with $status on $level, see $log"
    grep -q '^handoff: session finished' "$log" || fail "the $level session did not finish, see $log"
    if grep -q '^\[ERROR' "$log"; then
        grep '^\[ERROR' "$log" | head -5
        fail "errors in $log"
    fi

    # Refuse a constraint file that names anything missing
    warnings=$(awk '/^handoff: reading constraints/ {on = 1} /^handoff: constraints read/ {on = 0} on && /^\[WARNING/' "$log")
    if [ -n "$warnings" ]; then
        echo "$warnings" | head -10
        fail "reading the $level constraints warned $(echo "$warnings" | wc -l) times, see $log"
    fi
    [ "$(grep -c '^handoff: constraints read' "$log")" -eq ${#sdcs[@]} ] || fail "not every $level mode was read, see $log"

    # Check the netlist and the SPEF
    grep -q "^module $level" "$dir/$level.v" || fail "$dir/$level.v has no module $level"
    grep -q "^\*DESIGN \"$level\"" "$dir/${level}_SS.spef" || fail "${level}_SS.spef names no design $level"
    nets=$(grep -c '^\*D_NET' "$dir/${level}_SS.spef")
    [ "$nets" -gt 0 ] || fail "${level}_SS.spef has no nets"
    say "$level: $nets nets in the SPEF"

    # Write the same extraction as FF, since the kit has one rule set
    cp "$dir/${level}_SS.spef" "$dir/${level}_FF.spef"
done

# Describe the package
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
[ -z "$(git status --porcelain 2>/dev/null)" ] || commit="$commit with uncommitted changes"
{
    echo "Wabash-TMR hand-off package"
    echo "==========================="
    echo
    echo "Written by 'make handoff' (scripts/handoff.sh) on $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "from commit $commit of the Wabash-TMR repository."
    echo
    echo "Every file is listed with its size and SHA-256 in MANIFEST.sha256."
    echo "The block is wabash_tmr, with eight instances of the hard slice"
    echo "tmr_slice. Both levels are in ASAP7, clocked at 1.176 ns (func) or"
    echo "10 ns (shift)."
    for entry in "${levels[@]}"; do
        read -r design level odb gds toml views <<< "$(echo $entry)"
        echo
        title="$design/$level"
        echo "$title"
        printf '%*s\n' ${#title} '' | tr ' ' -
        echo "Layout: $odb ($(date -u -r "$odb" '+%Y-%m-%d %H:%M UTC')) and $gds,"
        echo "built from commit $commit."
        echo "Sign-off ($toml): $(verdict_of "$toml" "$odb")."
        echo "Modes and constraints, from $toml:"
        echo "${mode_lines[$design/$level]}" | sed 's/^\(\S*\) /  \1: /'
        echo
        echo "  $level.gds"
        echo "      Layout, copied from $gds."
        if [ "$level" = tmr_slice ]; then
            echo "  tmr_slice.lef"
            echo "      Abstract, copied from $views (written by the flow's views stage)."
            echo "  tmr_slice_SS.lib, tmr_slice_TT.lib, tmr_slice_FF.lib"
            echo "      Timing models at SS, TT and FF, copied from $views. The clock"
            echo "      insertion to the slice's registers is in the clk pin's"
            echo "      min_clock_tree_path and max_clock_tree_path arcs."
        else
            echo "      The slices are included."
        fi
        echo "  $level.v"
        echo "      Netlist, written from $odb with openroad's write_verilog."
        echo "      Fill, tap, end-cap and antenna cells are left out."
        if [ "$level" = tmr_slice ]; then
            echo "      The SRAM fakeram_256x128 is the kit's macro and has no module here."
        else
            echo "      The eight slices are instances of tmr_slice, whose module is in"
            echo "      ../tmr_slice/tmr_slice.v. The top was laid out on the slice views"
            echo "      of $views."
        fi
        echo "  ${level}_SS.spef, ${level}_FF.spef"
        echo "      Parasitics extracted from $odb with the platform's"
        echo "      rcx_patterns.rules and the sign-off extraction's cut resistances."
        echo "      ASAP7 has one rule set, so the FF file is the same extraction as SS."
        while read -r mode files; do
            echo "  ${level}_$mode.sdc"
            echo "      Constraints in $mode mode: 'set ::SIGNOFF_MODE $mode', then"
            echo "      $(echo $files | sed 's/ /, /g'), in that order."
        done <<< "${mode_lines[$design/$level]}"
    done
    if [ ${#notes[@]} -ne 0 ]; then
        echo
        echo "Left out"
        echo "--------"
        for note in "${notes[@]}"; do
            echo "$note."
        done
    fi
    echo
    echo "Notes"
    echo "-----"
    echo "The constraints source /opt/signoff/sdc.tcl, the sign-off tool's helper,"
    echo "for at_mean_arrival, which counts every port budget from the register"
    echo "nearest the mean clock arrival. Sign-off sets ::clock_tree_built to 1"
    echo "before it reads them, so that the tree is propagated. Without that"
    echo "setting the budgets count from the ideal clock edge. Each file was read"
    echo "in openroad, with an ideal clock, on the database it belongs to and the"
    echo "kit's TT cells, and gave no warning (logs/)."
    echo
    echo "The SRAM fakeram_256x128 has a typical view only. The constraints derate"
    echo "its delays by 10% each way, and the slice's Liberty at SS and FF holds"
    echo "its typical delays, so every figure through a macro is an estimate."
    echo
    echo "Nets that shared a name with an instance were renamed with a _net suffix"
    echo "in the netlist and the SPEF alike (the count is in each level's log)."
} > "$work/README.txt"

# List every file with its size and checksum
(
    cd "$work"
    find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | sort | while read -r file; do
        echo "$(sha256sum "$file" | cut -d' ' -f1)  $(stat -c %s "$file")  $file"
    done
) > "$work/MANIFEST.sha256" || fail "cannot write the manifest"

# Swap the package in
rm -rf "$out"
mv "$work" "$out"

# Report what was written
say "wrote $out:"
awk '{printf "  %12d  %s\n", $2, $3}' "$out/MANIFEST.sha256"
total=$(awk '{sum += $2} END {print sum}' "$out/MANIFEST.sha256")
count=$(wc -l < "$out/MANIFEST.sha256")
for note in "${notes[@]}"; do
    say "note: $note"
done
echo "PASS: hand-off package in $out, $count files, $((total / 1000000)) MB, $(( $(date +%s) - started )) s"
