# Partition utilization check

# Utilization counts every standard cell with taps, the clock tree, repair
# and hold buffers, and leaves out fill and decap, over the rows that remain
# after macro placement. It is judged on the routed partition, where all of
# these are in.
set database $::env(UTILIZATION_DATABASE)
set target 54.0
set tolerance 1.0
set failures {}

# Read the layout
if {![file readable $database]} {
  puts "utilization: FAIL: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the standard cells
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  }
  incr cells
}

# Sum the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Judge
if {$row_area <= 0 || $cells == 0} {
  lappend failures "no rows or no standard cells in $database"
  set utilization 0.0
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
}
puts [format "utilization: %s: %d cells of %.1f um2 (taps %.1f um2) over %.1f um2 of rows, %.2f%% (target %.0f%% within %.0f)" \
  [file tail $database] $cells $cell_area $tap_area $row_area $utilization $target $tolerance]
puts "FIGURE partition_utilization_pct [format %.2f $utilization]"
if {abs($utilization - $target) > $tolerance} {
  lappend failures [format "utilization %.2f%% is more than %.0f point from %.0f%%" $utilization $tolerance $target]
}

# Write the verdict
foreach failure $failures {
  puts "utilization: FAIL: $failure"
}
set verdict [open $::env(CHECK_VERDICT) w]
puts $verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $verdict
