# Wabash-TMR top placement

source flow/wabash_tmr/setup.tcl
read_db $top_dir/pdn.odb
define_corners ss
read_corner_libs ss SS
read_constraints
prepare_timing
set db [ord::get_db]
set block [ord::get_db_block]

# Buffer the ports, so that each port sees one cell next to its pin
buffer_ports -inputs -outputs

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Find the slices of each pair and the spine between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmr_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $slices]
set die [$block getDieArea]
set west_edges {}
set east_edges {}
foreach inst $slices {
  if {[$inst getOrient] eq "R0"} {
    lappend west_edges [[$inst getBBox] xMax]
  } else {
    lappend east_edges [[$inst getBBox] xMin]
  }
}
set spine_west [tcl::mathfunc::max {*}$west_edges]
set spine_east [tcl::mathfunc::min {*}$east_edges]

# Bound each unit to its stretch of the spine by the data flow: ingress,
# configuration, steering and timestamp capture with S0 beside pair 0 and
# down to the south edge, each station beside its pair, the timestamp's
# middle stage between pairs 1 and 2, merge and egress with S3 beside pair 3
# and up to the north edge. Port buffers go to their port's end of the spine.
# The top module's own cells, which mostly mask the slices' outputs during
# reset, stay free: bound to the south end, they sent slice 6's exp_valid
# down the spine and back up to station 3.
set regions {}
for {set pair 0} {$pair < 4} {incr pair} {
  set box [[lindex $slices [expr {2 * $pair}]] getBBox]
  set bottom [expr {$pair == 0 ? [$die yMin] : [$box yMin]}]
  set top [expr {$pair == 3 ? [$die yMax] : [$box yMax]}]
  dict set regions pair$pair [list $spine_west $bottom $spine_east $top]
}
set middle_bottom [[[lindex $slices 3] getBBox] yMax]
set middle_top [[[lindex $slices 4] getBBox] yMin]
dict set regions middle [list $spine_west $middle_bottom $spine_east $middle_top]
set port_regions {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set edge_region [expr {[$pin_box yMin] < [$die yCenter] ? "pair0" : "pair3"}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^(input|output)\d+$} $name]} {
      dict set port_regions $name $edge_region
    }
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [$inst getName]
  if {[dict exists $port_regions $name]} {
    set region [dict get $port_regions $name]
  } elseif {[unit_group $name] eq "spine"} {
    continue
  } else {
    set region [unit_region [unit_group $name]]
  }
  if {[dict exists $regions $region]} {
    dict lappend members $region $inst
  }
}
dict for {name insts} $members {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $regions $name]
  set placement_group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $placement_group addInst $inst
  }
  puts "top-place: [llength $insts] cells bound to $name [dict get $regions $name]"
}

# Place globally. Timing-driven placement is left off: the buffers that it
# adds join no region, and the placer then puts them outside every region,
# in the borders under the slices. Timing is repaired in its own stage.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Release the regions once placed, so that legalization and later buffers
# treat them as guides and not as fences
foreach region [$block getRegions] {
  foreach placement_group [$region getGroups] {
    odb::dbGroup_destroy $placement_group
  }
  odb::dbRegion_destroy $region
}

# Stitch the top's own scan chains by location. Flops are ordered along
# strips 2.7 um tall from south to north, west to east and back in turn, and
# the order is cut into equal chains, each fed from and returned to its own
# port pair through a buffer.
set slice_chains [llength [lsearch -all [lmap term [[$db findMaster tmr_slice] getMTerms] {$term getName}] {scan_in*}]]
set first_port [expr {8 * $slice_chains}]
set ports [llength [lsearch -all -regexp [lmap term [$block getBTerms] {$term getName}] {^scan_in\[}]]
set chains [expr {$ports - $first_port}]
set strip [dbu 2.7]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

# Add a buffer between two nets, placed at an instance
proc add_scan_buffer {name input output beside} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
}

set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set port [expr {$first_port + $chain}]

  # Enter through a buffer beside the first flop
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block top_scan_chain_${chain}_in]
  add_scan_buffer top_scan_in_buffer_$chain $port_net $net [lindex $members 0]

  # Link each flop's scan input to the output of the one before
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block top_scan_chain_${chain}_[$inst getName]]
    }
    set net [$output getNet]
  }

  # Leave through a buffer beside the last flop. The port was tied low
  # through a buffer until now: it moves to a net of its own, and the tie-off
  # buffer goes with the constant's net, so that the netlist drives the port
  # once.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block top_scan_chain_${chain}_out]
  $scan_out connect $out_net
  remove_unread $constant
  add_scan_buffer top_scan_out_buffer_$chain $net $out_net [lindex $members end]
  puts "top-place: chain $chain on port $port holds [llength $members] flops"
}
global_connect

# Legalize
detailed_placement
check_placement
report_design_area
report_worst_slack -max
report_tns

write_stage place
