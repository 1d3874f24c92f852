# Wabash-TMR top timing repair

source flow/wabash_tmr/setup.tcl
read_db $top_dir/place.odb
define_corners ss ff
read_corner_libs ss SS
read_corner_libs ff FF
read_constraints
prepare_timing
set block [ord::get_db_block]
set report_dir $top_dir/reports
file mkdir $report_dir

# Report setup and hold slack at each corner
proc report_slack {label} {
  foreach corner {ss ff} {
    puts [format "top-repair: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

estimate_parasitics -placement
report_slack placed

# Repair slew, capacitance and long wires, then setup, then hold with a
# margin for the clock tree still to come. Wires along the spine run to
# about 720 um, so they are cut every 100 um.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
estimate_parasitics -placement
report_slack "after repair_design"
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_slack "after setup repair"
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_slack repaired

# Keep the worst paths and the cell mix
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/repair_${corner}_setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $report_dir/repair_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_electrical.rpt
report_design_area
set mix {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr mix $vt
  }
}
puts "top-repair: cells by threshold voltage $mix"

write_stage repair
