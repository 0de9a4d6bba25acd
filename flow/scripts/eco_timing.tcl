# Functional ECO on the routed top: timing of the changed logic

# One mode and corner a session, as in sign-off. The report gives the worst
# setup and hold of the whole top, of the paths that start or end at the
# ECO's cells or pass through them, and of the AHB-Lite ports.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc [dict get {func ure_top.sdc shift ure_top_shift.sdc capture ure_top_capture.sdc} $mode]
set report [open $::env(TIMING_REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Read the corner, the layout and its parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TIMING_DATABASE)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_ROOT)/constraints/$sdc
set_propagated_clock [all_clocks]

# Read the ECO's cells, none for the released top
set cells {}
if {$::env(TIMING_CHANGES) ne ""} {
  set input [open $::env(TIMING_CHANGES)]
  while {[gets $input line] >= 0} {
    if {[regexp {^(?:added|retyped) (\S+) } $line -> name]} {
      lappend cells $name
    }
  }
  close $input
  if {![llength $cells]} {
    error "eco timing: no added cells listed in $::env(TIMING_CHANGES)"
  }
}

# Find the worst slack of some paths, INF where none is constrained
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return INF
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  format %.1f $worst
}

note [format "eco timing: %s %s top: setup %s ps, hold %s ps" $mode $corner [worst max] [worst min]]
if {[llength $cells]} {
  set pins [get_pins -of_objects [get_cells $cells]]
  note [format "eco timing: %s %s ECO cells: setup %s ps, hold %s ps" $mode $corner \
    [worst max -through $pins] [worst min -through $pins]]
  report_checks -path_delay max -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::env(TIMING_REPORT).paths
  report_checks -path_delay min -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    >> $::env(TIMING_REPORT).paths
}
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
note [format "eco timing: %s %s AHB-Lite inputs: setup %s ps, hold %s ps; outputs: setup %s ps, hold %s ps" \
  $mode $corner [worst max -from $ahb_inputs] [worst min -from $ahb_inputs] \
  [worst max -to $ahb_outputs] [worst min -to $ahb_outputs]]

# Check the slew and load limits
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators -digits 1}
set faults [regexp -all {VIOLATED} $limits]
foreach line [split $limits \n] {
  if {[string match *VIOLATED* $line]} {
    note "eco timing: $mode $corner limit: [string trim $line]"
  }
}
note "eco timing: $mode $corner done, $faults slew or load limits missed"
close $report
