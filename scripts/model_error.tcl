# How far the top's timing through a slice timing model is from flat timing,
# at the slices' input pins, in func mode at one corner. MODEL_KIND:
#   views: the top's netlist with the slice as a block from MODEL_LIB; the
#          setup and hold slack at each slice input pin, with its slew
#   slews: the same as views; the largest slew that the top drives into the
#          slices' clock pins, scan pins and other input pins
#   flat:  both netlists with their parasitics, as flat timing reads them;
#          the slack of the worst path through each pin that PIN_LIST names,
#          the least slack at its leaf loads inside the slice (or, with
#          MODEL_THROUGH set, of the worst path through it)
# The scan inputs are left out: func mode holds scan_en at 0, and flat timing
# drops their setup checks only after a proof (scripts/flat_timing.tcl).
set kind $::env(MODEL_KIND)
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {L R SL} {
  foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $file]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {$kind in {views slews}} {
  read_liberty $::env(MODEL_LIB)
} else {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design wabash_tmr
set slices {}
foreach cell [get_cells -filter ref_name==tmr_slice *] {
  lappend slices [get_full_name $cell]
}
read_spef $::env(TOP_SPEF)
if {$kind eq "flat"} {
  foreach name $slices {
    read_spef -path $name $::env(SLICE_SPEF)
  }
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
if {$kind eq "flat"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_sta ::sta::all_registers
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set handle [open $out w]
if {$kind eq "slews"} {
  # The worst slew, rising or falling, at each kind of slice input pin
  set worst {}
  foreach name $slices {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {VDD VSS}} continue
      set group data
      if {$port eq "clk"} {
        set group clock
      } elseif {$port eq "scan_en" || [string match scan_in* $port]} {
        set group scan
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "model_error: no slew at [get_full_name $pin]"
      }
      dict incr counts $group
      if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew [get_full_name $pin]]
      }
    }
  }
  foreach group {clock data scan} {
    if {![dict exists $worst $group]} {
      error "model_error: no slice $group pins"
    }
    lassign [dict get $worst $group] slew pin
    puts $handle [format "slew %s %s %.2f %d" $group $pin $slew [dict get $counts $group]]
  }
} elseif {$kind eq "views"} {
  # Every slice input pin but the clock's, slack at the pin and its slew
  set pins {}
  foreach name $slices {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk VDD VSS scan_en} || [string match scan_in* $port]} continue
      lappend pins $pin
    }
  }
  foreach {side check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slew [get_property $pin slew_max]
      puts $handle [format "%s %s %.2f %.1f" $check [get_full_name $pin] [get_property $path slack] $slew]
    }
  }
  puts $handle "wns_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
  puts $handle "wns_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
} else {
  set list [open $::env(PIN_LIST)]
  foreach line [split [read $list] \n] {
    if {[llength $line] != 2} continue
    lassign $line check name
    set side [expr {$check eq "setup" ? "max" : "min"}]
    if {[info exists ::env(MODEL_THROUGH)]} {
      set paths [find_timing_paths -path_delay $side -through [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $handle [format "%s %s none" $check $name]
        continue
      }
      set path [lindex $paths 0]
      puts $handle [format "%s %s %.2f %s" $check $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    } else {
      # The worst slack of any path through the slice's pin, which is a
      # hierarchical pin here: the least slack at the leaf loads of its net
      # inside the slice
      set pin [get_pins $name]
      set prefix "[get_full_name [get_cells -of_objects $pin]]/"
      set slack ""
      set loads 0
      set net [[$pin term] net]
      set leaves {}
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {[$leaf is_load] && [$leaf is_leaf] && [string first $prefix [get_full_name $leaf]] == 0} {
          lappend leaves $leaf
        }
      }
      $iterator finish
      foreach leaf $leaves {
        incr loads
        set value [get_property $leaf slack_$side]
        if {$value eq "" || abs($value) > 1e20} continue
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack eq ""} {
        puts $handle [format "%s %s none" $check $name]
        continue
      }
      puts $handle [format "%s %s %.2f %d" $check $name $slack $loads]
    }
  }
  close $list
}
puts $handle end
close $handle
puts "model_error: wrote $out"
