# Final timing of one mode

# Each corner gets its own reading of the parasitics, as in sign-off.
set mode $::env(FINAL_MODE)
set results $::env(RESULTS_DIR)
set corners {slow fast}
set report [open $::env(REPORTS_DIR)/final_timing_$mode.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Read the corners and the routed layout
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $results/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ure_partition_$mode.sdc
set_propagated_clock [all_clocks]

# Sum the endpoint slacks of one corner and side
proc endpoint_slacks {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end \
    -group_path_count 100000 -endpoint_path_count 1 -digits 3]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 950 "final timing: no $side paths at the $corner corner in $::mode"
  }
  list $worst $total $failing
}

# Report slack, latency and skew at each corner
note "final timing: mode $mode, [file tail $results/6_final.spef] read for each corner"
foreach corner $corners {
  lassign [endpoint_slacks $corner max] setup setup_total setup_failing
  lassign [endpoint_slacks $corner min] hold hold_total hold_failing
  note [format "  %-5s setup WNS %8.1f ps, TNS %9.1f ps, %d failing; hold WNS %8.1f ps, TNS %9.1f ps, %d failing" \
    $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
  note [format "  %-5s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/final_timing_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/final_timing_$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/final_timing_$mode.rpt
close $report
puts "final timing: $mode written to $::env(REPORTS_DIR)/final_timing_$mode.rpt"
