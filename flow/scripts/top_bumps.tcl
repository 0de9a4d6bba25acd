# Bump pins and feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0

# Collect the M9 straps of each supply
# The grid builder leaves pins where the straps meet the die edge. They go,
# so that the supply enters only at the bumps.
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
    $bterm setIoType INOUT
    $bterm setSigType [[$block findNet $name] getSigType]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$box xMin] [$box xMax]]
    }
  }
}

# Pin and feed each bump on the straps of its own net under its pad
# Bumps sit on the 50 um grid with VDD and VSS alternating in both
# directions. Each strap under a pad gets a pin of the pad's height, and
# three feed points along it spread the bump's current over the footprint
# instead of feeding the whole strap.
set points [dict create VDD {} VSS {}]
for {set column 0} {$pitch / 2 + $column * $pitch + $pad / 2 <= $die_width} {incr column} {
  for {set row 0} {$pitch / 2 + $row * $pitch + $pad / 2 <= $die_height} {incr row} {
    set x [expr {$pitch / 2 + $column * $pitch}]
    set y [expr {$pitch / 2 + $row * $pitch}]
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap $straps($name) {
      lassign $strap center bottom top west east
      if {abs($center - $x) > $pad / 2 || $y < $bottom || $y > $top} continue
      set bpin [odb::dbBPin_create [$block findBTerm $name]]
      odb::dbBox_create $bpin $m9 $west [expr {round(($y - $pad / 2) * $dbu)}] $east [expr {round(($y + $pad / 2) * $dbu)}]
      $bpin setPlacementStatus FIRM
      foreach offset {-5.0 0.0 5.0} {
        dict lappend points $name [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
      }
      incr found
    }
    if {!$found} {
      error "top_bumps: no $name strap under the bump at $x $y"
    }
  }
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "\[power\]"
foreach name {VDD VSS} {
  puts $file "sources.$name = \[\n  [join [dict get $points $name] ",\n  "],\n\]"
  puts "top_bumps: [llength [dict get $points $name]] feed points on $name"
}
close $file
