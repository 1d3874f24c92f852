# Port register cut off from the clock tree

# Find the register behind the first valid input
set flop ""
foreach port {lane0_valid evt0_valid} {
  if {[$block findBTerm $port] ne "NULL"} {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
      }
    }
  }
}

# Leave its clock pin unconnected, as a broken tree branch would
[$flop findITerm CLK] disconnect
puts "edit: disconnected the clock pin of [$flop getName]"
