# Wabash-TMR top fill and final database

source flow/wabash_tmr/setup.tcl
read_db $top_dir/eco.odb
set block [ord::get_db_block]

# Rename each net that shares its name with an instance. A Verilog netlist
# cannot declare both.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "top-final: renamed net $name to ${name}_net"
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
write_stage final
write_def $top_dir/final.def.new
file rename -force $top_dir/final.def.new $top_dir/final.def

# Draw the routed top without its supply wires
file mkdir $top_dir/images
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $top_dir/images/final.png
puts [format "top-final: stage took %d s" [expr {[clock seconds] - $stage_start}]]
