# Slice ECO on the routed database

source [file dirname [info script]]/setup.tcl
read_db $build_dir/10_route.odb
set ::clock_tree_built 1
read_constraints
prepare_timing
set block [ord::get_db_block]

# Rename each net that shares its name with an instance, such as the spare
# gates' tie nets, which the SPEF reader would take for the instance
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Extract the routed wires and read them into both corners
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routed $build_dir/10_eco_before.spef
report_stage_timing 10_eco_before
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/10_eco_before_electrical.txt

# Note each net's pins and where their cells stand, to find the nets that
# the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
  }
  return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# Lock every placed cell, so that legalization moves only new and resized
# cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and capacitance on the extracted wires. The routing stage
# repaired them on global-route estimates, and the detailed routes of the
# sweep's wide compare nets came out longer.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Repair hold with a margin for the top, where flat timing reads hold inside
# the slice a few ps worse than alone
repair_timing -hold -hold_margin 6

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, then route the
# changed nets globally and everything in detail again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO touched $touched nets"
global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1

# Write the database before extraction, then time the result
write_db $build_dir/10_eco.odb.new
file rename -force $build_dir/10_eco.odb.new $build_dir/10_eco.odb
extract_routed $build_dir/10_eco.spef
report_stage_timing 10_eco
set_case_analysis 0 [get_ports scan_en]
report_stage_timing 10_eco_func
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/10_eco_electrical.txt
puts [format "Stage 10_eco took %d s" [expr {[clock seconds] - $stage_start}]]
