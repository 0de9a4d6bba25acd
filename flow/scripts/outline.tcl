# Partition outline

# The outline is sized from the netlist before the floorplan is made. The rows
# hold the standard cells at the target utilization, once scan, taps, the
# clock tree and repair are in. The width is the one that gives the smallest
# die (specification, Floorplan), and the four SRAMs share it with one pin
# channel for each facing pair. The height is the SRAM band plus the rows.
# Utilization counts standard cells with taps, tree and buffers, without fill,
# over the rows left after the macros are placed.
#
# The top's die is the 25 um south strip plus the partition, in whole rows,
# at 2.4:1, and its area goal bounds the partition's height: the rows stop
# where one more would take the top past its goal.
set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Sum the cell area and the cost of scan
set cell_area 0.0
set scan_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}

# Tree, repair and hold buffers grow the scan netlist
# In the routed partition of run p11 they added 7.4% to it (4,477.6 um2
# against 4,169.3 um2, without taps), with the chains ordered by clock leaf.
set growth 0.074
set utilization $::env(TARGET_UTILIZATION)
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

# SRAM band
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set band [expr {$macro_height + $::env(MACRO_HALO)}]
set band_rows [expr {int(ceil($band / $row_height))}]
set band_height [expr {$band_rows * $row_height}]

# Width from the smallest die
# The die is A = 2.4 times as wide as it is tall. Its width is four
# partitions w and F = TOP_FIXED_WIDTH of west column, channels and bank
# column; its height is the strip S, the band B and the rows R / w:
#   4 w + F = A (B + R / w + S),  so  4 w^2 + (F - A (B + S)) w - A R = 0.
# The SRAM row with the narrowest pin channels bounds w from below.
set aspect $::env(TOP_ASPECT)
set fixed $::env(TOP_FIXED_WIDTH)
set strip $::env(TOP_STRIP)
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set pairs [expr {[llength $macros] / 2}]
set narrowest [expr {[llength $macros] * $macro_width + $pairs * $::env(SRAM_CHANNEL_MIN)}]
set row_area [expr {$placed_area / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set b [expr {$fixed - $aspect * ($band_height + $strip)}]
  set raw_width [expr {(-$b + sqrt($b * $b + 16.0 * $aspect * $row_area)) / 8.0}]
  set raw_width [expr {max($raw_width, $narrowest)}]
  set width [expr {round($raw_width / $site_width) * $site_width}]
  # Taps, one per distance along each row plus the end caps
  set taps_per_row [expr {ceil($width / $::env(TAP_DISTANCE)) + 2}]
  set rows [expr {int(ceil($row_area / $width / $row_height))}]
  set row_area [expr {($placed_area + $rows * $taps_per_row * $tap_area) / $utilization}]
}
set rows [expr {int(ceil($row_area / $width / $row_height))}]
set channel [expr {($width - [llength $macros] * $macro_width) / $pairs}]

# Hold the top within its area goal
set strip_rows [expr {int(ceil($strip / $row_height - 1e-6))}]
set top_rows [expr {$strip_rows + $band_rows + $rows}]
while {$top_rows * $row_height * $aspect * $top_rows * $row_height > $::env(TOP_AREA_GOAL)} {
  incr rows -1
  incr top_rows -1
}
set height [expr {($rows + $band_rows) * $row_height}]

puts [format "outline: %d cells of %.1f um2, %d flops adding %.1f um2 for scan" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area $flop_count $scan_area]
puts [format "outline: %.1f um2 expected after tree and repair, %.1f um2 of rows at %.0f%%" \
  $placed_area [expr {$rows * $row_height * $width}] [expr {$utilization * 100}]]
puts [format "outline: %.3f x %.3f um (SRAM band %.2f um, %d rows below it), %.0f um2, pin channels %.3f um" \
  $width $height $band $rows [expr {$width * $height}] $channel]
puts [format "outline: the top's die about %.2f x %.2f um" \
  [expr {$top_rows * $row_height * $::env(TOP_ASPECT)}] [expr {$top_rows * $row_height}]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
