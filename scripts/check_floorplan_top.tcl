# Top floorplan and scan check

# Holds the placed top and the flow's settings to the floorplan and scan
# targets. It reads the placed database, or the DEF named by CHECK_DEF.
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# Read the layout
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "check: %s, die %.3f x %.3f um" [$block getName] $die_width $die_height]

# Check the flow's settings
foreach {name wanted} {MAX_ROUTING_LAYER M7 TOP_ASPECT 2.4} {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    fail "setting $name is not $wanted"
  }
}

# Outline at 2.4:1 with the south edge long
set aspect [expr {$die_width / $die_height}]
puts [format "check: outline %.3f:1" $aspect]
if {abs($aspect - 2.4) > 0.024} {
  fail [format "outline is %.3f:1, not 2.4:1" $aspect]
}

# Find the partitions and the bank SRAMs
set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ure_partition"} {
    fail "no partition $name"
  } else {
    lappend partitions $inst
  }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_bank* [$inst getName]]} {
    lappend banks $inst
  }
}
if {[llength $partitions] != 4 || [llength $banks] != 4} {
  fail "found [llength $partitions] partitions and [llength $banks] bank SRAMs, expected 4 of each"
} else {

  # Partition row, orientations and south strip
  set row [lmap inst $partitions { [$inst getBBox] yMin }]
  foreach inst $partitions wanted {R0 R0 MY MY} {
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] is [$inst getOrient], not $wanted"
    }
    if {[[$inst getBBox] yMin] != [lindex $row 0]} {
      fail "[$inst getName] is out of the partition row"
    }
  }
  set strip [microns [lindex $row 0]]
  puts [format "check: south strip %.3f um high" $strip]
  if {$strip < 30.0} {
    fail [format "south strip is %.3f um high, under 30 um" $strip]
  }

  # West column
  set west [microns [[[lindex $partitions 0] getBBox] xMin]]
  puts [format "check: west column %.3f um wide" $west]
  if {$west < 10.0 || $west > 15.0} {
    fail [format "west column is %.3f um wide, outside 10 to 15 um" $west]
  }

  # Bank stacks facing the spine
  # fakeram pins lie on the west edge, so the west stack is mirrored.
  set stacks {}
  foreach inst $banks {
    dict lappend stacks [[$inst getBBox] xMin] $inst
  }
  set edges [lsort -integer [dict keys $stacks]]
  if {[llength $edges] != 2} {
    fail "bank SRAMs stand in [llength $edges] columns, not in two stacks"
  } else {
    foreach edge $edges wanted {MY R0} {
      foreach inst [dict get $stacks $edge] {
        if {[$inst getOrient] ne $wanted} {
          fail "[$inst getName] is [$inst getOrient], so its pins face away from the spine"
        }
      }
    }
    set bank_west [lindex $edges 0]
    set bank_east [[[lindex [dict get $stacks [lindex $edges 1]] 0] getBBox] xMax]
    puts [format "check: bank column %.3f to %.3f um, spine %.3f um" [microns $bank_west] [microns $bank_east] \
      [microns [expr {[lindex $edges 1] - [[[lindex [dict get $stacks $bank_west] 0] getBBox] xMax]}]]]

    # Channels between neighbours
    set order [list [[lindex $partitions 0] getBBox] [[lindex $partitions 1] getBBox] \
      [list $bank_west $bank_east] [[lindex $partitions 2] getBBox] [[lindex $partitions 3] getBBox]]
    set spans [lmap box $order {
      if {[llength $box] == 2} { set box } else { list [$box xMin] [$box xMax] }
    }]
    set names {u_part0 u_part1 "the bank column" u_part2 u_part3}
    for {set index 1} {$index < 5} {incr index} {
      set channel [microns [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
      set pair "[lindex $names [expr {$index - 1}]] and [lindex $names $index]"
      puts [format "check: channel %.3f um between %s" $channel $pair]
      if {$channel < 0 || $channel > 12.0} {
        fail [format "channel between %s is %.3f um, outside 0 to 12 um" $pair $channel]
      }
    }
  }
}

# Pin sides
# Descriptor and verdict pins go south, everything else west.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "$name has no place"
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side other
  }
  set wanted [expr {[string match desc* $name] || [string match verdict* $name] ? "south" : "west"}]
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not the $wanted"
  }
}

# Routing and supply layers
# Signals stay on M7 and below, the mesh is on M8 and M9, and the supply
# pins are the bump footprints on M9.
set top_signal_layer [[ord::get_db_tech] findLayer M7]
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply ? [$layer getName] ne "M9" : [$layer getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
        fail "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
}

# Utilization of the rows
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
if {$row_area == 0} {
  fail "no rows"
} else {
  puts [format "check: utilization %.1f%% of %.0f um2 of rows" [expr {100.0 * $cell_area / $row_area}] \
    [expr {$row_area / double([$block getDbUnitsPerMicron]) ** 2}]]
}

# Trace the top chains
# A chain runs from scan_in through repeaters to an SI pin, and from each
# flop's QN to the next SI, until it reaches scan_out. A repeater is any
# cell with one signal input and one output.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

# A flop with an asynchronous set or clear takes scan through a multiplexer
# on its D pin, whose B1 pin is then the chain's next stage.
proc muxed_flop {mux} {
  foreach output [$mux getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc next_stage {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match scan_mux_* [$inst getName]] && [[$iterm getMTerm] getName] eq "B1"} {
        return [list flop [muxed_flop $inst]]
      }
      if {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
  }
  return {}
}

set flop_count 0
set plain {}
set muxed {}
foreach inst [$block getInsts] {
  if {[string match scan_mux_* [$inst getName]]} {
    set flop [muxed_flop $inst]
    if {$flop eq ""} {
      fail "scan multiplexer [$inst getName] drives no flop"
    } else {
      dict set muxed [$flop getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [dict exists $muxed [$inst getName]]} {
    incr flop_count
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
puts "check: [dict size $muxed] flops behind scan multiplexers"
if {[llength $plain] != 2 || [llength [lsearch -all -inline -glob $plain u_test_clocks.*]] != 2} {
  fail "flops without scan are not just the two divider flops: $plain"
}

set lengths {}
set chained 0
for {set port 32} {$port < 40} {incr port} {
  set input [$block findBTerm "scan_in\[$port\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$port\] is missing or unconnected"
    continue
  }
  set net [$input getNet]
  set length 0
  set end ""
  set last ""
  while {1} {
    set stage [next_stage $net]
    if {![llength $stage]} break
    lassign $stage kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set last $object
    incr length
    if {$length > $flop_count} {
      fail "chain $port loops"
      break
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$end ne "scan_out\[$port\]"} {
    fail "chain from scan_in\[$port\] ends at '$end' after $length flops"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $port ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
  puts "check: chain $port has $length flops"
}
if {$chained != $flop_count} {
  fail "$chained of $flop_count scan flops are on the chains"
}
if {[llength $lengths] == 8} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || $longest - $shortest > 0.05 * $longest} {
    fail "chains differ by more than 5% ($shortest to $longest flops)"
  }
}

# Write the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "check: $verdict, [llength $failures] failures"
if {[info exists ::env(CHECK_VERDICT)]} {
  set file [open $::env(CHECK_VERDICT) w]
  puts $file $verdict
  close $file
}
