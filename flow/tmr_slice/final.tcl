# Slice fill and final database

source [file dirname [info script]]/setup.tcl
read_db $build_dir/10_route.odb

# Rename each net that shares its name with an instance, such as the spare
# gates' tie nets. A Verilog netlist cannot declare both.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "Renamed net $name to ${name}_net"
  }
}

# Fill every empty site with plain fillers of each threshold voltage, since
# a gap takes the implant of its neighbours. Decap cells would add metal next
# to the routed wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Connect the fillers' rails
global_connect

# Write the database and the DEF that the GDS is streamed from
write_db $build_dir/11_final.odb.new
file rename -force $build_dir/11_final.odb.new $build_dir/11_final.odb
write_def $build_dir/11_final.def
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/images/11_final.png
puts [format "Stage 11_final took %d s" [expr {[clock seconds] - $stage_start}]]
