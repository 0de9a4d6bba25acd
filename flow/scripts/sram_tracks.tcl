# M4 tracks through the SRAM pins

# The router reaches a macro pin only on a track of the pin's layer. The SRAMs
# stand flush with the north edge, where their M4 pins fall 12 nm off the
# platform's M4 tracks, so the horizontal M4 tracks are laid again through
# the pins, at the same pitch.
set block [ord::get_db_block]
set offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Find the offset of its clock pin from the tracks
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set offsets [expr {$center % $pitch}] [$inst getName]
}
if {[dict size $offsets] != 1} {
  utl::error FLW 920 "macros: SRAM pins lie at [dict size $offsets] offsets from the tracks, which no one set of tracks serves"
}

# Lay the tracks again
set columns [$grid getGridX]
set name [$layer getName]
set offset [dict keys $offsets]
if {$offset == [lindex $tracks 0] % $pitch} {
  puts "macros: SRAM pins already on the $name tracks"
  return
}
odb::dbTrackGrid_destroy $grid
make_tracks $name \
  -x_offset [ord::dbu_to_microns [lindex $columns 0]] \
  -x_pitch [ord::dbu_to_microns [expr {[lindex $columns 1] - [lindex $columns 0]}]] \
  -y_offset [ord::dbu_to_microns $offset] \
  -y_pitch [ord::dbu_to_microns $pitch]
puts "macros: $name tracks laid at an offset of [ord::dbu_to_microns $offset] um, through the SRAM pins"
