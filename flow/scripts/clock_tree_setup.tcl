# Clock tree settings

# Estimate clock wires on M5
# The platform's clock estimate is about 51 ohm/um, where the tree's own
# layers have 19, so the tree would be built for a latency it never has.
set_wire_rc -clock -layer M5

# Limit the slew at clock pins
# The limit of 60 ps holds at the typical corner. The tree is built at the
# slow corner, where the same tree is slower, so the limit is met with room.
set_max_transition -clock_path $::env(CLOCK_MAX_SLEW) [all_clocks]

# Take the SRAM clock pins off the root
# Left on it, they would get a tree of their own, clocked well before their
# input registers, and their 50 ps of hold would cost many buffers. They
# join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
  puts "clock tree: [$inst getName]/clk taken off the root until the tree is built"
}
