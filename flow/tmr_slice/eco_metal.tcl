# Slice metal-only ECO

source [file dirname [info script]]/setup.tcl
set start_db $::env(SLICE_ECO_START)
set eco_netlist $::env(SLICE_ECO_NETLIST)
set prefix $::env(SLICE_ECO_PREFIX)
read_db $start_db
set ::clock_tree_built 1
read_constraints
prepare_timing
set block [ord::get_db_block]
set eco_dir $build_dir/eco_edit
file mkdir $eco_dir

# Route with the routing stage's layers and adjustments
set_routing_layers -signal $routing_bottom-$routing_top -clock M4-$routing_top
foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.15 M5 0.15 M6 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Note every cell, fillers and taps included, and each net's pins
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}
puts "eco-metal: [dict size $cells_before] cells and [dict size $nets_before] signal nets in $start_db"

# Find the registers whose input cone differs from the new synthesis. The
# comparison is expected to fail, so only its list is read.
write_verilog $eco_dir/before.v
set out [open $eco_dir/before_nets.txt w]
foreach net [$block getNets] {
  puts $out [string map {\\ ""} [$net getName]]
}
close $out
puts "eco-metal: comparing the routed netlist with $eco_netlist"
catch {exec python3 scripts/eco_equiv.py $eco_netlist $eco_dir/before.v --out $eco_dir/compare \
  --list $eco_dir/differing.txt >@ stdout 2>@ stderr}
if {![file exists $eco_dir/differing.txt]} {
  error "eco-metal: the comparison wrote no list of differing signals"
}
set registers {}
set in [open $eco_dir/differing.txt]
foreach point [split [string trim [read $in]] "\n"] {
  if {![regexp {^(.+)\.cut\.D$} $point -> register]} {
    error "eco-metal: $point differs, and only register inputs may"
  }
  lappend registers $register
}
close $in
if {[llength $registers] == 0} {
  error "eco-metal: no register differs from $eco_netlist"
}
puts "eco-metal: [llength $registers] registers differ: $registers"

# List the free spare gates: inputs on their own tie net, output unused
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([A-Za-z0-9]+)_([0-9]+)$} [$inst getName] -> type index] || $type eq "tie"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    } elseif {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    lappend free_spares $inst
  }
}
set out [open $eco_dir/spares.txt w]
foreach inst $free_spares {
  puts $out [[$inst getMaster] getName]
}
close $out
puts "eco-metal: [llength $free_spares] free spare gates"

# Copy the new cones, then map them onto the free spares' types
set out [open $eco_dir/registers.txt w]
puts $out [join $registers "\n"]
close $out
exec python3 scripts/eco_cone.py $eco_netlist --registers $eco_dir/registers.txt \
  --db-nets $eco_dir/before_nets.txt --prefix $prefix --out $eco_dir/cone.tcl >@ stdout 2>@ stderr
exec python3 scripts/eco_spare_map.py $eco_dir/cone.tcl --spares $eco_dir/spares.txt \
  --prefix $prefix --out $eco_dir/patch.tcl >@ stdout 2>@ stderr
source $eco_dir/patch.tcl

# Look up instances and nets by their Verilog names with '.' as the
# separator, as the comparison writes them. The database escapes brackets.
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {/ . \\ ""} [$inst getName]] $inst
}
proc eco_inst {name} {
  global inst_by_name
  if {![dict exists $inst_by_name $name]} {
    error "eco-metal: no instance $name in the database"
  }
  return [dict get $inst_by_name $name]
}
set net_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [string map {/ . \\ ""} [$net getName]] $net
}
proc eco_net {reference} {
  global block net_by_name
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      if {![dict exists $net_by_name $name]} {
        error "eco-metal: no net $name in the database"
      }
      set net [dict get $net_by_name $name]
    }
    pin {
      set net [[[eco_inst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "eco-metal: cannot connect to $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco-metal: no net for $reference"
  }
  return $net
}

# Place each gate of the patch on the free spare of its master nearest to
# the registers that it reads and the one that it feeds
global_route -start_incremental
set used_spares {}
foreach entry $eco_cells {
  lassign $entry name master_name source connections
  set points {}
  foreach register $registers {
    lappend points [[eco_inst $register] getLocation]
  }
  foreach connection $connections {
    set reference [lindex $connection 1]
    if {[lindex $reference 0] eq "pin"} {
      lappend points [[eco_inst [lindex $reference 1]] getLocation]
    }
  }
  set target_x 0
  set target_y 0
  foreach point $points {
    set target_x [expr {$target_x + [lindex $point 0] / [llength $points]}]
    set target_y [expr {$target_y + [lindex $point 1] / [llength $points]}]
  }
  set inst NULL
  set best 0
  foreach spare $free_spares {
    if {[lsearch $used_spares $spare] >= 0 || [[$spare getMaster] getName] ne $master_name} {
      continue
    }
    lassign [$spare getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$inst eq "NULL" || $distance < $best} {
      set inst $spare
      set best $distance
    }
  }
  if {$inst eq "NULL"} {
    error "eco-metal: no free spare $master_name for $name"
  }
  lappend used_spares $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco-metal: [$inst getName] has no pin $pin"
    }
    $iterm connect [eco_net $reference]
  }
  $inst setDoNotTouch 1
  puts [format "eco-metal: %s (%s) on %s, %.2f um from its pins' centre" $name $master_name \
    [$inst getName] [expr {$best / 1000.0}]]
}

# Move each register's input to its new cone. The old cone stays in place
# and now drives nothing.
foreach entry $eco_registers {
  lassign $entry name reference
  set d [[eco_inst $name] findITerm D]
  $d disconnect
  $d connect [eco_net $reference]
}

# Check that every cell kept its master, place and orientation
set cells_after 0
foreach inst [$block getInsts] {
  incr cells_after
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco-metal: $name was added"
  }
  if {[dict get $cells_before $name] ne [cell_state $inst]} {
    error "eco-metal: $name changed from [dict get $cells_before $name] to [cell_state $inst]"
  }
}
if {$cells_after != [dict size $cells_before]} {
  error "eco-metal: [expr {[dict size $cells_before] - $cells_after}] cells were removed"
}
puts "eco-metal: [llength $used_spares] spare gates wired, no cell added, removed, resized or moved"

# Prove the edited netlist equal to the new synthesis before routing
write_verilog $eco_dir/edited.v
exec python3 scripts/eco_equiv.py $eco_netlist $eco_dir/edited.v --out $eco_dir/equiv >@ stdout 2>@ stderr

# Take the wires off every net whose pins changed
set changed_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} {
    continue
  }
  dict set changed_names [string map {\\ ""} $name] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $build_dir/reports/eco_metal_nets.txt w]
puts $out [join [lsort [dict keys $changed_names]] "\n"]
close $out
puts "eco-metal: [dict size $changed_names] nets changed"

# Route the changed nets globally, then in detail
global_route -end_incremental -verbose -congestion_report_file $build_dir/reports/eco_metal_congestion.rpt

# Take the clock tree's non-default rules off while the router works, and
# put them back before the database is written. The router writes the
# tapered pieces of such a net near its pins without the rule, and read
# back it checks them at the rule's doubled spacing, which gave every
# marker of the frozen routing read back (runs, slice-16).
# The router then writes those nets back without the rule's marks in their
# wires, so a copy of each wire is kept in a wire of no net, which the
# router does not read, and put back once the nets' shapes are found
# unchanged.
proc wire_shapes {wire} {
  set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  set paths {}
  set path ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [lindex $opcodes [$decoder next]]
    if {$opcode in {PATH JUNCTION SHORT VWIRE END_DECODE}} {
      if {$path ne ""} {
        lappend paths $path
      }
      if {$opcode eq "END_DECODE"} break
      set path [list [[$decoder getLayer] getName]]
      continue
    }
    switch $opcode {
      POINT { lappend path [$decoder getPoint] }
      POINT_EXT { lappend path [$decoder getPoint_ext] }
      TECH_VIA { lappend path [[$decoder getTechVia] getName] }
      VIA { lappend path [[$decoder getVia] getName] }
      RECT { lappend path rect }
    }
  }
  $decoder -delete
  return [lsort $paths]
}
set rule_of {}
set kept {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  dict set rule_of [$net getName] $rule
  $net setNonDefaultRule NULL
  if {[$net getWire] eq "NULL"} continue
  set holder [odb::dbWire_create $block]
  $holder append [$net getWire]
  dict set kept [$net getName] [list $holder [wire_shapes [$net getWire]]]
}
puts "eco-metal: non-default rules taken off [dict size $rule_of] nets for the router"
set drc_report $build_dir/reports/eco_metal_drc.rpt
set route_options {}
if {[info exists ::env(SLICE_ECO_END_ITER)]} {
  set route_options [list -droute_end_iter $::env(SLICE_ECO_END_ITER)]
}
detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
set violations [drt::detailed_route_num_drvs]
puts "eco-metal: $violations violations after detailed routing"

# Sort the router's markers into those on changed nets and the rest
set markers 0
set on_changed 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> net_name]
          && [dict exists $changed_names [string map {\\ ""} $net_name]]} {
        incr on_changed
        puts "eco-metal: marker on changed net $net_name"
        break
      }
    }
  }
  close $handle
}
puts "eco-metal: $on_changed of $markers markers touch a changed net"
if {$violations != 0} {
  error "eco-metal: $violations routing violations left, see $drc_report"
}

# Check antennas. A repair would add diodes, which a metal-only change
# cannot, so any violation stops the stage.
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_metal_antennas.rpt]
if {![string is integer -strict $antenna_nets]} {
  error "eco-metal: check_antennas returned '$antenna_nets'"
}
puts "eco-metal: $antenna_nets nets break the antenna rules"
if {$antenna_nets != 0} {
  error "eco-metal: $antenna_nets antenna violations, which only a diode would repair"
}

# Put the rules and the kept wires back, once the router has left their
# shapes as they were
set moved 0
dict for {name entry} $kept {
  lassign $entry holder shapes
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
    puts "eco-metal: the router changed the wires of $name"
    incr moved
  }
}
if {$moved} {
  error "eco-metal: the router changed the wires of $moved nets with a non-default rule"
}
dict for {name entry} $kept {
  set net [$block findNet $name]
  set holder [lindex $entry 0]
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append $holder
  odb::dbWire_destroy $holder
}
dict for {name rule} $rule_of {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "eco-metal: wires and rules of [dict size $rule_of] nets put back as they were"

# Write the final database and the DEF that the GDS is streamed from
write_db $build_dir/11_final.odb.new
file rename -force $build_dir/11_final.odb.new $build_dir/11_final.odb
write_def $build_dir/11_final.def
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/images/11_final.png

# Time the result on extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_metal.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_metal.spef
}
report_stage_timing eco_metal
set_case_analysis 0 [get_ports scan_en]
report_stage_timing eco_metal_func
unset_case_analysis [get_ports scan_en]
puts [format "Stage eco_metal took %d s" [expr {[clock seconds] - $stage_start}]]
