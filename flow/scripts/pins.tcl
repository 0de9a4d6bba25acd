# Partition pins

# Every signal pin is on the south edge, where the top's strip reaches all
# partitions. Each interface has its own stretch of the edge, west to east,
# and keeps its bits in order.
set block [ord::get_db_block]
set groups {
  desc    {desc_valid desc_data desc_ready}
  verdict {verdict_valid verdict_data verdict_ready}
  slreq   {slreq_valid slreq_slice slreq_length slreq_slot slreq_credit}
  slrsp   {slrsp_valid slrsp_slot slrsp_forward slrsp_over}
  mnt     {mnt_valid mnt_op mnt_level mnt_index mnt_threshold mnt_filter_hold
           mnt_rvalid mnt_rdata mnt_done mnt_init_done}
  scan    {scan_en scan_in scan_out}
  clk     {clk}
  rst     {rst_n}
}

# Collect the bits of each port in index order
set bits {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index]} {
    utl::error FLW 920 "pins: can't read port name $name"
  }
  if {$index eq ""} {
    set index 0
  }
  dict lappend bits $base [list $index $name]
}

# Put the bits in interface order
set total 0
set ordered {}
foreach {group ports} $groups {
  set names {}
  foreach port $ports {
    if {![dict exists $bits $port]} {
      utl::error FLW 921 "pins: no port $port"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      lappend names [lindex $bit 1]
    }
    dict unset bits $port
  }
  dict set ordered $group $names
  incr total [llength $names]
}
if {[dict size $bits]} {
  utl::error FLW 922 "pins: ports in no group: [dict keys $bits]"
}

# Give each group a stretch of the edge by its pin count
# The M5 straps cut the edge every 5.4 um, and a group of pins must fit between
# two of them, so long interfaces are placed in runs of at most 24 pins.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set gap 1.0
set run 24
set pitch [expr {($width - $gap * ([dict size $ordered] + 1)) / $total}]
set start $gap
foreach {group names} $ordered {
  puts [format "pins: %-8s %3d pins from %.2f um" $group [llength $names] $start]
  for {set first 0} {$first < [llength $names]} {incr first $run} {
    set part [lrange $names $first [expr {$first + $run - 1}]]
    set end [expr {$start + $pitch * [llength $part]}]
    set_io_pin_constraint -pin_names $part -region bottom:[format %.2f $start]-[format %.2f $end] -group -order
    set start $end
  }
  set start [expr {$start + $gap}]
}
