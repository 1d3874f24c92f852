# Wabash-TMR top threshold-voltage ECO

source flow/wabash_tmr/setup.tcl
read_db $top_dir/route.odb
define_corners ss ff
read_corner_libs ss SS
read_corner_libs ff FF
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
prepare_timing
foreach corner {ss ff} {
  read_spef -corner $corner $top_dir/route.spef
}
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco_before

# Each change swaps a cell for its twin of another threshold voltage. The
# twins share their layout but for the implant, so the routed wires stay
# as they are and the extracted parasitics still hold.
set vt_order {R L SL}

# Give the twin of a cell one step faster or slower, or nothing
proc vt_twin {inst step} {
  global vt_order
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}[lindex $vt_order $index]]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

# Swap a cell and log it
proc swap_vt {inst step why} {
  set twin [vt_twin $inst $step]
  if {$twin eq ""} {
    return 0
  }
  set from [get_property $inst ref_name]
  replace_cell $inst $twin
  puts [format "top-eco: %s %s -> %s (%s)" [get_full_name $inst] $from [get_name $twin] $why]
  return 1
}

# Collect the data cells of the failing paths that a swap may change.
# Any later timing query frees the paths found, so their pins are read
# first and judged after. (1: scene, 2: min or max, 3: slack bound, 4: the
# other check's pin property, 5: the margin that check must keep)
proc path_cells {scene delay bound guard margin} {
  set found {}
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $bound]
  foreach path $paths {
    set slack [format %.1f [get_property $path slack]]
    foreach point [get_property $path points] {
      lappend found [get_full_name [get_property $point pin]] $slack
    }
  }
  set cells {}
  foreach {name slack} $found {
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [get_property $inst ref_name]]} {
      continue
    }
    set other [get_property $pin $guard]
    if {$other ne "" && $other < $margin} {
      continue
    }
    set cell [get_full_name $inst]
    if {![dict exists $cells $cell]} {
      dict set cells $cell $slack
    }
  }
  return $cells
}

# Setup: speed up the data cells of each failing path at SS, while each
# cell's hold keeps a margin
for {set round 0} {$round < 20} {incr round} {
  set swapped 0
  dict for {name slack} [path_cells ss max 2.0 slack_min 5.0] {
    incr swapped [swap_vt [get_cells $name] 1 "setup $slack ps"]
  }
  if {!$swapped} {
    break
  }
}

# Slew: speed up each driver over its limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    swap_vt [get_cells -of_objects $driver] 1 "slew at [get_full_name $pin]"
  }
}

# Hold: slow down the data cells of each failing path at FF, while each
# cell's setup keeps a margin
for {set round 0} {$round < 20} {incr round} {
  set swapped 0
  dict for {name slack} [path_cells ff min 0.0 slack_max 50.0] {
    incr swapped [swap_vt [get_cells $name] -1 "hold $slack ps"]
  }
  if {!$swapped} {
    break
  }
}

report_stage_timing eco
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_en]
write_stage eco
