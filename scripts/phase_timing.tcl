# Setup and hold between the shift phases

# One mode at one corner per session, for the reason given in
# flat_timing.tcl. Each pair of clocks gets the worst setup and hold slack
# of the paths that it launches and captures, scan ports included.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)
set clocks $::env(CHECK_PHASE_CLOCKS)
set report_file $::env(CHECK_REPORT)
set failures 0

# Refuse missing inputs
foreach name {CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "phase timing: FAIL: $name names $path, which is missing"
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
read_spef $::env(CHECK_SPEF)
foreach instance $::env(CHECK_BLOCKS) {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "phase timing: FAIL: no instance $instance in $top"
    exit 1
  }
  read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
}
puts "phase timing: $top linked, [llength [get_cells -hierarchical *]] cells, $corner corner, mode $mode"

# Apply the mode's constraints to the built trees
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "phase timing: FAIL: $mode defines no clock $clock"
    exit 1
  }
}

# Worst slack of every launching and capturing pair
# Slack comes in the libraries' time unit, which is ps for this kit.
set report [open $report_file w]
puts $report "phase timing of $top, mode $mode, $corner corner"
puts $report [format "%-14s %-14s %12s %12s" launch capture "setup (ps)" "hold (ps)"]
foreach launch $clocks {
  foreach capture $clocks {
    set worst {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1 -endpoint_path_count 1]
      set slack ""
      foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      lappend worst $slack
    }
    lassign $worst setup hold
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    set shown [lmap value $worst { expr {$value eq "" ? "none" : [format %.1f $value]} }]
    set line [format "%-14s %-14s %12s %12s" $launch $capture {*}$shown]
    puts "phase timing: $line"
    puts $report $line
    foreach check {setup hold} value $shown {
      puts "FIGURE phase_timing_${mode}_${corner}_${launch}_${capture}_${check}_ps $value"
      if {$value ne "none" && $value < 0} {
        puts "phase timing: FAIL: $check from $launch to $capture misses by [expr {-$value}] ps"
        incr failures
      }
    }
  }
}

# Report the forwarded phase against the registers of phase 0
# The scan port budgets count from the mean arrival of phase 0 over its
# registers, and the tester strobes from test_phase0_out.
if {[llength [get_ports -quiet test_phase0_out]]} {
  set forwarded [get_property [sta::get_port_pin [get_ports test_phase0_out]] arrival_max_rise]
  if {[catch {mean_clock_arrival test_phase0} registers] || $forwarded eq "" || $registers <= 0} {
    puts "phase timing: FAIL: no arrival for test_phase0_out or for the registers of test_phase0"
    incr failures
  } else {
    set line [format "test_phase0_out at its pin %.1f ps, test_phase0 at its registers %.1f ps (mean), difference %.1f ps" \
      $forwarded $registers [expr {$registers - $forwarded}]]
    puts "phase timing: $line"
    puts $report $line
    puts "FIGURE phase_timing_${mode}_${corner}_forwarded_ps [format %.1f $forwarded]"
    puts "FIGURE phase_timing_${mode}_${corner}_phase0_registers_ps [format %.1f $registers]"
  }
}
close $report

# Judge
if {$failures} {
  puts "phase timing: $mode $corner FAIL, see $report_file"
  exit 1
}
puts "phase timing: $mode $corner PASS"
