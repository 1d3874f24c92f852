# Wabash-TMR top: netlist into a database

source flow/wabash_tmr/setup.tcl
read_netlist
write_db $top_dir/synth.odb
puts "top-synth: [llength [[ord::get_db_block] getInsts]] instances in $top_dir/synth.odb"
