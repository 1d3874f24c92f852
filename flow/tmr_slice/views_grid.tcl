# Slice timing models over a grid of input slews, for one corner
#
# write_timing_model writes each setup and hold constraint as a scalar at the
# input slews set when it runs, and each clock-to-output arc over the load
# alone. This session writes one model for each pair of a clock slew (at clk)
# and a data slew (at every other input), from the routed slice and the
# parasitics and clock-only constraints that views.tcl wrote, for
# merge_views.py to join into tables over the slews. One corner a session:
# with several loaded, every model gets the slow corner's delays.

set corner $::env(VIEW_CORNER)
set build_dir $::env(SLICE_BUILD)
set grid_dir $::env(GRID_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)
file mkdir $grid_dir

foreach vt {L R SL} {
  set flavour ${vt}VT_${corner}_nldm
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $build_dir/11_final.odb
read_sdc $build_dir/views/tmr_slice_views.sdc
read_spef $build_dir/views/tmr_slice.spef
set_clock_latency -source 0 [all_clocks]


set data_ports {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend data_ports $port
  }
}
foreach clk_slew $::env(GRID_CLK_SLEWS) {
  foreach data_slew $::env(GRID_DATA_SLEWS) {
    set_input_transition $clk_slew [get_ports clk]
    set_input_transition $data_slew $data_ports
    set out $grid_dir/tmr_slice_${corner}_c${clk_slew}_d${data_slew}.lib
    write_timing_model -library_name tmr_slice_$corner -cell_name tmr_slice $out
    puts "views-grid: wrote $out"
  }
}

# write_timing_model ignores derates (its models came out the same with the
# top's derates set), so the constraints are measured again with them: the
# top's derates on cells and nets ("Derate cells and nets" in
# constraints/wabash_tmr.sdc) and the SRAM's, as flat timing sets them. With
# each data input arriving at 0 ps and the clock's edge at its pin at 0 ps,
# the setup constraint is the period less the input's setup slack and the
# hold constraint the negative of its hold slack, for a rising and a falling
# input alike.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk $data_ports
foreach clk_slew $::env(GRID_CLK_SLEWS) {
  foreach data_slew $::env(GRID_DATA_SLEWS) {
    set_input_transition $clk_slew [get_ports clk]
    set_input_transition $data_slew $data_ports
    set out $grid_dir/tmr_slice_${corner}_c${clk_slew}_d${data_slew}.tsv
    set handle [open $out w]
    foreach port $data_ports {
      set values {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        if {$slack eq "" || abs($slack) > 1e20} {
          lappend values none
        } elseif {[string match slack_max* $property]} {
          lappend values [format %.5f [expr {$period - $slack}]]
        } else {
          lappend values [format %.5f [expr {-$slack}]]
        }
      }
      puts $handle "[get_name $port]\t[join $values \t]"
    }
    puts $handle end
    close $handle
    puts "views-grid: wrote $out"
  }
}
