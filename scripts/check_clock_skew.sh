#!/usr/bin/env bash
# Port-register clock check
set -uo pipefail
cd "$(dirname "$0")/.."

# Levels as LEVEL=DATABASE
inputs=${CLOCK_INPUTS:-}
corners=${CLOCK_CORNERS:-"SS FF"}
views=${CLOCK_VIEWS:-build/tmr_slice/views}
edit=${CLOCK_EDIT:-}
out=${CLOCK_DIR:-build/checks/clock_skew}
threads=${THREADS:-4}
period_ps=1176
target_ps=$(awk -v p=$period_ps 'BEGIN {printf "%.1f", 0.05 * p}')
export CLOCK_PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

# Measure the clock arrival at every register, and judge the tree
cat > "$out/arrival.tcl" <<'TCL'
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Read the kit's cells and the block views at this corner
set corner $::env(CLOCK_CORNER)
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $::env(CLOCK_PLATFORM)/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $::env(CLOCK_PLATFORM)/lib/NLDM/fakeram_256x128.lib
set blocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match fakeram* $master]} {
    dict set blocks $master 1
  }
}
foreach master [dict keys $blocks] {
  set view $::env(CLOCK_VIEWS)/${master}_${corner}.lib
  if {![file exists $view]} {
    puts "NO_VIEW $view"
    exit 0
  }
  puts "VIEW $view"
  read_liberty $view
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
source $::env(CLOCK_PLATFORM)/setRC.tcl

if {$::env(CLOCK_EDIT) ne ""} {
  puts "Applying $::env(CLOCK_EDIT)"
  source $::env(CLOCK_EDIT)
}

# A built tree leaves only buffers, inverters and gates on the clock port's net
set port_net [[$block findBTerm clk] getNet]
set sinks 0
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    incr sinks
  }
}
if {$sinks} {
  puts "NO_TREE $sinks"
  exit 0
}
set_propagated_clock [all_clocks]

# Extract routed wires, or estimate them from placement before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_PLATFORM)/rcx_patterns.rules
  puts "PARASITICS extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

# Sort the clock pins into registers and SRAM macros. The blocks' clock
# pins are reported apart below.
set clock_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock]} {
    dict set clock_pins [get_full_name $cell] $pin
  } elseif {![dict exists $blocks [$master getName]]} {
    dict set macro_pins [get_full_name $cell] $pin
  }
}

# Find the registers that a functional port reaches or is driven from
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk rst_n scan_en} || [string match scan_* $name]
      || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $cell]} {
      dict set port_registers $cell 1
    }
  }
}

# Report each register's clocks and arrival, latest edge, in ps. A
# register that no clock reaches has no arrival.
foreach {cell pin} $clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_rise]
  if {$clocks eq "" || ![string is double -strict $arrival]} {
    set arrival none
  }
  set kind [expr {[dict exists $port_registers $cell] ? "PORT" : "INNER"}]
  puts "ARRIVAL $kind $arrival [expr {$clocks eq "" ? "-" : [join $clocks ,]}] $cell"
}

# Report the arrival at the clock pin of each macro and hardened block
foreach {cell pin} $macro_pins {
  puts "MACRO_PIN [get_property $pin arrival_max_rise] $cell"
}
foreach cell [get_cells *] {
  if {[dict exists $blocks [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        puts "BLOCK_PIN [get_property $pin arrival_max_rise] [get_full_name $cell]"
      }
    }
  }
}
TCL

fail() {
    echo "check_clock_skew: $1"
    echo "FAIL: port-register clock check"
    exit 1
}

[ -n "$inputs" ] || fail "CLOCK_INPUTS names no database"
faults=0
summary=$out/summary.txt
: > "$summary"
for entry in $inputs; do
    level=${entry%%=*}
    odb=${entry#*=}
    [ -f "$odb" ] || fail "no database $odb for $level"
    for corner in $corners; do
        log=$out/${level}_$corner.log
        echo "check_clock_skew: $level at $corner from $odb"
        CLOCK_ODB=$odb CLOCK_EDIT=$edit CLOCK_CORNER=$corner CLOCK_VIEWS=$views CLOCK_PERIOD_PS=$period_ps \
            openroad -exit -no_init -no_splash -threads "$threads" "$out/arrival.tcl" > "$log" 2>&1 || {
            tail -5 "$log"
            fail "openroad failed on $odb"
        }
        grep -E '^(Applying|edit:)' "$log" | sed 's/^/  /'
        if grep -q '^NO_VIEW' "$log"; then
            echo "check_clock_skew: $level: no timing view $(grep '^NO_VIEW' "$log" | cut -d' ' -f2)"
            faults=$((faults + 1))
            break
        fi
        if grep -q '^NO_TREE' "$log"; then
            echo "check_clock_skew: $level: no clock tree in $odb," \
                "$(grep '^NO_TREE' "$log" | cut -d' ' -f2) clock pins hang on the clk port's net"
            faults=$((faults + 1))
            break
        fi
        if ! grep -q '^ARRIVAL PORT ' "$log"; then
            echo "check_clock_skew: $level: no port registers found in $odb"
            faults=$((faults + 1))
            continue
        fi
        grep '^PARASITICS' "$log" | sed "s/^PARASITICS/  $level $corner: wires/"

        # Judge that a propagated clock reaches every port register, and
        # give the spread and insertion delay as figures
        awk -v level="$level" -v corner="$corner" -v target="$target_ps" -v summary="$summary" '
            $1 == "ARRIVAL" && $3 == "none" {
                if ($2 == "PORT") {
                    unclocked++
                    if (unclocked <= 10) printf "  %s %s: port register %s has no clock\n", level, corner, $5
                } else {
                    inner_unclocked++
                }
                next
            }
            $1 == "ARRIVAL" {
                value = $3 + 0
                all_n++; all_sum += value
                if (all_n == 1 || value < all_min) all_min = value
                if (all_n == 1 || value > all_max) all_max = value
                if ($2 == "PORT") {
                    n++; sum += value; port[n] = value; name[n] = $5
                    if (value <= 0) {
                        ideal++
                        if (ideal <= 10) printf "  %s %s: port register %s has a clock arrival of %s ps\n", level, corner, $5, $3
                    }
                }
            }
            $1 == "MACRO_PIN" {
                macros++; macro_sum += $2
                if (macros == 1 || $2 < macro_min) macro_min = $2
                if (macros == 1 || $2 > macro_max) macro_max = $2
            }
            $1 == "BLOCK_PIN" && $2 != "none" {
                blocks++; block_sum += $2
                if (blocks == 1 || $2 < block_min) block_min = $2
                if (blocks == 1 || $2 > block_max) block_max = $2
            }
            END {
                mean = n ? sum / n : 0
                for (i = 1; i <= n; i++) {
                    if (i == 1 || port[i] < low) { low = port[i]; first = name[i] }
                    if (i == 1 || port[i] > high) { high = port[i]; last = name[i] }
                    deviation = port[i] - mean; if (deviation < 0) deviation = -deviation
                    if (deviation > worst) worst = deviation
                }
                printf "  %s %s: %d port registers, arrival %.1f to %.1f ps, mean %.1f, spread %.1f, farthest from the mean %.1f (target %.1f, judged by sign-off)\n",
                    level, corner, n, low, high, mean, high - low, worst, target
                printf "  %s %s: earliest %s, latest %s\n", level, corner, first, last
                printf "  %s %s: insertion delay over all %d clocked registers %.1f to %.1f ps, mean %.1f\n",
                    level, corner, all_n, all_min, all_max, all_n ? all_sum / all_n : 0
                if (macros)
                    printf "  %s %s: clock pins of %d macros %.1f to %.1f ps, mean %.1f\n",
                        level, corner, macros, macro_min, macro_max, macro_sum / macros
                if (blocks)
                    printf "  %s %s: clock pins of %d blocks %.1f to %.1f ps, mean %.1f\n",
                        level, corner, blocks, block_min, block_max, block_sum / blocks
                if (inner_unclocked)
                    printf "  %s %s: %d registers off the port paths have no clock\n", level, corner, inner_unclocked
                printf "%s %s port_registers %d mean_ps %.1f spread_ps %.1f from_mean_ps %.1f insertion_mean_ps %.1f insertion_min_ps %.1f insertion_max_ps %.1f unclocked %d\n",
                    level, corner, n + unclocked, mean, high - low, worst, all_n ? all_sum / all_n : 0, all_min, all_max,
                    unclocked + 0 >> summary
                if (unclocked || ideal) exit 1
            }' "$log" || {
            echo "check_clock_skew: $level at $corner: a port register has no propagated clock"
            faults=$((faults + 1))
        }
    done
done
[ $faults -eq 0 ] || fail "$faults faults"
echo "PASS: port-register clock check, a built tree clocks every port register at every level and corner"
