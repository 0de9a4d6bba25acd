# Hold-buffer share of cell area

# Hold buffers are the buffers and delay cells that hold repair names hold*.
# The flow constraints leave scan_en free, so one repair serves every mode and
# one count covers them all. Cell area leaves out macros, taps, fill and decap.
set database $::env(SHARE_DATABASE)
set limit 10.0
set failures {}
set report [open $::env(REPORTS_DIR)/$::env(SHARE_NAME).rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Read the layout
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the areas
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters $name
  }
}

# Judge the share
if {$cell_area <= 0} {
  lappend failures "no standard cells in $database"
  set share 100.0
} else {
  set share [expr {100.0 * $hold_area / $cell_area}]
}
note [format "hold share: %s: %d hold buffers, %.1f um2 of %.1f um2 cell area, %.2f%% (limit %.0f%%)" \
  [file tail $database] $hold_count $hold_area $cell_area $share $limit]
dict for {name count} $masters {
  note "  $name $count"
}
if {$share > $limit} {
  lappend failures [format "hold buffers take %.2f%% of cell area, over %.0f%%" $share $limit]
}

# Write the verdict
foreach failure $failures {
  note "FAIL $failure"
}
close $report
set verdict [open $::env(CHECK_VERDICT) w]
puts $verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $verdict
