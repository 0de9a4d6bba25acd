# Hold repair of one test mode at one corner

# Each mode and corner is read in a session of its own, so that the
# functional constraints never mix with the test ones. With both corners
# loaded, the shift phases' latency mixes them and repair pads paths that
# meet hold at either corner alone. The functional mode's hold is repaired
# in the tree and routing steps.
set mode $::env(HOLD_MODE)
set hold_corner $::env(HOLD_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env([string toupper $hold_corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOLD_SOURCE)
set_dont_use $::env(DONT_USE_CELLS)

# Read the mode and the wire estimate
# After global routing the estimate follows the routes, and the new buffers
# are routed in the same session.
set routed [expr {$::env(HOLD_ESTIMATE) eq "global_routing"}]
set ::clock_tree_built 1
read_sdc $::env(TOP_ROOT)/constraints/ure_top_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
  global_route -start_incremental
} else {
  set_wire_rc -clock -layer M5
}
proc estimate {} {
  global routed
  estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
}
estimate

# Report hold and setup
proc hold_summary {when} {
  puts [format "mode hold: %s %s, %s corner: hold WNS %.1f ps, setup WNS %.1f ps" $::mode $when $::hold_corner \
    [worst_slack -min] [worst_slack -max]]
}
hold_summary before

# Repair hold and legalize
source $::env(TOP_SCRIPTS)/hold_repair.tcl
repair_hold_with_rvt
detailed_placement
if {$routed} {
  global_route -end_incremental
}
estimate
hold_summary after

write_db $::env(HOLD_RESULT)
