# The paths from scan_en in shift mode at one corner, from sign-off's
# netlists and parasitics: how many timing endpoints scan_en reaches and the
# least slack among them, setup at SS or hold at FF. SCAN_LEVEL:
#   slice: the slice alone, with its own constraints
#   top:   the top, with the slice as a block from SCAN_VIEW_LIB
#   flat:  both netlists with their parasitics, as flat timing reads them
# Writes SCAN_OUT: one 'paths' line, the worst paths' endpoints, then 'end'.
set level $::env(SCAN_LEVEL)
set corner $::env(SCAN_CORNER)
set check [dict get {SS setup FF hold} $corner]
set out [open $::env(SCAN_OUT) w]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {L R SL} {
  foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $file]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

if {$level eq "slice"} {
  read_verilog $::env(SLICE_NETLIST)
  link_design tmr_slice
  read_spef $::env(SLICE_SPEF)
  set ::clock_tree_built 1
  foreach file {constraints/tmr_slice.sdc constraints/tmr_slice_scan.sdc} {
    source $file
  }
} else {
  if {$level eq "top"} {
    read_liberty $::env(SCAN_VIEW_LIB)
  } else {
    read_verilog $::env(SLICE_NETLIST)
  }
  read_verilog $::env(TOP_NETLIST)
  link_design wabash_tmr
  set slices {}
  foreach cell [get_cells -filter ref_name==tmr_slice *] {
    lappend slices [get_full_name $cell]
  }
  if {[llength $slices] != 8} {
    puts "FAIL: [llength $slices] slices in $::env(TOP_NETLIST)"
    exit 1
  }
  read_spef $::env(TOP_SPEF)
  if {$level eq "flat"} {
    foreach name $slices {
      read_spef -path $name $::env(SLICE_SPEF)
    }
    # The port budgets count from the top's own registers, as sign-off
    # times the top with the slices as blocks
    rename ::sta::all_registers ::sta::all_registers_sta
    proc ::sta::all_registers {args} {
      set found [uplevel 1 [list ::sta::all_registers_sta {*}$args]]
      if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
        return $found
      }
      return [lmap pin $found {
        set first [lindex [split [string map {\\ {}} [get_full_name $pin]] /] 0]
        if {$first in $::slices} continue
        set pin
      }]
    }
  }
  set ::clock_tree_built 1
  foreach file {constraints/wabash_tmr.sdc constraints/wabash_tmr_scan.sdc} {
    source $file
  }
  if {$level eq "flat"} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_sta ::sta::all_registers
  }
}
set_propagated_clock [all_clocks]

# Every endpoint that scan_en reaches, with the worst path to each
set delay [dict get {setup max hold min} $check]
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts $out "paths $level $corner $check 0"
  puts "FAIL: scan_en reaches no timing endpoint in $::env(SIGNOFF_MODE) mode at $corner"
  close $out
  exit 1
}
set worst [lindex $paths 0]
set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
puts $out [format "paths %s %s %s %d worst %.1f failing %d" $level $corner $check \
  [llength $paths] [get_property $worst slack] $failing]
foreach path [lrange $paths 0 4] {
  puts $out [format "endpoint %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts $out end
close $out
