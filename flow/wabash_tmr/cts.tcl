# Wabash-TMR top clock tree

source flow/wabash_tmr/setup.tcl
read_db $top_dir/repair.odb
define_corners ss ff
read_corner_libs ss SS
read_corner_libs ff FF
read_constraints
prepare_timing

# Estimate clock wires on M5, where the router is asked to put them
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Insert a buffer that drives every load of a net, at a point in microns.
# Clock buffers made this way are marked as netlist cells, so that the tree
# builder passes through them and builds the branches behind them. Their
# names hold no hierarchy separator, which the SPEF reader would misread.
# Returns the new net, whose name insert_buffer may have numbered.
proc insert_clock_buffer {master net_name x y name} {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $master -net $net_name -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst [get_cells $buffer]]
  $inst setSourceType NETLIST
  return [[[$inst findITerm Y] getNet] getName]
}

# Find the root in the middle of the spine, between pairs 1 and 2
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmr_slice"} continue
  set box [$inst getBBox]
  lappend slices [list [$box yMin] [$box yMax] $inst]
  if {[$inst getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set slices [lsort -integer -index 0 $slices]
set root_x [ord::dbu_to_microns [expr {($west_edge + $east_edge) / 2}]]
set root_y [ord::dbu_to_microns [expr {([lindex $slices 3 1] + [lindex $slices 4 0]) / 2}]]
puts [format "top-cts: root at (%.2f, %.2f) um" $root_x $root_y]

# Run the trunk from the clk pin up the spine to the root: a buffer at the
# pin, then one every 90 um or less, the last at the root
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMax]]
set segments [expr {int(ceil(($root_y - $pin_y) / 90.0))}]
set net clk
set net [insert_clock_buffer BUFx12_ASAP7_75t_L $net $pin_x [expr {$pin_y + 1.0}] clock_trunk_0]
for {set index 1} {$index <= $segments} {incr index} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $index / $segments}]
  set y [expr {$pin_y + ($root_y - $pin_y) * $index / $segments}]
  set net [insert_clock_buffer BUFx12_ASAP7_75t_L $net $x $y clock_trunk_$index]
}
set root_net $net
puts "top-cts: trunk of [expr {$segments + 1}] buffers from the clk pin to the root"

# Take the slices off the clock until the tree is built. The tree builder
# would put them on one macro tree balanced by their Liberty insertion
# delay, and it drove two slices 90 um apart from one buffer, with 220 ps
# of slew at their pins.
foreach entry $slices {
  [[lindex $entry 2] findITerm clk] disconnect
}

# Follow a gate's enable back through the cells that drive nothing else
proc enable_cone {gate} {
  set cone {}
  set pending [list [$gate findITerm ENA]]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {$loads != 1 || [$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]} continue
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  return $cone
}

# Follow a pin back through buffers and inverters to the buffer of an input
# port. Returns that buffer's output net and the number of inversions, or
# nothing when the pin is not fed from a port this way.
proc port_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      return {}
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    if {$upstream eq "NULL"} {
      return {}
    }
    if {[llength [$upstream getBTerms]]} {
      return [list $net $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net $upstream
  }
  return {}
}

# Follow a net back through buffers to the net that the first other cell
# drives, or to a port buffer's output
proc chain_head {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set upstream [[$inst findITerm A] getNet]
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} {
      return $net
    }
    set net $upstream
  }
}

# Distances between cells, and from a cell to the root column
proc cell_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc root_distance {inst} {
  global cone_x root_row_y
  lassign [$inst getLocation] x y
  return [expr {abs($x - $cone_x) + abs($y - $root_row_y)}]
}

# Move the gates of the spine stations and the timestamp stage into a
# column beside the root, so that a gated branch stops its buffers too,
# with the cells that only compute its enable. The gates of the units at
# the die's edges (ingress, steering, configuration, merge, egress) stay
# beside their units and become sinks of the tree: their enables read the
# event and expiry ports, whose budgets leave no time for the trip to the
# root and a clock that arrives there a tree earlier.
# Left at its station, the enable cone of station 3's gate took rst_n up
# the spine and back down to the root, 175 ps too late at SS, so a cone cell
# that reads a port through buffers is fed from the port's buffer directly,
# through one inverter beside it where the buffers inverted. The gate's own
# SE pin is fed so from scan_en, whose station buffers left it 480 ps of
# slew once routed. Give each gate
# a strong buffer beside it: an ICGx1 driving the long wire to its station
# took too long alone.
set gates {}
foreach iterm [[$block findNet $root_net] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^(gen_pair|ts_broadcast)} [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set row_height [ord::microns_to_dbu 0.270]
set column_x [ord::microns_to_dbu [expr {$root_x + 3.0}]]
set cone_x [ord::microns_to_dbu [expr {$root_x - 6.0}]]
set root_row_y [ord::microns_to_dbu $root_y]
set index 0
foreach gate $gates {
  set offset [expr {($index % 2 == 0 ? 1 : -1) * (($index + 1) / 2) * $row_height}]
  set cone [enable_cone $gate]
  foreach cell [concat $cone [list $gate]] {
    $cell setLocation $cone_x [expr {$root_row_y + $offset}]
    $cell setPlacementStatus PLACED
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] eq "CLK"} continue
      set source [port_source $input]
      if {![llength $source]} continue
      lassign $source port_net inversions
      set old_net [$input getNet]
      if {$port_net eq $old_net && $inversions == 0} continue
      $input disconnect
      if {$inversions % 2} {
        set name [string map {/ _ [ _ ] _ . _ \\ {}} [$cell getName]]_port_inverter
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] $name]
        set inverted [odb::dbNet_create $block ${name}_out]
        [$inverter findITerm A] connect $port_net
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation $cone_x [expr {$root_row_y + $offset}]
        $inverter setPlacementStatus PLACED
        $input connect $inverted
      } else {
        $input connect $port_net
      }
      puts "top-cts: fed [$cell getName]/[[$input getMTerm] getName] from [$port_net getName]"
      remove_unread $old_net
    }
  }
  # Copy a shared gate that feeds the cone into the column, fed from the
  # heads of its inputs' buffer chains, where that saves 100 um or more of
  # the longest trip through it. The AND of slice_rst_n with slice 0's
  # expiry valid sat at slice 0's pin, so the reset went 400 um down the
  # spine and the AND's output back up to station 0's gate.
  # Off unless TOP_ROOT_COPIES is 1: with the copies (top run 17) the top's
  # sign-off gained 7 ps of setup, but the reset then reached slice 0's pin
  # with a 112 ps slew, which the slice's timing model, whose constraints
  # are scalars at zero input slew, does not see; flat timing read -1.6 ps
  # into slice 0's input gate (release run 8).
  set copy_cells {}
  if {[info exists ::env(TOP_ROOT_COPIES)] && $::env(TOP_ROOT_COPIES) eq "1"} {
    set copy_cells [concat $cone [list $gate]]
  }
  foreach cell $copy_cells {
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] eq "CLK"} continue
      set net [$input getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set shared [$driver getInst]
      set master [$shared getMaster]
      if {[$master isBlock] || [$master isSequential] || [lsearch $cone $shared] >= 0
          || [regexp {^(BUF|INV|TIE|ICG)} [$master getName]]} continue
      set through 0
      set direct 0
      foreach pin [$shared getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set head [[chain_head [$pin getNet]] getFirstOutput]
        if {$head eq "NULL"} continue
        set through [expr {max($through, [cell_distance [$head getInst] $shared])}]
        set direct [expr {max($direct, [root_distance [$head getInst]])}]
      }
      set distance [root_distance $shared]
      if {$direct > $through + $distance - [ord::microns_to_dbu 100.0]} continue
      set name [string map {/ _ [ _ ] _ . _ \\ {}} [$shared getName]]_root_copy
      set copy [odb::dbInst_create $block $master $name]
      foreach pin [$shared getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [chain_head [$pin getNet]]
        }
      }
      set copied [odb::dbNet_create $block ${name}_out]
      [$copy findITerm [[$driver getMTerm] getName]] connect $copied
      $input disconnect
      $input connect $copied
      $copy setLocation $cone_x [expr {$root_row_y + $offset}]
      $copy setPlacementStatus PLACED
      puts [format "top-cts: copied %s (%s) to the root for %s/%s, longest trip %.0f um instead of %.0f" \
        [$shared getName] [$master getName] [$cell getName] [[$input getMTerm] getName] \
        [ord::dbu_to_microns $direct] [ord::dbu_to_microns [expr {$through + $distance}]]]
    }
  }
  $gate setLocation $column_x [expr {$root_row_y + $offset}]
  $gate setPlacementStatus PLACED
  set location [list [ord::dbu_to_microns $column_x] [ord::dbu_to_microns [expr {$root_row_y + $offset}]]]
  set name [string map {/ _ [ _ ] _ . _ \\ {}} clock_drive_[$gate getName]]
  insert_clock_buffer BUFx12_ASAP7_75t_L [[[$gate findITerm GCLK] getNet] getName] {*}$location $name
  puts "top-cts: moved [$gate getName] to the root with [llength $cone] cells of its enable"
  incr index
}
global_connect
detailed_placement

# Build the tree below the root with LVT buffers. The tree builder's dummy
# loads are left out: it stops with CTS-0118 on the kit's INVx4_ASAP7_75t_R.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Hang each clock sink that the tree builder clustered far from its leaf
# buffer on the nearest leaf of the same tree. It put ts_middle_change 220 um
# from its leaf, and repair then buffered that clock net with SLVT cells, 92
# ps late and with 153 ps of slew at TT. A sink with no leaf of its tree
# within 40 um is taken off the tree and gets a chain of its own from the
# root below.
set far [ord::microns_to_dbu 40]

# Give the sinks behind a leaf net, through the buffers that the tree
# builder's repair put on long leaf wires
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(wire|max_length)\d+$} [$inst getName]]} {
      set sinks [concat $sinks [leaf_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  }
}
set lonely {}
dict for {tree buffers} $leaves {
  foreach buffer $buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    foreach iterm [leaf_sinks [[$buffer findITerm Y] getNet]] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      set best [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$best < $far} continue
      set nearest $buffer
      foreach other $buffers {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      if {[regexp {^(wire|max_length)\d+$} [[[$old_net getFirstOutput] getInst] getName]]} {
        remove_unread $old_net
      }
      if {$best < $far} {
        $iterm connect [[$nearest findITerm Y] getNet]
        puts [format "top-cts: moved %s from %s to %s" [[$iterm getInst] getName] [$buffer getName] [$nearest getName]]
      } else {
        lappend lonely $iterm
        puts [format "top-cts: took %s off the tree, %.1f um from its nearest leaf" [[$iterm getInst] getName] \
          [ord::dbu_to_microns $best]]
      }
    }
  }
}

# Time the built tree: the port budgets now follow the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the top's registers at SS. The tree builder balances each gated
# branch on its own, so the station gates' branches were clocked up to 70 ps
# before the free tree, and the free tree clocked its south-edge ingress 50
# ps after the expiry merge. Delay each group of registers towards the
# latest group.
source flow/common/clock_balance.tcl

# Give the clock pins of the registers behind a gate, through its buffers
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Move the delay that the balancing would put behind each edge unit's gate
# ahead of its clock pin instead. A gate clocks its registers through a deep
# tree, so it sees the clock up to 390 ps before them, and the raw reset from
# the south edge reached the merge's and egresses' enables 80 ps late. With
# the delay ahead of the gate, the registers keep their arrival and the
# enable gains it. Each gate is delayed by whole buffers while its latest
# register stays before the latest group of the top.
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap {net members} [register_groups] {
  expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}
}]]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^(gen_pair|ts_broadcast)} [$inst getName]]} continue
  set pins [gated_register_pins $inst]
  if {![llength $pins]} continue
  set last [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set count [expr {int(($latest - $last) / 25.0)}]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name [$inst getName]
  for {set index 0} {$index < $count} {incr index} {
    set clock_net [[$inst findITerm CLK] getNet]
    set buffer_name clock_gate_delay_$gate_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$clock_net getName] -load_pins [get_pins "$name/CLK"] \
      -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr gate_buffers
  }
  puts [format "top-cts: %s delayed by %d buffers, its latest register at %.1f ps against %.1f" \
    [$inst getName] $count $last $latest]
}
balance_registers clock_balance latest

# Read the slice's own insertion delay at SS from its view, the mean of its
# earliest and latest clock tree path at zero clock slew. The view's table
# over the clock's slew starts at zero, so the target is the one that the
# scalar views gave; the slews of 15 to 23 ps that the tree gives at the
# slices' clk pins add about 6 ps, which timing through the view sees.
set handle [open $view_dir/tmr_slice_SS.lib]
set text [read $handle]
close $handle
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((scalar|tmr_clock_tree)\)\s*\{\s*(index_1\("([0-9.]+)[^"]*"\);\s*)?values\("([0-9.]+)} $kind]
  if {![regexp $pattern $text -> template index first value]} {
    error "top-cts: no ${kind}_clock_tree_path in $view_dir/tmr_slice_SS.lib"
  }
  if {$template ne "scalar" && $first != 0} {
    error "top-cts: the ${kind}_clock_tree_path table in $view_dir/tmr_slice_SS.lib does not start at zero slew"
  }
  lappend insertion $value
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
set target [expr {[mean_clock_arrival clk ss] - $slice_insertion}]
puts [format "top-cts: slice insertion %.1f ps at SS, so its clk pins are wanted at %.1f ps" $slice_insertion $target]

# Add a clock buffer between two nets at a point in microns
proc add_clock_buffer {name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType NETLIST
  return $buffer
}

# Clock each pair of slices from a buffer in the spine between their clk
# pins, at the end of a chain of its own from the root with a repeater every
# 90 um or less
set root [$block findNet $root_net]
set register_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
set heads {}
set pair_pins {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $slices [expr {2 * $pair}] 2]
  set east [lindex $slices [expr {2 * $pair + 1}] 2]
  set pins_y [ord::dbu_to_microns [[[$west findITerm clk] getBBox] yMin]]
  set x [expr {$root_x + ($pair < 2 ? -4.0 : 4.0)}]
  set net [odb::dbNet_create $block clock_pair_${pair}_pins]
  $net setSigType CLOCK
  foreach slice [list $west $east] {
    [$slice findITerm clk] connect $net
  }
  set hops [expr {max(1, int(ceil(abs($pins_y - $root_y) / 90.0)))}]
  for {set hop $hops} {$hop >= 1} {incr hop -1} {
    set y [expr {$root_y + ($pins_y - $root_y) * $hop / $hops}]
    set input [odb::dbNet_create $block clock_pair_${pair}_hop_${hop}_net]
    $input setSigType CLOCK
    add_clock_buffer clock_pair_${pair}_repeater_$hop $input $net $x $y
    set net $input
  }
  lappend heads [add_clock_buffer clock_pair_${pair}_delay_0 $root $net $x $root_y]
  lappend pair_pins [concat [get_pins "[$west getName]/clk"] [get_pins "[$east getName]/clk"]]
}

# Give the earliest arrival at each pair's pins, at SS
proc pair_arrivals {} {
  global pair_pins
  estimate_parasitics -placement
  return [lmap pins $pair_pins {tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]}]
}

# The far pairs are 640 um of buffered wire from the clk pin and reach
# their pins later than the target. Delay the top's own tree at the root
# until no pair is more than half a buffer late.
set step 12.0
set register_delays 0
while {1} {
  set latest [tcl::mathfunc::max {*}[pair_arrivals]]
  set target [expr {[mean_clock_arrival clk ss] - $slice_insertion}]
  if {$latest <= $target + $step || $register_delays >= 16} break
  set net [odb::dbNet_create $block clock_register_delay_${register_delays}_net]
  $net setSigType CLOCK
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $net
  }
  set register_loads [list [[add_clock_buffer clock_register_delay_$register_delays $root $net $root_x $root_y] findITerm A]]
  incr register_delays
}
puts [format "top-cts: %d delay buffers ahead of the top's tree, whose registers are clocked at %.1f ps at SS" \
  $register_delays [mean_clock_arrival clk ss]]

# Clock each sink taken off the tree through delay buffers from the root,
# added one by one until it is clocked no earlier than half a buffer before
# the registers' mean arrival at SS
set index 0
foreach iterm $lonely {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set net [odb::dbNet_create $block clock_lonely_${index}_pin]
  $net setSigType CLOCK
  $iterm connect $net
  set head [add_clock_buffer clock_lonely_${index}_delay_0 $root $net $x $y]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  for {set delays 1} {$delays <= 40} {incr delays} {
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    set mean [late_mean [register_groups]]
    if {$arrival >= $mean - $step} break
    set net [odb::dbNet_create $block clock_lonely_${index}_delay_${delays}_net]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set head [add_clock_buffer clock_lonely_${index}_delay_$delays $root $net $root_x $root_y]
  }
  puts [format "top-cts: %s clocked at %.1f ps at SS, against a mean of %.1f, with %d delay buffers" \
    [$inst getName] $arrival $mean $delays]
  incr index
}

# Bring the sinks on chains of their own into the window as well
balance_registers clock_window latest

# Delay each pair at the root until its pins are clocked no earlier than
# half a buffer before the target
set target [expr {[mean_clock_arrival clk ss] - $slice_insertion}]
for {set pair 0} {$pair < 4} {incr pair} {
  set head [lindex $heads $pair]
  for {set delays 1} {$delays <= 16} {incr delays} {
    set arrival [lindex [pair_arrivals] $pair]
    if {$arrival >= $target - $step} break
    set net [odb::dbNet_create $block clock_pair_${pair}_delay_${delays}_net]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set head [add_clock_buffer clock_pair_${pair}_delay_$delays $root $net [expr {$root_x + ($pair < 2 ? -4.0 : 4.0)}] $root_y]
  }
  puts [format "top-cts: pair %d clocked at %.1f ps at SS, against %.1f, with %d delay buffers" $pair $arrival $target $delays]
}

global_connect
detailed_placement
estimate_parasitics -placement
report_stage_timing cts_tree
report_clock_balance cts_tree

# Repair setup in functional mode, with the scan enable at 0 as sign-off
# holds it there, then hold with the scan enable free, so that the shift
# paths are held too
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

# Legalize what repair moved or added
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
set_case_analysis 0 [get_ports scan_en]
report_stage_timing cts_func
unset_case_analysis [get_ports scan_en]
report_clock_balance cts

write_stage cts
