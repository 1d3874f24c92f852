#!/usr/bin/env bash
# Threshold-voltage mix check
set -uo pipefail
cd "$(dirname "$0")/.."

# Levels as LEVEL=FILE, a database or a netlist whose top module is LEVEL
inputs=${VT_INPUTS:-}
limit=${VT_SLVT_LIMIT_PCT:-32}
out=${VT_DIR:-build/checks/vt_mix}
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
    echo "check_vt_mix: $1"
    echo "FAIL: SLVT share check"
    exit 1
}

# Count the cells of one level by flavour. Taps, fill and macros are left
# out, so that the share is of logic cells only.
cat > "$out/count.tcl" <<'TCL'
set file $::env(VT_FILE)
if {[string match *.odb $file]} {
  read_db $file
} else {
  set platform $::env(VT_PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $file
  link_design $::env(VT_LEVEL)
}
set counts {L 0 R 0 SL 0}
set macros {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr macros $name
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr unknown $name
  }
}
puts "VT L [dict get $counts L] R [dict get $counts R] SL [dict get $counts SL]"
puts "MACROS $macros"
puts "UNKNOWN $unknown"
TCL

# Count each level
[ -n "$inputs" ] || fail "VT_INPUTS names no file"
summary=$out/summary.txt
: > "$summary"
for entry in $inputs; do
    level=${entry%%=*}
    file=${entry#*=}
    [ -f "$file" ] || fail "no $file for $level"
    echo "check_vt_mix: counting the cells of $level in $file"
    VT_FILE=$file VT_LEVEL=$level VT_PLATFORM=$platform openroad -exit -no_init -no_splash \
        -threads "$threads" "$out/count.tcl" > "$out/$level.log" 2>&1 || {
        tail -5 "$out/$level.log"
        fail "openroad could not read $file"
    }
    counts=$(grep '^VT ' "$out/$level.log") || fail "no count for $level"
    unknown=$(grep '^UNKNOWN ' "$out/$level.log" | cut -d' ' -f2-)
    [ -z "$unknown" ] || fail "cells of no known flavour in $level: $unknown"
    echo "$level $counts $(grep '^MACROS ' "$out/$level.log" | cut -d' ' -f2-)" >> "$summary"
done

# Judge each level, then the whole design with every level counted once
# for each instance of it in another level
awk -v limit="$limit" '
    {
        level[NR] = $1; lvt[NR] = $4; rvt[NR] = $6; slvt[NR] = $8
        for (i = 9; i < NF; i += 2) used[$i] += $(i + 1)
    }
    END {
        bad = 0
        for (n = 1; n <= NR; n++) {
            cells = lvt[n] + rvt[n] + slvt[n]
            if (cells == 0) { printf "%s: no cells\n", level[n]; bad = 1; continue }
            share = 100 * slvt[n] / cells
            printf "%-12s %7d cells  LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%\n", level[n], cells,
                100 * lvt[n] / cells, 100 * rvt[n] / cells, share
            if (share > limit) { printf "%s: SLVT %.1f%% is above %s%%\n", level[n], share, limit; bad = 1 }
            weight = (level[n] in used) ? used[level[n]] : 1
            all_cells += weight * cells; all_slvt += weight * slvt[n]
        }
        if (NR > 1 && all_cells > 0)
            printf "%-12s %7d cells  SLVT %5.1f%%\n", "whole design", all_cells, 100 * all_slvt / all_cells
        exit bad
    }' "$summary" || fail "SLVT share above ${limit}% of cells"
echo "PASS: SLVT share check, at most ${limit}% of cells at every level"
