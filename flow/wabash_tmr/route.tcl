# Wabash-TMR top routing

source flow/wabash_tmr/setup.tcl
read_db $top_dir/cts.odb
define_corners ss ff
read_corner_libs ss SS
read_corner_libs ff FF
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
prepare_timing
set_wire_rc -clock -layer M5

# Reserve routing resources by layer
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $top_dir/reports/groute_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage_timing groute_before_repair
unset_case_analysis [get_ports scan_en]

# Repair electrical limits on the routed wires, then legalize and route again
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/reports/groute_congestion_repair_design.rpt
estimate_parasitics -global_routing

# Repair setup in functional mode, then hold with the scan enable free, as
# after the tree. Hold gets 25 ps of margin here: a trial routed with 10
# missed hold at FF by up to 20 ps at 399 endpoints once extracted, between
# station 3 and the merge.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/reports/groute_congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing groute
set_case_analysis 0 [get_ports scan_en]
report_stage_timing groute_func
unset_case_analysis [get_ports scan_en]
report_clock_balance groute
report_check_types -max_slew -max_capacitance -violators
write_stage groute

# Route in detail on the guides, signals on M2 to M7 as set for global
# routing, on the detailed route's own thread count: its result does not
# depend on the count (runs/release-06-thread-count.rst)
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $top_dir/reports/route_drc.rpt -verbose 1
set_thread_count $::env(TOP_THREADS)

# Write the database before extraction, which drops the router's patches
write_stage route

# Stop on a net that shares its name with an instance. The SPEF reader
# matches such a name to the instance, so the net's wires went untimed and
# the flow read 102 ps less clock delay on one register than sign-off.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "top-route: net [$net getName] shares its name with an instance"
  }
}

# Time the routed top on extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $top_dir/route.spef
}
report_stage_timing route
set_case_analysis 0 [get_ports scan_en]
report_stage_timing route_func
unset_case_analysis [get_ports scan_en]
report_clock_balance route
report_check_types -max_slew -max_capacitance -violators
puts [format "top-route: stage took %d s" [expr {[clock seconds] - $stage_start}]]
