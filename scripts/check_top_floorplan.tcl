# Top-level floorplan check

set spec_channel_max 10.0
set spec_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set spec_supply_layers {M8 M9}
set south_ports {evt0_* evt1_* ts_value* clk rst_n scan_*}
set north_ports {exp0_* exp1_*}

set odb_file $::env(TOP_ODB)
set flow_dir [expr {[info exists ::env(TOP_FLOW_DIR)] ? $::env(TOP_FLOW_DIR) : "flow/wabash_tmr"}]
if {![file exists $odb_file]} {
  puts "FAIL: no top database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Apply a bad edit, to show that it is caught
if {[info exists ::env(TOP_EDIT)] && $::env(TOP_EDIT) ne ""} {
  puts "Applying $::env(TOP_EDIT)"
  source $::env(TOP_EDIT)
}

# Report the outline and the utilization
puts "Checking the outline"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "  die %.2f x %.2f um (height over width %.2f), core utilization %.1f%% (cells %.0f um2, slices %.0f um2)" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dy]) / [$die dx]}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# Find the slices and split them into the columns either side of the spine
puts "Checking the slices"
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmr_slice"} {
    if {![$inst isPlaced]} {
      fail "[name_of $inst] is not placed"
    }
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  fail "[llength $slices] slices, not 8"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    lappend west $inst
  } elseif {[$box xMin] >= $middle} {
    lappend east $inst
  } else {
    fail "[name_of $inst] straddles the middle of the die"
  }
}
proc by_height {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
set west [lsort -command by_height $west]
set east [lsort -command by_height $east]
if {[llength $west] != 4 || [llength $east] != 4} {
  fail "[llength $west] slices west of the middle and [llength $east] east, not 4 and 4"
}

# Check the orientations, so that every slice's pins face the spine
foreach column {west east} orient {R0 MY} {
  foreach inst [set $column] {
    if {[$inst getOrient] ne $orient} {
      fail "[name_of $inst] in the $column column is [$inst getOrient], not $orient"
    }
  }
}

# Check the plain channels between the slices of each column, and that
# the two slices of each pair stand level
foreach column {west east} {
  set previous ""
  foreach inst [set $column] {
    if {$previous ne ""} {
      set gap [um [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]]
      puts [format "  %s channel between %s and %s: %.2f um" $column [name_of $previous] [name_of $inst] $gap]
      if {$gap > $spec_channel_max} {
        fail [format "the channel between %s and %s is %.2f um, more than %.1f" \
          [name_of $previous] [name_of $inst] $gap $spec_channel_max]
      } elseif {$gap < 0} {
        fail "[name_of $previous] and [name_of $inst] overlap"
      }
    }
    set previous $inst
  }
}
foreach left $west right $east {
  if {$left ne "" && $right ne "" && [[$left getBBox] yMin] != [[$right getBBox] yMin]} {
    fail [format "%s and %s of one pair stand %.2f um apart in height" [name_of $left] [name_of $right] \
      [um [expr {abs([[$right getBBox] yMin] - [[$left getBBox] yMin])}]]]
  }
}
if {[llength $west] && [llength $east]} {
  set spine_west [tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]]
  set spine_east [tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]]
  puts [format "  spine %.2f um wide" [um [expr {$spine_east - $spine_west}]]]
}

# Check the edge and layer of every signal port
puts "Checking the ports"
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set edge south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set edge north
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set wrong ""
      if {$layer ni $spec_signal_layers} {
        set wrong "on $layer"
      } elseif {$edge eq "south" && [$box yMin] != [$die yMin]} {
        set wrong "off the south edge"
      } elseif {$edge eq "north" && [$box yMax] != [$die yMax]} {
        set wrong "off the north edge"
      } elseif {$edge eq ""} {
        set wrong "of no known group"
      }
      if {$wrong ne ""} {
        if {$misplaced < 10} {
          fail [format "port %s at (%.2f, %.2f) is %s" $name [um [$box xMin]] [um [$box yMin]] $wrong]
        }
        incr misplaced
      }
    }
  }
}
puts "  $misplaced of [llength [$block getBTerms]] ports misplaced"

# Check that the supply grid reaches M8 and M9
puts "Checking the supply layers"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  puts "  $name straps by layer: $layers"
  foreach layer $spec_supply_layers {
    if {![dict exists $layers $layer]} {
      fail "$name has no straps on $layer"
    }
  }
}

# Check the signal routing layers that the flow gives the router
puts "Checking the routing layers of the flow"
set settings 0
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {line range} [regexp -all -inline -line {^\s*set_routing_layers.*-signal\s+(\S+)} $text] {
    incr settings
    if {![regexp {^(M\d)-(M\d)$} $range -> bottom top]} {
      fail "[file tail $script] sets the signal layers to $range, which this check cannot read"
    } elseif {$bottom ni $spec_signal_layers || $top ni $spec_signal_layers} {
      fail "[file tail $script] routes signals on $range, outside M1-M7"
    } else {
      puts "  [file tail $script]: signals on $range"
    }
  }
}
if {$settings == 0} {
  fail "no script in $flow_dir sets the signal routing layers (set_routing_layers -signal)"
}

if {$failures} {
  puts "FAIL: top floorplan check, $failures faults"
  exit 1
}
puts "PASS: top floorplan check"
