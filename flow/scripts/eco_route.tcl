# Functional ECO on the routed top: route the changed nets and fill

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the changed nets and the new cells
set touched {}
set added {}
foreach list $::env(ECO_CHANGE_LISTS) {
  set input [open $list]
  while {[gets $input line] >= 0} {
    if {[regexp {^net (\S+)$} $line -> name]} {
      dict set touched $name 1
    } elseif {[regexp {^(?:added|retyped|swapped) (\S+) } $line -> name]} {
      lappend added $name
    } elseif {![regexp {^(removed|fill|moved|renamed|muxed) } $line]} {
      error "eco route: unparsed line in $list: $line"
    }
  }
  close $input
}

# Check the new cells and the changed nets before routing
# Every input of a new cell is driven, and each changed net that has loads
# has one driver.
proc drivers_of {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
set faults 0
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no new cell $name in the database"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [drivers_of [$iterm getNet]] != 1} {
      puts "eco route: $name/[$mterm getName] is not driven once"
      incr faults
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  if {[drivers_of $net] != 1} {
    puts "eco route: net $name has [drivers_of $net] drivers"
    incr faults
  }
}
if {$faults} {
  error "eco route: $faults faults in the changed netlist, nothing routed"
}
puts "eco route: [llength $added] new cells driven, [dict size $touched] nets to route again"

# Route the changed nets again
global_route -start_incremental
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
proc wire_lengths {} {
  global block
  set lengths {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}
set lengths_before [wire_lengths]
global_route -end_incremental
# A call that ends with violations is followed by up to two more, each of
# which goes on from the wires left, once the nets of the violations have
# lost theirs.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_change_route_drc.rpt -verbose 1
  set report [open $::env(REPORTS_DIR)/eco_change_route_drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  puts "eco route: call $call of the router left $violations violations"
  if {!$violations} {
    break
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched $name 1
      puts "eco route: $name routed again for a violation"
    }
  }
}
if {$violations} {
  error "eco route: $violations routing violations, see eco_change_route_drc.rpt"
}

# Check that every changed net has wires
set open_nets {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  error "eco route: [llength $open_nets] changed nets have no wire: [lrange $open_nets 0 9]"
}

# List the other nets whose wires the router moved
set rerouted {}
dict for {name length} [wire_lengths] {
  if {![dict exists $touched $name] && (![dict exists $lengths_before $name] || [dict get $lengths_before $name] != $length)} {
    lappend rerouted $name
  }
}
puts "eco route: [llength $rerouted] other nets rerouted: [lrange $rerouted 0 19]"

# Fill the gaps, connect the supplies and check
set fill_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_before [$inst getName] 1
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "eco route: $unpowered supply pins left unconnected"
}
check_placement
source $::env(ECO_WIRING_CHECK)
set antennas [check_antennas]
if {$antennas} {
  error "eco route: $antennas antenna violations"
}
write_db $::env(ECO_RESULT)
set output [open $::env(ECO_ROUTE_CHANGES) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![dict exists $fill_before [$inst getName]]} {
    puts $output "fill_added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
foreach name $rerouted {
  puts $output "rerouted $name"
}
close $output
puts "eco route: [dict size $touched] nets routed again, no routing or antenna violations"
