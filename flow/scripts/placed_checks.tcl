# Placed partition checks

# Timing is judged at the slow corner in functional mode, with the scan flops,
# clock gates, derates and uncertainty of the sign-off constraints. Anything
# that can't be read or run counts as a failure.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set database $results/3_6_place_repair_timing.odb
set constraints $::env(PROJECT_ROOT)/constraints/ure_partition_func.sdc
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
set report_file $reports/placed_checks.rpt
set failures {}
file mkdir $reports
set report [open $report_file w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Read the slow corner and the placed database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Treat a query that matches nothing as an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $constraints} message]} {
  lappend failures "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename unchecked_$command $command
}

# Check constraints and endpoints
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup: unconstrained endpoints, missing delays, loops or unclocked registers"
}

# Report slack at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
note [format "timing: slow corner, %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" [file tail $constraints] $wns $tns $hold]
if {$wns < -47} {
  note "timing: WNS misses the placement target of -47 ps"
}
note "timing: worst endpoints (start, end, slack in ps)"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  note [format "  %-50s %-50s %8.1f" $start $end [sta::time_sta_ui [$path slack]]]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/placed_worst_paths.rpt

# Check placement legality
if {[catch {check_placement -verbose} count]} {
  lappend failures "check_placement: $count"
} elseif {$count ne "" && $count > 0} {
  lappend failures "check_placement: $count violations"
}

# Check each macro against the die and the others
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$macro getName] leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

# Check that every supply pin reaches its grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq [expr {$net eq "VDD" ? "POWER" : "GROUND"}] && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# Check the scan enable tree
# Walk the repeaters from the port, any cell of one input and one output, and
# keep the largest fan-out of any net.
proc repeater {inst} {
  set pins [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getIoType] : [continue]}
  }]
  expr {[lsort $pins] eq {INPUT OUTPUT} && ![[$inst getMaster] isSequential]}
}
set front [list [$block findNet scan_en]]
set largest 0
set sinks 0
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  set largest [expr {max($largest, $loads)}]
}
note "scan: scan_en reaches $sinks pins, largest fan-out of its tree $largest"
if {$largest > 128} {
  lappend failures "scan: scan_en has a net of $largest loads, so no buffer tree"
}

# Count cells and thresholds
set cells 0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
note [format "cells: %d placed, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (target at most 35%%)" $cells \
  [expr {100.0 * [dict get $flavors L] / $cells}] [expr {100.0 * [dict get $flavors R] / $cells}] \
  [expr {100.0 * [dict get $flavors SL] / $cells}]]

# Write the verdict
foreach failure $failures {
  note "FAIL $failure"
}
close $report
set verdict [open $::env(CHECK_VERDICT) w]
puts $verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $verdict
