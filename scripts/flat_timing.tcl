# Flat timing of the top and its slices

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set started [clock seconds]
file mkdir $out_dir
set result [open $out_dir/result.txt w]

# Record a result line for the driver
proc note {args} {
  global result
  puts $result [join $args " "]
  flush $result
}

proc progress {text} {
  global started
  puts "flat: [expr {[clock seconds] - $started}] s: $text"
  flush stdout
}

# Read the kit's cells and the SRAM at this corner
progress "$::env(SIGNOFF_MODE) $corner: reading Liberty"
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $file]
  }
  # The sequential cells come from the driver's run-time copy, whose clock
  # gates have lost one arc condition. With the kit's file, a gate whose SE
  # is held at 1 passes no rising edge and leaves every register behind it
  # untimed. No mode holds scan_en at 1 now (shift leaves it free), and with
  # SE free or at 0 the copy times the gates as the kit's file does.
  read_liberty $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Link both levels
progress "reading $::env(FLAT_SLICE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wabash_tmr

# Find cells without a timing model that connect to anything
set unmodelled 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      note unmodelled [get_full_name $instance]
      incr unmodelled
      break
    }
  }
  $pins finish
}
if {$unmodelled} {
  note stopped "$unmodelled connected instances have no timing model"
  exit 1
}

# Find the eight slices
set slices {}
foreach cell [get_cells -quiet -filter ref_name==tmr_slice *] {
  lappend slices [get_full_name $cell]
}
note slices [llength $slices]
set missing 0
for {set index 0} {$index < 8} {incr index} {
  if {"gen_slice\[$index\].slice" ni $slices} {
    note missing_slice "gen_slice\[$index\].slice"
    incr missing
  }
}
if {$missing || [llength $slices] != 8} {
  note stopped "the top netlist does not hold exactly gen_slice\[0\].slice to gen_slice\[7\].slice"
  exit 1
}

# Pick each slice's parasitics, with any replacement the driver names
set spef_of {}
foreach name $slices {
  dict set spef_of $name $::env(FLAT_SLICE_SPEF_FILE)
}
foreach pair [split [string trim $::env(FLAT_SPEF_OVERRIDE)]] {
  if {$pair eq ""} continue
  lassign [split $pair =] name file
  if {![dict exists $spef_of $name]} {
    note stopped "no slice $name to take $file"
    exit 1
  }
  dict set spef_of $name $file
  note replaced $name $file
}

# Read the top's parasitics first, then each slice's below its instance.
# A slice's port nets join the top's networks only in this order, and only
# while nothing has been timed yet: a reduced network is kept once made.
progress "reading $::env(FLAT_TOP_SPEF_FILE)"
read_spef $::env(FLAT_TOP_SPEF_FILE)
foreach name $slices {
  progress "reading [dict get $spef_of $name] as $name"
  read_spef -path $name [dict get $spef_of $name]
}

# Count loaded nets left without parasitics, by owner
progress "counting nets without parasitics"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing [open $out_dir/unannotated.txt w]
puts $listing $annotation
close $listing
set section ""
set found {}
set bare {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section bare
    dict set found $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend $section $name
  } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    note stopped "unparsed line of report_parasitic_annotation: $line"
    exit 1
  }
}
if {[dict size $found] != 2 || [dict get $found bare] != [llength $bare]
    || [dict get $found partial] != [llength $partial]} {
  note stopped "report_parasitic_annotation gave counts that its lists don't match"
  exit 1
}

# Drivers of no load have no net in a SPEF (spare cells, dummy clock loads)
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

proc owner {name} {
  global slices
  set first [lindex [split [string map {\\ {}} $name] /] 0]
  return [expr {$first in $slices ? $first : "top"}]
}

set without {}
set idle 0
foreach name $bare {
  if {![loaded $name]} {
    incr idle
    continue
  }
  dict incr without [owner $name]
}
foreach name $partial {
  dict incr without [owner $name]
}
note unloaded_drivers $idle
dict for {name count} $without {
  note unannotated $name $count
}
note unannotated_total [tcl::mathop::+ 0 {*}[dict values $without]]

# Measure the SDC's mean clock arrival at the top's own registers. Sign-off
# times the top with the slices as blocks and leaves their registers out;
# counted here, they would move every port budget by the slices' trees.
rename ::sta::all_registers ::sta::all_registers_sta
proc ::sta::all_registers {args} {
  set found [uplevel 1 [list ::sta::all_registers_sta {*}$args]]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set own [lmap pin $found {
    if {[::owner [get_full_name $pin]] ne "top"} continue
    set pin
  }]
  set ::reference_registers "[llength $own] of [llength $found]"
  return $own
}

# Read the top's constraints as sign-off does, from the project's root
progress "reading the constraints for mode $::env(SIGNOFF_MODE)"
set ::reference_registers none
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  source $file
}
rename ::sta::all_registers {}
rename ::sta::all_registers_sta ::sta::all_registers
foreach key [array names ::clock_arrival::chosen] {
  note reference $key
}
note reference_registers $::reference_registers

# Drop setup from scan_in to the first flop of each chain in func mode.
# The mode holds scan_en at 0, so those flops load D and ignore SI. The
# kit's SDFH cells give SI two setup arcs conditioned on SE and a third with
# no condition, and case analysis disables only the first two, so the check
# stays although the path is false. The session proves the exception before
# it sets it: every endpoint that a scan input reaches must be the SI pin of
# a flop whose SE is held at 0 here and whose Liberty next state is the same
# for both values of SI while SE is 0. Hold on these paths stays timed.
source scripts/flat_scan_proof.tcl

if {$::env(SIGNOFF_MODE) eq "func"} {
  progress "proving the scan inputs false for setup"

  # Read each sequential cell's next state from the copies read above
  set next_states {}
  foreach vt {L R SL} {
    set library [open $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    set cell ""
    while {[gets $library line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {[regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> expression]} {
        dict set next_states $cell $expression
      }
    }
    close $library
  }

  # Check every endpoint of the scan inputs, through disabled arcs too
  set scan_ends [get_fanout -from [get_ports {scan_in[*]}] -flat -endpoints_only -trace_arcs all]
  set refused {}
  foreach pin $scan_ends {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [$pin port_name] ne "SI"} {
      lappend refused "$name (not an SI pin)"
      continue
    }
    set instance [$pin instance]
    set cell [[$instance liberty_cell] name]
    if {![dict exists $next_states $cell] || ![ignores_scan_in [dict get $next_states $cell]]} {
      lappend refused "$name ($cell loads SI while SE is 0)"
      continue
    }
    set enable [sta::find_pin [get_full_name $instance]/SE]
    set value [expr {$enable eq "NULL" ? "none" : [sta::pin_sim_logic_value $enable]}]
    if {$value ne "0"} {
      lappend refused "$name (SE is $value)"
    }
  }
  set listing [open $out_dir/scan_inputs.txt w]
  puts $listing [join [lmap pin $scan_ends { get_full_name $pin }] \n]
  puts $listing [join [lmap reason $refused { string cat "refused: " $reason }] \n]
  close $listing
  if {![llength $scan_ends]} {
    note stopped "the scan inputs reach no endpoint"
    exit 1
  }
  if {[llength $refused]} {
    note stopped "[llength $refused] endpoints of the scan inputs are not SI pins held by SE = 0, first [lindex $refused 0]"
    exit 1
  }
  set_false_path -setup -from [get_ports {scan_in[*]}] -to $scan_ends
  note scan_setup_off [llength $scan_ends] [llength [get_ports {scan_in[*]}]]
}

# Propagate clocks, and time recovery, removal and clock gating too
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SRAM ships only a typical view, so its delays take 10% each way, as
# in the slice's own constraints, which the top's don't reach.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Check that every endpoint is clocked and constrained
progress "checking the constraints"
check_setup -verbose > $out_dir/check_setup.txt
set checks [open $out_dir/check_setup.txt]
foreach line [split [read $checks] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    note check_setup $count $what
  } elseif {[regexp {^Warning} $line]} {
    note check_setup 1 [string range $line 9 end]
  }
}
close $checks

# Time setup and hold
progress "timing"
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  note ${check}_wns [format %.1f $worst]
  note ${check}_tns [format %.1f $total]
  note ${check}_failing $failing

  # Keep the worst paths
  set listing [open $out_dir/${check}_endpoints.txt w]
  foreach path [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
    puts $listing [format "%9.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $listing
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$check.rpt
  progress [format "%s: worst %.1f ps, total %.1f ps, %d failing endpoints" $check $worst $total $failing]
}

# Find the worst slack at the endpoints of each level
progress "sorting endpoints by level"
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set by_level {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects $gates -filter "direction == input"] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] \
  [lmap port [all_outputs] { sta::find_pin [get_full_name $port] }]] {
  dict lappend by_level [owner [get_full_name $pin]] $pin
}
foreach {side check} {max setup min hold} {
  file delete $out_dir/${check}_by_level.rpt
  dict for {level pins} $by_level {
    set slacks [lmap path [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1] {
      get_property $path slack
    }]
    if {[llength $slacks]} {
      note ${check}_worst_in $level [format %.1f [tcl::mathfunc::min {*}$slacks]]
    }

    # Keep each level's worst path
    set listing [open $out_dir/${check}_by_level.rpt a]
    puts $listing "==== $level"
    close $listing
    report_checks -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_dir/${check}_by_level.rpt
  }
}

note seconds [expr {[clock seconds] - $started}]
note end
close $result
progress "done"
