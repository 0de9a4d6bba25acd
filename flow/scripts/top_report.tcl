# Top placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/top_place.rpt w]
puts "top_report: writing $::env(REPORTS_DIR)/top_place.rpt"

# Count cells and row area
set cells 0
set cell_area 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $report [format "die              %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report "macros           $macros"
puts $report "standard cells   $cells, and $taps tap and end cells"
puts $report [format "cell area        %.1f um2" [expr {$cell_area / double($dbu * $dbu)}]]
puts $report [format "row area         %.1f um2" [expr {$row_area / double($dbu * $dbu)}]]
puts $report [format "utilization      %.1f %%" [expr {100.0 * $cell_area / $row_area}]]

# Slack by capturing clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    error "top_report: no setup path ends on $name"
  }
  puts $report [format "setup %-11s WNS %8.1f ps  TNS %10.1f ps  over %d endpoints" $name $worst $total [llength $paths]]
}
close $report

# Worst paths
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/top_place.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/top_place.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/top_place_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_part*}]] -group_path_count 5 -digits 1 \
  >> $::env(REPORTS_DIR)/top_place_paths.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/top_place.rpt
puts [exec cat $::env(REPORTS_DIR)/top_place.rpt]
