# Flat timing across the hierarchy

# One mode at one corner per session. With both corners loaded, a generated
# clock's latency mixes them, so the shift phases would be judged on slow
# data against a fast strobe.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)
set report_file $::env(CHECK_REPORT)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "flat timing: FAIL: $text"
}

# Refuse missing inputs
foreach name {CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "flat timing: FAIL: $name names $path, which is missing"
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
puts "flat timing: $top linked, [llength [get_cells -hierarchical *]] cells, $corner corner, mode $mode"
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_BLOCKS)]} {
  foreach instance $::env(CHECK_BLOCKS) {
    if {[llength [get_cells -quiet $instance]] != 1} {
      puts "flat timing: FAIL: no instance $instance in $top"
      exit 1
    }
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
    puts "flat timing: [file tail $::env(CHECK_BLOCK_SPEF)] read under $instance"
  }
}

# Count drivers without parasitics
# Tie cells and outputs that drive nothing have no wire worth extracting.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
  puts "flat timing: FAIL: parasitic annotation report not understood"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts "flat timing: FAIL: annotation report names $name, which is not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  if {[string match TIE* [get_property [get_cells -quiet -of_objects $pin] ref_name]]} {
    continue
  }
  lappend unannotated $name
}
puts "flat timing: $found drivers without parasitics, [llength $unannotated] of them with loads"
if {[llength $unannotated]} {
  fail "drivers without parasitics: [lrange $unannotated 0 9]"
}

# Apply the mode's constraints to the built trees
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Report the reference of the port budgets
# Read flat, the budgets count from the mean clock arrival over every
# register of the hierarchy, the insertion delay that the chip's tree is
# balanced to.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![catch {mean_clock_arrival $name} mean] && $mean > 0} {
    puts [format "flat timing: %s budgets count from %.1f ps, the mean arrival over the hierarchy's registers" $name $mean]
    puts "FIGURE flat_reference_${name}_${mode}_${corner}_ps [format %.1f $mean]"
  }
}

# Report setup and hold
set report [open $report_file w]
puts $report "flat timing of $top, mode $mode, $corner corner"
puts $report "netlists: $::env(CHECK_NETLISTS)"
puts $report "parasitics: $::env(CHECK_SPEF) [expr {[info exists ::env(CHECK_BLOCKS)] ? "and $::env(CHECK_BLOCK_SPEF) under $::env(CHECK_BLOCKS)" : ""}]"
foreach side {max min} check {setup hold} {
  with_output_to_variable worst "report_worst_slack -$side -digits 1"
  with_output_to_variable total "report_tns -$side -digits 1"
  if {![regexp {worst slack (?:min|max) (-?[0-9.]+|INF|-INF)} $worst -> wns]
      || ![regexp {tns (?:min|max) (-?[0-9.]+)} $total -> tns]} {
    puts "flat timing: FAIL: slack report not understood: $worst $total"
    exit 1
  }
  with_output_to_variable ends "report_checks -path_delay $side -format end -slack_max -0.0001 \
    -group_path_count 100000 -endpoint_path_count 1"
  set failing [regexp -all -line {VIOLATED} $ends]
  set line [format "flat timing: %s %s %s: WNS %s ps, TNS %s ps, %d failing endpoints" $mode $corner $check $wns $tns $failing]
  puts $line
  puts $report $line
  puts "FIGURE flat_timing_${mode}_${corner}_${check}_wns_ps $wns"
  if {$wns eq "INF" || $wns eq "-INF"} {
    fail "$check has no constrained path"
  } elseif {$wns < 0} {
    fail "$check misses by [expr {-$wns}] ps at $failing endpoints"
  }
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file

# Judge
if {[llength $failures]} {
  puts "flat timing: $mode $corner FAIL, see $report_file"
  exit 1
}
puts "flat timing: $mode $corner PASS"
