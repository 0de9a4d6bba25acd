# Top clock tree settings

# Estimate clock wires on M5
# The platform's clock estimate is about 51 ohm/um, where the tree's own
# layers have 19, so the tree would be built for a latency it never has.
set_wire_rc -clock -layer M5

# Limit the slew at clock pins
# The limit of 60 ps holds at the typical corner. The tree is built at the
# slow corner, where the same tree is slower, so the limit is met with room.
set_max_transition -clock_path $::env(CLOCK_MAX_SLEW) [all_clocks]

# Take the bank SRAM clock pins off the root
# Left on it, they would get a tree of their own, clocked well before their
# input registers, and their 50 ps of hold would cost many buffers. They
# join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
  puts "clock tree: [$inst getName]/clk taken off the root until the tree is built"
}

# Take u_part0's clock pin off the top's register tree
# It shares domain 0 with the top's registers, and the tree builder would
# place it on that tree as a sink with the insertion delay of its view.
# The pin gets a feed of its own from the mux once the tree is built.
set partition_clock [[[ord::get_db_block] findInst u_part0] findITerm clk]
set ::partition0_clock_net [$partition_clock getNet]
$partition_clock disconnect
puts "clock tree: u_part0/clk taken off the root until the tree is built"

# Hold the clock muxes in the west column
# The tree builder would move each mux to its partition, which leaves the
# shift phase on a long wire of its own ahead of the mux. Held in place, a
# domain's clock and its phase share every cell after the mux.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_mux*.u_mux [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
