# Repair on global routes

# Repair slew and timing on the routes
# The flow's own repair is skipped, since its hold repair would take any
# flavour of buffer.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
restore_hold_rvt
repair_hold_with_rvt $::env(ROUTE_HOLD_SLACK_MARGIN)

# Legalize and route the changed nets
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
