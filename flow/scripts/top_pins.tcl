# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict set unplaced [$bterm getName] 1
}

proc take {pattern} {
  upvar unplaced unplaced
  set names [lsort -dictionary [lsearch -all -inline -glob [dict keys $unplaced] $pattern]]
  if {![llength $names]} {
    error "top_pins: no port matches $pattern"
  }
  foreach name $names {
    dict unset unplaced $name
  }
  return $names
}

# Interleave one field of the four streams bit by bit
proc interleave {format width} {
  upvar unplaced unplaced
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    foreach stream {0 1 2 3} {
      set name [format $format $stream $bit]
      lappend names {*}[take [string map {\[ \\[ \] \\]} $name]]
    }
  }
  return $names
}

proc spread {names edge layer first last} {
  set count [llength $names]
  set step [expr {($last - $first) / double(max($count - 1, 1))}]
  set position $first
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts "top_pins: [llength $names] pins on the $edge edge, [format %.3f $step] um apart"
}

# South edge, descriptor and verdict streams
# Each field runs west to east with the four streams side by side per bit.
set south {}
foreach stream {0 1 2 3} {
  lappend south {*}[take desc${stream}_valid] {*}[take desc${stream}_ready]
}
lappend south {*}[interleave {desc%d_data[%d]} 64]
foreach stream {0 1 2 3} {
  lappend south {*}[take verdict${stream}_valid] {*}[take verdict${stream}_ready]
}
lappend south {*}[interleave {verdict%d_data[%d]} 32]
spread $south south M5 2.0 [expr {$die_width - 2.0}]

# West edge, scan at the south end beside the strip
set west {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend west {*}[take "scan_in\\\[$chain\\\]"] {*}[take "scan_out\\\[$chain\\\]"]
}

# West edge, clocks, resets and test controls in the middle
foreach name {test_phase0_out test_mode scan_en test_clk core_clk core_rst_n fabric_rst_n fabric_clk} {
  lappend west {*}[take $name]
}

# West edge, AHB-Lite at the north end
foreach pattern {ahb_hsel ahb_hready ahb_hreadyout ahb_hresp ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr*} {
  lappend west {*}[take $pattern]
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west {*}[take "ahb_hwdata\\\[$bit\\\]"] {*}[take "ahb_hrdata\\\[$bit\\\]"]
}
spread $west west M4 2.0 [expr {$die_height - 2.0}]

if {[dict size $unplaced]} {
  error "top_pins: ports left without a place: [dict keys $unplaced]"
}
