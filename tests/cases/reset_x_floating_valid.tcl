# Egress valid register with its data input cut

# Follow exp0_valid back through buffers and inverters to its register
set net [[$block findBTerm exp0_valid] getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set flop $driver
  }
}

# Leave its D pin floating, so that reset no longer reaches the port
[$flop findITerm D] disconnect
puts "edit: disconnected the D pin of [$flop getName] ($master)"
