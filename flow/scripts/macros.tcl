# SRAM placement

# The four SRAMs sit in one row along the north edge, in two pairs. Their pins
# are all on the left edge (M4), so the west macro of each pair is turned
# (R180) and both pin edges face the pair's channel. The backs of the two pairs
# abut in the middle. Both macros are flipped top to bottom (R180 and MX), so
# the clock, enable and address pins lie at the south end, 2 um above the
# rows, and the clock buffer can stand at the clock pin.
set block [ord::get_db_block]
set die [$block getDieArea]
set top [$die yMax]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# Find the SRAMs by master
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 910 "macros: expected 4 fakeram_256x128, found [llength $srams]"
}

# Order them west to east
set order {u_sram_flow0 u_sram_flow1 u_sram_group u_sram_session}
# The outline leaves one pin channel for each facing pair
set macro_total 0
foreach sram $srams {
  incr macro_total [[$sram getMaster] getWidth]
}
set channel [expr {([$die dx] - $macro_total) / 2}]
puts "macros: pin channels of [ord::dbu_to_microns $channel] um"
set x [$die xMin]
foreach wrapper $order orient {R180 MX R180 MX} {
  set inst ""
  foreach sram $srams {
    if {[string match "${wrapper}*" [$sram getName]]} {
      set inst $sram
    }
  }
  if {$inst eq ""} {
    utl::error FLW 911 "macros: no SRAM under $wrapper"
  }
  set master [$inst getMaster]
  set y [expr {$top - [$master getHeight]}]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient"
  set x [expr {$x + [$master getWidth]}]
  if {$orient eq "R180"} {
    set x [expr {$x + $channel}]
  }
}

# Clear the SRAM band of rows and cells
# Rows in the channels would be under 14 um and get no tap, so the whole band,
# with its halo below the macros, is left without rows.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set band_height [expr {[[[lindex $srams 0] getMaster] getHeight] + $halo}]
set band_bottom [expr {$top - int(ceil(double($band_height) / $row_height)) * $row_height}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
odb::dbBlockage_create $block [$die xMin] $band_bottom [$die xMax] $top
puts "macros: $removed rows removed above y = [ord::dbu_to_microns $band_bottom]"
