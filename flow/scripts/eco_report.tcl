# Functional ECO on the routed top: cells and nets changed since the release

# A first session lists the released layout. A second checks the ECO's
# against the new netlist, lists it and compares the two lists: cells
# added, removed, resized and moved, nets whose pins changed and nets whose
# wires changed.
read_db $::env(REPORT_DATABASE)
set block [ord::get_db_block]

# List every cell and net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins port:[$bterm getName]
  }
  set wire [$net getWire]
  dict set nets [$net getName] [list [lsort $pins] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
}
set output [open $::env(REPORT_LIST) w]
puts $output [list $cells $nets]
close $output
puts "eco report: [dict size $cells] cells and [dict size $nets] nets of [file tail $::env(REPORT_DATABASE)] listed"
if {![info exists ::env(REPORT_BEFORE)]} {
  exit
}

# Check the final layout against the new netlist
# Every cone end must give the new netlist's function, the top chains'
# scan outputs apart.
source $::env(TOP_SCRIPTS)/eco_netlist.tcl
interp recursionlimit {} 100000
eco_read_functions [lsearch -all -inline $::env(SLOW_LIB_FILES) *asap7sc7p5t_*]
set new [eco_read_netlist $::env(REPORT_NETLIST)]
set layout [eco_database_netlist $block]
set input [open $::env(REPORT_CHAINS)]
while {[gets $input line] >= 0} {
  set port [lindex $line 0]
  dict unset layout outputs "scan_out\[$port\]"
  dict unset new outputs "scan_out\[$port\]"
}
close $input
lassign [eco_compare layout new 8] changed only_layout only_new
if {[llength $changed] || [llength $only_layout] || [llength $only_new]} {
  error "eco report: the final layout differs from the new netlist: $changed / $only_layout / $only_new"
}
set equal "eco report: every cone end of the final layout equals the new netlist's, 8 x 1024 random patterns"
puts $equal

# Compare with the released layout
set input [open $::env(REPORT_BEFORE)]
lassign [read $input] cells_before nets_before
close $input
set changes {added {} removed {} resized {} moved {}}
dict for {name entry} $cells {
  if {![dict exists $cells_before $name]} {
    dict lappend changes added "$name [lindex $entry 0]"
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {[lindex $entry 0] ne $master} {
    dict lappend changes resized "$name $master [lindex $entry 0]"
  }
  if {[lrange $entry 1 3] ne [list $x $y $orient]} {
    dict lappend changes moved "$name $x $y $orient [lrange $entry 1 3]"
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells $name]} {
    dict lappend changes removed "$name [lindex $entry 0]"
  }
}
set connected {}
set rerouted {}
dict for {name entry} $nets {
  if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [lindex $entry 0]} {
    lappend connected $name
  } elseif {[lindex [dict get $nets_before $name] 1] != [lindex $entry 1]} {
    lappend rerouted $name
  }
}
set gone [lmap name [dict keys $nets_before] {expr {[dict exists $nets $name] ? [continue] : $name}}]

# Count the fill apart from the other cells
proc kind {master} {
  if {[regexp {^(FILLER|DECAP)} $master]} {
    return fill
  }
  return cells
}
set report [open $::env(REPORT_FILE) w]
puts $report $equal
dict for {change entries} $changes {
  set counts {fill 0 cells 0}
  foreach entry $entries {
    dict incr counts [kind [lindex $entry 1]]
  }
  set line [format "eco report: %-8s %5d cells, %5d fill" $change [dict get $counts cells] [dict get $counts fill]]
  puts $line
  puts $report $line
}
set line "eco report: [llength $connected] nets with changed pins, [llength $gone] nets gone,\
  [llength $rerouted] nets with the same pins rerouted"
puts $line
puts $report $line
dict for {change entries} $changes {
  foreach entry [lsort $entries] {
    puts $report "$change $entry"
  }
}
foreach name [lsort $connected] {
  puts $report "connected $name"
}
foreach name [lsort $gone] {
  puts $report "gone $name"
}
foreach name [lsort $rerouted] {
  puts $report "rerouted $name"
}
close $report
