# Wabash-TMR top floorplan

source flow/wabash_tmr/setup.tcl
read_netlist
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Round up to a multiple of a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Swap every flop for its scan twin, with SE on scan_en and SI left open
# until the chains are stitched after global placement
set scan_en_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en_net
}
puts "top-floorplan: [llength $flops] flops swapped to SDFH"

# Number the slices by the lowest top scan port that their chains reach,
# which the interface fixes at K times the slice's index
set slice_master [$db findMaster tmr_slice]
set slice_chains [llength [lsearch -all [lmap term [$slice_master getMTerms] {$term getName}] {scan_in*}]]
set ranked {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  foreach term [[[$inst findITerm {scan_in[0]}] getNet] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
      lappend ranked [list $bit $inst]
    }
  }
}
if {[llength $ranked] != 8} {
  error "top-floorplan: found [llength $ranked] slices on the scan ports, expected 8"
}
set slices {}
foreach entry [lsort -integer -index 0 $ranked] {
  dict set slices [dict size $slices] [lindex $entry 1]
}

# Sum the cell area of each pair's stretch of the spine
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  dict incr cell_area [unit_region [unit_group [$inst getName]]] [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area [dict map {region area} $cell_area {expr {$area / 1e6}}]
puts "top-floorplan: cell area by stretch of the spine (um2) $cell_area"

# Size the floorplan. Slices stand in two columns either side of the spine,
# pairs stacked with plain channels between them, inside a border that
# holds the ports. The spine is as wide as its busiest stretch needs at the
# utilization below, and no narrower than the vertical wiring north of S3
# and S0 needs (about 500 signals at about 18 usable tracks per um).
set site_width 0.054
set row_height 0.27
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel [expr {19 * $row_height}]
set border [expr {19 * $row_height}]
set utilization 0.50
set spine_min 30.0
set busiest [tcl::mathfunc::max {*}[dict values $cell_area]]
set spine_width [snap_up [expr {max($spine_min, $busiest / ($utilization * $slice_height))}] $site_width]
set die_width [expr {2 * ($border + $slice_width) + $spine_width}]
set die_height [expr {2 * $border + 4 * $slice_height + 3 * $channel}]
puts [format "top-floorplan: die %.3f x %.3f um, spine %.3f um, channels and border %.2f um" \
  $die_width $die_height $spine_width $channel]

# Keep rows out of the west and east borders, which hold nothing, and two
# rows clear at the south and north edges, so that the outer rails get
# their vias
set edge_rows [expr {2 * $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$border $edge_rows [expr {$die_width - $border}] [expr {$die_height - $edge_rows}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices in mirrored pairs, even slices west in R0 and odd slices
# east in MY, so that every slice's pins face the spine
dict for {index inst} $slices {
  set pair [expr {$index / 2}]
  set y [expr {$border + $pair * ($slice_height + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location "$border $y" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "[expr {$border + $slice_width + $spine_width}] $y" -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# Cut rows under the slices and through the channels, and add taps
set halo_x 1.08
set halo_y [expr {$channel / 2}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place pins in a row along a horizontal edge, centred on x, alternately on
# M5 and M7 tracks 0.096 um apart, so that each layer's pins are 0.192 um
# apart
proc place_edge_pins {names x y} {
  set pitch 0.096
  set x [expr {$x - 0.5 * ([llength $names] - 1) * $pitch}]
  set layer M5
  foreach name $names {
    if {$layer eq "M5"} {
      set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location "$track $y" -pin_size {0.024 0.288}
      set layer M7
    } else {
      set track [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
      place_pin -pin_name $name -layer M7 -location "$track $y" -pin_size {0.032 0.288}
      set layer M5
    }
    set x [expr {$x + $pitch}]
  }
}

# Name the bits of a bus in order from first to last
proc bus {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the south edge's pins centred on the spine: clock, reset and
# timestamp in the middle, event stream 0 west and 1 east of them, then the
# scan chains of each column's slices, and the top's own chains and scan_en
set centre [expr {$border + $slice_width + $spine_width / 2}]
set west_scan {}
set east_scan {}
dict for {index inst} $slices {
  set low [expr {$index * $slice_chains}]
  set high [expr {$low + $slice_chains - 1}]
  set pins [concat [bus scan_in $high $low] [bus scan_out $high $low]]
  if {$index % 2 == 0} {
    set west_scan [concat $pins $west_scan]
  } else {
    set east_scan [concat $east_scan $pins]
  }
}
set top_low [expr {8 * $slice_chains}]
set top_high [expr {[llength [lsearch -all -regexp [lmap term [$block getBTerms] {$term getName}] {^scan_in\[}]] - 1}]
set south_pins [concat $west_scan [bus scan_in $top_high $top_low] \
  evt0_ready evt0_valid [bus evt0_data 95 0] \
  [bus ts_value 31 16] clk rst_n [bus ts_value 15 0] \
  [bus evt1_data 0 95] evt1_valid evt1_ready \
  scan_en [bus scan_out $top_low $top_high] $east_scan]
place_edge_pins $south_pins $centre 0.144

# Place the north edge's pins centred on the spine, expiry stream 0 west of
# stream 1
set north_pins [concat exp0_ready exp0_valid [bus exp0_data 47 0] [bus exp1_data 0 47] exp1_valid exp1_ready]
place_edge_pins $north_pins $centre [expr {$die_height - 0.144}]
puts [format "top-floorplan: %d pins on the south edge and %d on the north edge, %.1f and %.1f um wide" \
  [llength $south_pins] [llength $north_pins] [expr {0.096 * [llength $south_pins]}] [expr {0.096 * [llength $north_pins]}]]

# Check that every port is placed
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "top-floorplan: port [$term getName] not placed"
  }
}

write_stage floorplan
