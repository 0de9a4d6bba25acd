# Wiring check of the layout tool

# check_wiring is the layout tool's own: it counts opens, dead ends, rings
# and joints made by metal alone.
set faults [check_wiring]
if {$faults} {
  error "wiring check: $faults opens, dead ends or rings in the routed layout"
}
puts "wiring check: no opens, dead ends or rings"
