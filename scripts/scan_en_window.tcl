# Timed window for scan_en between phase 3 and phase 0

# The scan protocol lets scan_en change only between a rising edge of phase
# 3 and the next rising edge of phase 0. Every test constraint set holds
# scan_en constant, so sign-off times no path from it. This session leaves
# scan_en free, launches it at phase 3's edge as it reaches the registers
# (input delay 0 against the register nearest the phase's mean arrival),
# and reads the setup and hold slack of every path from it, one capturing
# phase at a time:
#   - setup slack S_k: how much later than phase 3's edge scan_en may change
#     and still reach the flops, clock gates and SRAM enables of phase k
#     before their next edge (phase 0's edge is 2.5 ns later, the others
#     5, 7.5 and 10 ns).
#   - hold slack H_k: how much earlier than phase 3's edge it may change
#     without reaching phase k's cells before the edge that they take at
#     or before phase 3's.
# The window in which scan_en may change opens at -min(H_k) and closes at
# min(S_k), both in ps after phase 3's edge at the registers. The check
# fails when the window is empty, when a phase reached by no path from
# scan_en, or when any report is not understood. One corner per session,
# since with both loaded a generated clock's latency mixes them.
set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)
set report_file $::env(CHECK_REPORT)
set phases $::env(CHECK_PHASE_CLOCKS)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "scan_en window: FAIL: $text"
}

# Refuse missing inputs
# Parasitics are left out only where CHECK_NO_PARASITICS is 1, which only
# the bad input's small netlist sets.
set no_parasitics [expr {[info exists ::env(CHECK_NO_PARASITICS)] && $::env(CHECK_NO_PARASITICS) eq "1"}]
set inputs {CHECK_LIBS CHECK_NETLISTS CHECK_SDC}
if {!$no_parasitics} {
  lappend inputs CHECK_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "scan_en window: FAIL: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "scan_en window: FAIL: $name names $path, which is missing"
      exit 1
    }
  }
}

# Read the corner's cells, every level's netlist and parasitics
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top
puts "scan_en window: $top linked, [llength [get_cells -hierarchical *]] cells, $corner corner"
if {$no_parasitics} {
  puts "scan_en window: no parasitics read (CHECK_NO_PARASITICS=1)"
} else {
  read_spef $::env(CHECK_SPEF)
  if {[info exists ::env(CHECK_BLOCKS)]} {
    foreach instance $::env(CHECK_BLOCKS) {
      if {[llength [get_cells -quiet $instance]] != 1} {
        puts "scan_en window: FAIL: no instance $instance in $top"
        exit 1
      }
      read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
      puts "scan_en window: [file tail $::env(CHECK_BLOCK_SPEF)] read under $instance"
    }
  }
}

# Test constraints with scan_en free, launched at phase 3's edge
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
  puts "scan_en window: FAIL: $top has no port scan_en"
  exit 1
}
set_input_delay {*}[at_mean_arrival test_phase3] 0 $port
puts "scan_en window: scan_en launched at test_phase3's mean arrival at the registers"

# Worst slack from scan_en into one phase
# Returns the slack in ps and the path's endpoint, or fails the check.
proc worst_from_scan_en {phase side} {
  with_output_to_variable text "report_checks -from [get_ports scan_en] -to [get_clocks $phase] \
    -path_delay $side -digits 1 -format full"
  if {[string match "*No paths found*" $text]} {
    fail "no [expr {$side eq "max" ? "setup" : "hold"}] path from scan_en into $phase"
    return {}
  }
  if {![regexp {Endpoint: (\S+)} $text -> endpoint]
      || ![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    fail "report from scan_en into $phase ($side) not understood"
    return {}
  }
  return [list $slack $endpoint]
}

# Read each phase
set report [open $report_file w]
puts $report "scan_en window of $top, $corner corner, scan_en launched at test_phase3's edge"
puts $report "netlists: $::env(CHECK_NETLISTS)"
set close {}
set open {}
foreach phase $phases {
  if {[llength [get_clocks -quiet $phase]] != 1} {
    fail "no clock $phase"
    continue
  }
  set setup [worst_from_scan_en $phase max]
  set hold [worst_from_scan_en $phase min]
  if {![llength $setup] || ![llength $hold]} {
    continue
  }
  lassign $setup setup_slack setup_end
  lassign $hold hold_slack hold_end
  set line [format "scan_en window: %s %s: setup %.1f ps (%s), hold %.1f ps (%s)" \
    $corner $phase $setup_slack $setup_end $hold_slack $hold_end]
  puts $line
  puts $report $line
  if {$close eq "" || $setup_slack < $close} {
    set close $setup_slack
  }
  if {$open eq "" || -$hold_slack > $open} {
    set open [expr {-$hold_slack}]
  }
}
if {$close eq "" || $open eq ""} {
  fail "no phase gave both slacks"
} else {
  set line [format "scan_en window: %s: scan_en may change from %.1f ps to %.1f ps after test_phase3's edge, %.1f ps wide" \
    $corner $open $close [expr {$close - $open}]]
  puts $line
  puts $report $line
  puts "FIGURE scan_en_window_${corner}_open_ps [format %.1f $open]"
  puts "FIGURE scan_en_window_${corner}_close_ps [format %.1f $close]"
  if {$close <= $open} {
    fail "the window is empty: the last change that meets setup comes [format %.1f [expr {$open - $close}]] ps before the first that meets hold"
  }
}
puts $report ""
close $report
foreach phase $phases {
  if {[llength [get_clocks -quiet $phase]] == 1} {
    report_checks -from [get_ports scan_en] -to [get_clocks $phase] -path_delay max -fields {slew cap fanout} \
      -digits 1 >> $report_file
    report_checks -from [get_ports scan_en] -to [get_clocks $phase] -path_delay min -fields {slew cap fanout} \
      -digits 1 >> $report_file
  }
}

# Judge
if {[llength $failures]} {
  puts "scan_en window: $corner FAIL, see $report_file"
  exit 1
}
puts "scan_en window: $corner PASS"
