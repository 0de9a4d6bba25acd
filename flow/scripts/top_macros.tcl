# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc microns {value} {
  upvar dbu dbu
  expr {$value / double($dbu)}
}

# Find the partitions and the bank SRAMs
set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top_macros: no partition instance $name"
  }
  lappend partitions $inst
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_bank* [$inst getName]]} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 4} {
  error "top_macros: found [llength $banks] bank SRAMs under u_bank*, expected 4"
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] { lindex $pair 1 }]

set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set sram_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_STRIP)

# Place the row west to east
# u_part2 and u_part3 are mirrored so that all four sit with their pins in
# the same order relative to the bank column.
set x $::env(TOP_WEST_COLUMN)
foreach inst [lrange $partitions 0 1] {
  place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
  set x [expr {$x + $partition_width + $channel}]
}

# Stack the banks with their pins facing the spine
# Both stacks end just under the north edge, so the strip passes under
# them. Each SRAM starts on a row, and 84 um is no whole number of rows.
# The spine takes the width that the partitions and channels leave.
set spine [expr {$die_width - $::env(TOP_EAST_MARGIN) - $x - 2 * ($partition_width + $channel) - 2 * $sram_width}]
puts [format "top_macros: spine %.3f um wide" $spine]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set sram_pitch [expr {ceil($sram_height / $row) * $row}]
set bottom [expr {floor(($die_height - $sram_pitch - $sram_height) / $row) * $row}]
set spine_east [expr {$x + $sram_width + $spine}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $x $bottom] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $x [expr {$bottom + $sram_pitch}]] -orientation MY
place_macro -macro_name [[lindex $banks 2] getName] -location [list $spine_east $bottom] -orientation R0
place_macro -macro_name [[lindex $banks 3] getName] -location [list $spine_east [expr {$bottom + $sram_pitch}]] -orientation R0
set x [expr {$spine_east + $sram_width + $channel}]

foreach inst [lrange $partitions 2 3] {
  place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation MY
  set x [expr {$x + $partition_width + $channel}]
}

foreach inst [concat $partitions $banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "top_macros: %-28s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Fence the AHB-Lite slave's registers into the west column
# Its pins are on the west edge and its read data leaves from registers, so
# the placer must keep those registers beside the pins rather than beside the
# partitions and banks whose data they take. Only registers keep the slave's
# name after synthesis, and its logic follows them.
set column [expr {round($::env(TOP_WEST_COLUMN) * $dbu)}]
set region [odb::dbRegion_create $block ahb_slave]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] [$die yMin] [expr {[$die xMin] + $column}] [$die yMax]
set group [odb::dbGroup_create $region ahb_slave]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_ahb_slave.* [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
if {$fenced == 0} {
  error "top_macros: no AHB-Lite slave registers to fence"
}
puts "top_macros: $fenced AHB-Lite slave registers fenced into the west column"
