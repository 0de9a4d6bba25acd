# Constraints of one mode, written out whole

# Load the routed layout at the flow's two corners
# The port budgets count from the register nearest the mean clock arrival
# over both corners, as in the flow, so the budgets are resolved here and
# written with that register named.
set mode $::env(SDC_MODE)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SDC_SOURCE)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner [format $::env(SDC_SPEF) $corner]
}

# Read the mode's constraints and write them resolved
set ::clock_tree_built 1
read_sdc $::env(SDC_INPUT)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUTPUT)
puts "handoff sdc: $mode written to $::env(SDC_OUTPUT)"
