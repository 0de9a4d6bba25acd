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
# The written pin order lists the ports west to east, field by field, each
# field bit-sliced across the four streams as the classifier's ports are.
set order_file $::env(TOP_PIN_ORDER)
set order [open $order_file]
set south {}
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+) (\S+) (descriptor|verdict) \S+ [0-3] \S+$} $line -> position name]} {
    error "top_pins: unparsed line in $order_file: $line"
  }
  if {$position != [llength $south]} {
    error "top_pins: $name at position $position in $order_file, expected [llength $south]"
  }
  if {![dict exists $unplaced $name]} {
    error "top_pins: $name in $order_file is no unplaced port"
  }
  dict unset unplaced $name
  lappend south $name
}
close $order
foreach name [dict keys $unplaced] {
  if {[regexp {^(desc|verdict)[0-3]_} $name]} {
    error "top_pins: $name is missing from $order_file"
  }
}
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
