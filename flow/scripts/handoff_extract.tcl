# Parasitics of one corner

# Extract the routed layout
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance. Each corner is still written in its own
# session and named after its corner.
set corner $::env(EXTRACT_CORNER)
read_db $::env(EXTRACT_SOURCE)/6_final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write the corner's SPEF
write_spef $::env(EXTRACT_SPEF)
puts "handoff extract: $corner written to $::env(EXTRACT_SPEF)"
