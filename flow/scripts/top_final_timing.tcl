# Final timing of the top in one mode and corner

# Each corner is read in a session of its own, as in sign-off, since with
# both loaded the shift phases' latency mixes the corners.
set mode $::env(FINAL_MODE)
set corner $::env(FINAL_CORNER)
set results $::env(RESULTS_DIR)
set sdc [dict get {func ure_top.sdc shift ure_top_shift.sdc capture ure_top_capture.sdc} $mode]
set report [open $::env(REPORTS_DIR)/top_final_timing_${mode}_$corner.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Read the corner and the routed layout
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_ROOT)/constraints/$sdc
set_propagated_clock [all_clocks]

# Sum the endpoint slacks of one side
proc endpoint_slacks {side} {
  with_output_to_variable text [list report_checks -path_delay $side -format end \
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
    utl::error FLW 980 "final timing: no $side paths at the $::corner corner in $::mode"
  }
  list $worst $total $failing
}

# Report slack and the mean clock arrival of each clock
lassign [endpoint_slacks max] setup setup_total setup_failing
lassign [endpoint_slacks min] hold hold_total hold_failing
note [format "  %-5s setup WNS %8.1f ps, TNS %9.1f ps, %d failing; hold WNS %8.1f ps, TNS %9.1f ps, %d failing" \
  $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {mean_clock_arrival $name} mean] || $mean == 0} {
    continue
  }
  note [format "  %-5s %-12s mean clock arrival at the top's registers %.1f ps" $corner $name $mean]
}
report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/top_final_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/top_final_timing_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/top_final_timing_${mode}_$corner.rpt
close $report
puts "final timing: $mode at the $corner corner written to $::env(REPORTS_DIR)/top_final_timing_${mode}_$corner.rpt"
