# Slice routing

source [file dirname [info script]]/setup.tcl
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints
prepare_timing
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_bottom-$routing_top -clock M4-$routing_top

# Reserve routing resources by layer. The congestion map's hot spot is
# vertical, at the mouths of the bank channels and in the band just above
# the banks, while M6 carries little besides the supply straps. The lower
# layers keep more room for pin access, and M4 to M6 give the band more
# tracks in both directions.
foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.15 M5 0.15 M6 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage_timing 9_groute_before_repair
unset_case_analysis [get_ports scan_en]

# Repair electrical limits on the routed wires, then legalize and route again.
# Slew and capacitance keep a 10% margin: the global routes read the scan
# enable's wires short, and 14 of its flops reached 332 ps at FF once routed
# in detail, against the kit's 320 ps.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_repair_design.rpt
estimate_parasitics -global_routing

# Repair setup in functional mode, then hold with the scan enable free, as
# after the tree. Hold gets 20 ps of margin here: with 10, routing left 3.2
# ps at FF (slice run 08), and flat timing reads hold inside a slice a few
# ps worse than the slice alone.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_repair_timing.rpt

# Repair setup once more on the wires that the last round rerouted
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 9_groute
set_case_analysis 0 [get_ports scan_en]
report_stage_timing 9_groute_func
unset_case_analysis [get_ports scan_en]

# Write the globally routed database
write_db $build_dir/9_groute.odb.new
file rename -force $build_dir/9_groute.odb.new $build_dir/9_groute.odb
puts [format "Global route took %d s" [expr {[clock seconds] - $stage_start}]]

# Route in detail on the guides, within the slice's layers, on the detailed
# route's own thread count: its result does not depend on the count
# (runs/release-06-thread-count.rst), and it is most of the slice's build
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/10_route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Write the database before extraction, which drops the router's patches
write_db $build_dir/10_route.odb.new
file rename -force $build_dir/10_route.odb.new $build_dir/10_route.odb

# Time the routed slice on extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_route.spef
}
report_stage_timing 10_route
set_case_analysis 0 [get_ports scan_en]
report_stage_timing 10_route_func
unset_case_analysis [get_ports scan_en]
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/images/10_route.png
puts [format "Stage 10_route took %d s" [expr {[clock seconds] - $stage_start}]]
