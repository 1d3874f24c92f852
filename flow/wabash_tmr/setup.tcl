# Wabash-TMR top: kit and slice views

set stage_start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top_dir build/wabash_tmr
if {[info exists ::env(TOP_THREADS)]} {
  set_thread_count $::env(TOP_THREADS)
}

# Slice views: the routed slice's unless the flow names others, such as the
# placed slice's views that CI builds
if {[info exists ::env(TOP_VIEWS)]} {
  set view_dir $::env(TOP_VIEWS)
} else {
  set view_dir build/tmr_slice/views
}
foreach file {tmr_slice.lef tmr_slice_SS.lib tmr_slice_FF.lib} {
  if {![file exists $view_dir/$file]} {
    error "setup: slice view $view_dir/$file is missing"
  }
}

# Read the kit's cells and the slice's view at one corner
proc read_corner_libs {corner tag} {
  global lib_dir view_dir
  foreach vt {L R SL} {
    foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $file]
    }
  }
  read_liberty -corner $corner $view_dir/tmr_slice_$tag.lib
}

# Read the technology, the cells and the slice's abstract, then link the
# synthesized netlist
proc read_netlist {} {
  global platform view_dir top_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $view_dir/tmr_slice.lef
  read_verilog $top_dir/synth.v
  link_design wabash_tmr
  check_slice_scan_bits
}

# Check that the slices' scan pins in the view meet the top's lowest scan
# ports bit for bit. Synthesis cuts a wider RTL port to the view's width
# without a word, so a view older than the RTL shows here.
proc check_slice_scan_bits {} {
  set block [ord::get_db_block]
  set slice_bits {}
  set slice_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tmr_slice"} continue
    foreach iterm [$inst getITerms] {
      if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
      incr slice_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach term [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
          lappend slice_bits $bit
        }
      }
    }
  }
  set expected {}
  for {set bit 0} {$bit < $slice_pins} {incr bit} {
    lappend expected $bit
  }
  if {[lsort -integer $slice_bits] ne $expected} {
    error "top: the slice view has [expr {$slice_pins / 8}] scan chains, but the top wires its slices to scan_in bits [lsort -integer $slice_bits]"
  }
}

# Read the committed constraints. Without SIGNOFF_MODE they take the
# flow's settings: func mode with scan_en free.
proc read_constraints {} {
  read_sdc constraints/wabash_tmr.sdc
  read_sdc constraints/wabash_tmr_scan.sdc
}

# Set the wire parasitics, the routing layers and the cells that repair may
# not choose. Signals route on M2 to M7, and M8 and M9 carry the supply grid.
proc prepare_timing {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}]
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Report setup and hold slack at both corners, to the log and to the
# stage's timing report
proc report_stage_timing {stage} {
  global top_dir
  file mkdir $top_dir/reports
  set out [open $top_dir/reports/${stage}_timing.txt w]
  foreach corner {ss ff} {
    set line [format "%s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    puts $out $line
  }
  close $out
  report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $top_dir/reports/${stage}_setup_ss.txt
  report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $top_dir/reports/${stage}_hold_ff.txt
}

# Give the worst path's slack and endpoint. Each search frees the paths of
# the one before, so they are read at once.
proc worst_path {corner delay args} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Report how the slices are clocked against the top's registers: the mean
# arrival at the top's registers, the arrival at the slices' clk pins, the
# worst setup and hold slack into and out of the slices at each corner, and
# the slowest clock pin
proc report_clock_balance {stage} {
  global top_dir
  set out [open $top_dir/reports/${stage}_clocks.txt w]
  set slice_cells [get_cells -hierarchical -filter "ref_name == tmr_slice"]
  set slice_inputs {}
  foreach pin [get_pins -of_objects $slice_cells -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend slice_inputs $pin
    }
  }
  set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%s %s top register mean arrival %.1f ps" $stage $corner [mean_clock_arrival clk $corner]]
  }
  foreach pin [get_pins -of_objects $slice_cells -filter "name == clk"] {
    lappend lines [format "%s slice clock pin %s arrival latest %.1f earliest %.1f ps" $stage [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach corner {ss ff} {
    foreach delay {max min} {
      set into [worst_path $corner $delay -to $slice_inputs]
      set from [worst_path $corner $delay -through $slice_outputs]
      lappend lines [format "%s %s %s slack into slices %s, out of slices %s" $stage $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $into $from]
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "%s slowest register clock pin %s, %.1f ps" $stage $worst_pin $worst_slew]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Remove a net that nothing reads any more, with the cells that drove it
proc remove_unread {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set sources {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sources [$input getNet]
      }
    }
    puts "top: removed [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    foreach source $sources {
      remove_unread $source
    }
  }
}

# Write a stage's database, through a temporary file so that a failed write
# leaves no database behind
proc write_stage {name} {
  global top_dir stage_start
  write_db $top_dir/$name.odb.new
  file rename -force $top_dir/$name.odb.new $top_dir/$name.odb
  puts [format "top-%s: wrote %s/%s.odb after %d s" $name $top_dir $name [expr {[clock seconds] - $stage_start}]]
}

# Units of the top by instance name, for sizing and placement regions. The
# first group whose pattern matches takes the cell; brackets in names are
# matched by "?".
set unit_patterns {
  middle   {ts_broadcast/ts_middle?* ts_broadcast/middle_gate/*}
  south    {ingress0/* ingress1/* config_registers/* steer/* ts_broadcast/*}
  station0 {gen_pair?0?.station/*}
  station1 {gen_pair?1?.station/*}
  station2 {gen_pair?2?.station/*}
  station3 {gen_pair?3?.station/*}
  north    {merge/* egress0/* egress1/*}
}

# Name the group of an instance; cells of no unit go with the spine
proc unit_group {name} {
  global unit_patterns
  set name [string map {\\ {}} $name]
  dict for {group patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return spine
}

# Name the stretch of the spine that holds a unit: the port logic shares
# the south end with S0 and the north end with S3. The few cells of the top
# module itself are counted with the ingress at the south end when the
# floorplan is sized, and placement leaves them free.
proc unit_region {group} {
  return [dict get {south pair0 station0 pair0 station1 pair1 middle middle
    station2 pair2 station3 pair3 north pair3 spine pair0} $group]
}
