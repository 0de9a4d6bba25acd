# DEF copy of a saved stage

read_db $::env(DEF_SOURCE)
write_def [file rootname $::env(DEF_SOURCE)].def

# Write the netlist of the last stage without the taps, which have no function
if {[info exists ::env(WRITE_NETLIST)] && $::env(WRITE_NETLIST)} {
  set taps [lmap master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    expr {[string match TAPCELL* [$master getName]] ? [$master getName] : [continue]}
  }]
  write_verilog -remove_cells $taps [file rootname $::env(DEF_SOURCE)].v
}
