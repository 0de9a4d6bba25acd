# Floorplan and scan check

# Holds a placed partition and the flow's settings to the floorplan and scan
# targets. It reads the placed database, or the DEF named by CHECK_DEF.
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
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
  read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
puts "check: [$block getName], die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"

# Check the flow's settings
foreach {name wanted} {MAX_ROUTING_LAYER M6 TARGET_UTILIZATION 0.54 SCAN_CHAINS 8} {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    fail "setting $name is not $wanted"
  }
}

# Sort the instances
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}

# Utilization over the rows left after macro placement
# The rows are sized for 54% once the clock tree, hold buffers and routing
# repair are in, which added 3% to the placed partition's cell area in the
# routed one (run p12: 4,378.1 um2 placed, 4,525.1 um2 routed, taps in both).
# A placed partition therefore reads near 54 / 1.03 = 52.4%, and is held
# within one point of it. The routed partition is held within one point of
# 54% by scripts/check_utilization.tcl.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
if {$row_area == 0} {
  fail "no rows"
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  puts [format "check: utilization %.1f%% of %.0f um2 of rows" $utilization [expr {$row_area / double([$tech getDbUnitsPerMicron]) ** 2}]]
  if {abs($utilization - 54.0 / 1.03) > 1.0} {
    fail [format "utilization %.1f%% at placement is more than one point from %.1f%%" $utilization [expr {54.0 / 1.03}]]
  }
}

# SRAM row along the north edge, in facing pairs
set planned {u_sram_flow0 R180 u_sram_flow1 MX u_sram_group R180 u_sram_session MX}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros instead of 4"
}
set previous_x -1
foreach {wrapper orient} $planned {
  set found ""
  foreach macro $macros {
    if {[string match "${wrapper}*" [$macro getName]] && [[$macro getMaster] getName] eq "fakeram_256x128"} {
      set found $macro
    }
  }
  if {$found eq ""} {
    fail "no SRAM under $wrapper"
    continue
  }
  set box [$found getBBox]
  if {[$found getOrient] ne $orient} {
    fail "$wrapper is [$found getOrient], planned $orient"
  }
  if {[$box yMax] != [$die yMax]} {
    fail "$wrapper is not flush with the north edge"
  }
  if {[$box xMin] <= $previous_x} {
    fail "$wrapper is out of the west to east order"
  }
  set previous_x [$box xMin]
  puts "check: $wrapper at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient"
}

# Keep-outs round the SRAMs
# No row may come within the halo of a macro, and a placement blockage must
# cover the band, channels included.
set halo [ord::microns_to_dbu 2.0]
set band_bottom [$die yMax]
foreach macro $macros {
  set band_bottom [expr {min($band_bottom, [[$macro getBBox] yMin])}]
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom - $halo} {
    fail "row [$row getName] lies within the halo below the SRAMs"
    break
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= $band_bottom && [$box yMax] >= [$die yMax]} {
    set covered 1
  }
}
if {!$covered} {
  fail "no placement blockage over the SRAM band"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $band_bottom - $halo} {
    fail "cell [$inst getName] lies in the SRAM band"
    break
  }
}

# Every signal pin on the south edge on M5
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [$die yMin]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not on the south edge on M5"
      }
    }
  }
  if {!$placed} {
    fail "pin [$bterm getName] is not placed"
  }
}
puts "check: $pins signal pins"

# Nothing above M6
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Trace the scan chains
# A chain runs from scan_in through repeaters to an SI pin, and from each
# flop's QN to the next SI, until it reaches scan_out. A repeater is any cell
# with one input and one output, since repair uses clock inverters and delay
# cells as well as buffers.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc next_stage {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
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
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$input getNet]
  set length 0
  set end ""
  while {1} {
    set stage [next_stage $net]
    if {![llength $stage]} {
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    if {$length > $flop_count} {
      fail "chain $chain loops"
      break
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
  }
  lappend lengths $length
  incr chained $length
  puts "check: chain $chain has $length flops"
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
