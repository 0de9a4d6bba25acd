# Read-back of the top's abstract and timing view

set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set failures {}
file mkdir $work
set report [open $::env(CHECK_REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}
proc fail {text} {
  global failures
  lappend failures $text
  note "FAIL $text"
}

# Read the kit's LEFs and the top's abstract
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster ure_top]
if {$master eq "NULL" || $master eq ""} {
  error "handoff check: no ure_top in $::env(CHECK_LEF)"
}
set lef_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$terminal getName] [string tolower [$terminal getIoType]]
}
note [format "handoff check: %s: ure_top %.3f x %.3f um, %d signal pins" [file tail $::env(CHECK_LEF)] \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $lef_pins]]

# Read this corner's cells and the top's timing view
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_liberty $::env(CHECK_LIB)
set lib_cells [get_lib_cells -quiet */ure_top]
if {[llength $lib_cells] != 1} {
  error "handoff check: [llength $lib_cells] cells named ure_top after reading $::env(CHECK_LIB)"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cells] {
  if {[$pin is_bus]} {
    continue
  }
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
note "handoff check: [file tail $::env(CHECK_LIB)]: [get_name $lib_cells], [dict size $lib_pins] pins"

# Compare the pins of the two views
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    fail "pin $name is in the LEF only"
  } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in the Liberty"
  }
}
foreach name [lsort [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is in the Liberty only"
  }
}

# Read the port budgets from the hand-off constraints
# Each budget is counted from the clock's mean insertion delay in the top,
# which the views record for each corner.
set latency {}
set input [open $::env(CHECK_LATENCY)]
while {[gets $input line] >= 0} {
  if {[scan $line "%s %s %f ps" at clock value] == 3 && $at eq $corner} {
    dict set latency $clock $value
  }
}
close $input
set budgets {}
set kept {}
set input [open $::env(CHECK_SDC)]
set text [read $input]
close $input
regsub -all {\\\n\s*} $text " " text
set sdc_commands 0
foreach line [split $text \n] {
  incr sdc_commands
  if {[regexp {^set_(input|output)_delay\s} $line]} {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value clock bound ports]} {
      fail "constraint not read: $line"
      continue
    }
    foreach port $ports {
      dict set budgets $port clock $clock
      dict set budgets $port direction $direction
      dict set budgets $port $bound $value
    }
  } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_max_delay|set_false_path)\s} $line]
            && ![regexp {get_pins|get_cells|get_lib_cells} $line]} {
    lappend kept $line
  } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> bound value]} {
    lappend kept "set_timing_derate -net_delay -$bound $value"
  }
}
note "handoff check: [file tail $::env(CHECK_SDC)]: $sdc_commands commands, budgets on [dict size $budgets] ports, [llength $kept] lines kept"
if {![dict size $budgets]} {
  fail "no port budgets in $::env(CHECK_SDC)"
}
set left_out {}
dict for {port budget} $budgets {
  if {[string match $::env(CHECK_IDLE_PORTS) $port] || $port in $::env(CHECK_UNREAD_PORTS)} {
    lappend left_out $port
    dict unset budgets $port
  } elseif {![dict exists $lef_pins $port]} {
    fail "budget on $port, which the views don't have"
  } elseif {![dict exists $latency [dict get $budget clock]]} {
    fail "no insertion delay of [dict get $budget clock] at the $corner corner"
  }
}

note "handoff check: [llength $left_out] ports left out of the harness, idle in this mode ($::env(CHECK_IDLE_PORTS)) or unread ($::env(CHECK_UNREAD_PORTS))"

# Write the harness: a register on every budgeted port bit
set buses {}
foreach name [dict keys $lef_pins] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set verilog [open $work/ure_top_harness.v w]
puts $verilog "module ure_top_harness ("
puts $verilog "  [join [lsort [dict keys $buses]] {, }]\n);"
set body {}
set registers {}
foreach base [lsort [dict keys $buses]] {
  set bits [lsort -integer -decreasing [dict get $buses $base]]
  set range ""
  set names [list $base]
  if {[llength $bits]} {
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    set names [lmap bit $bits {string cat $base "\[$bit\]"}]
  }
  set direction [dict get $lef_pins [lindex $names 0]]
  puts $verilog "  $direction $range$base;"
  set nets {}
  foreach name $names {
    if {![dict exists $budgets $name]} {
      lappend nets $name
      continue
    }
    set index [llength $registers]
    set clock [dict get $budgets $name clock]
    set register "port_register_$index"
    set inner "port_net_$index"
    puts $verilog "  wire $inner;"
    if {$direction eq "input"} {
      puts $verilog "  DFFHQNx1_ASAP7_75t_R $register (.CLK($clock), .D($name), .QN($inner));"
    } else {
      puts $verilog "  DFFHQNx1_ASAP7_75t_R $register (.CLK($clock), .D($inner), .QN($name));"
    }
    lappend nets $inner
    lappend registers [list $register $name $direction $clock]
  }
  if {[llength $nets] > 1} {
    lappend body "    .$base\(\{[join $nets {, }]\}\)"
  } else {
    lappend body "    .$base\([lindex $nets 0]\)"
  }
}
puts $verilog "  ure_top u_top (\n[join $body ",\n"]\n  );"
puts $verilog "endmodule"
close $verilog
read_verilog $work/ure_top_harness.v
link_design ure_top_harness
note "handoff check: harness with [llength $registers] port registers linked"
if {![llength $registers]} {
  fail "no port registered in the harness"
}

# Write the harness constraints
# The clocks are propagated, since with ideal clocks the view's own clock
# tree delay is taken out of its arcs. Each register's clock arrives at the
# clock's mean insertion delay in the top, by an SDF wire delay. An input
# register then launches its budget later, and an output register closes
# its budget earlier, as the top's own constraints count them. The top's
# derates act on these clock wires alone, as on the top's own tree. The
# view's arcs already carry them, and the budgets take none.
set sdc [open $work/ure_top_harness_$corner.sdc w]
set sdf [open $work/ure_top_harness_$corner.sdf w]
puts $sdc [join $kept \n]
puts $sdc "set_propagated_clock \[all_clocks\]"
puts $sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"ure_top_harness\")\n (TIMESCALE 1ps)"
set wires {}
foreach entry $registers {
  lassign $entry register name direction clock
  set min [expr {[dict exists $budgets $name min] ? [dict get $budgets $name min] : 0}]
  set max [expr {[dict exists $budgets $name max] ? [dict get $budgets $name max] : 0}]
  set insertion [dict get $latency $clock]
  lappend wires "   (INTERCONNECT $clock $register/CLK (${insertion}::${insertion}))"
  puts $sdf " (CELL (CELLTYPE \"DFFHQNx1_ASAP7_75t_R\") (INSTANCE $register)"
  if {$direction eq "input"} {
    puts $sdc "set_input_delay 0 -clock $clock \[get_ports {$name}\]"
    puts $sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (${min}::${max}) (${min}::${max})))))"
  } else {
    puts $sdc "set_output_delay 0 -clock $clock \[get_ports {$name}\]"
    puts $sdf "  (TIMINGCHECK (SETUP D (posedge CLK) ($max)) (HOLD D (posedge CLK) ([expr {-$min}]))))"
  }
}
puts $sdf " (CELL (CELLTYPE \"ure_top_harness\") (INSTANCE)\n  (DELAY (ABSOLUTE\n[join $wires \n])))"
puts $sdf ")"
close $sdf
close $sdc
read_sdc $work/ure_top_harness_$corner.sdc
read_sdf $work/ure_top_harness_$corner.sdf

# Time every budgeted port through the view
set groups {}
set unchecked 0
set slacks [open $work/port_slack_$corner.txt w]
foreach entry $registers {
  lassign $entry register name direction clock
  set endpoint [expr {$direction eq "input" ? "u_top/$name" : "$register/D"}]
  set group [lindex [regexp -inline {^[a-z]+} $name] 0]
  foreach check {max min} {
    set slack [get_property [get_pins $endpoint] slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      incr unchecked
      note "handoff check: $direction $name has no $check check at $endpoint"
      continue
    }
    puts $slacks [format "%s %s %.2f" $name [dict get {max setup min hold} $check] $slack]
    if {![dict exists $groups $group $check] || $slack < [dict get $groups $group $check]} {
      dict set groups $group $check $slack
      dict set groups $group ${check}_port $name
    }
  }
}
close $slacks
if {$unchecked} {
  fail "$unchecked checks of budgeted ports missing from the view"
}
note "handoff check: $corner corner, worst slack by port group (ps):"
dict for {group worst} $groups {
  note [format "  %-8s setup %8.1f (%s)  hold %8.1f (%s)" $group [dict get $worst max] [dict get $worst max_port] \
    [dict get $worst min] [dict get $worst min_port]]
  if {[dict get $worst max] < 0} {
    fail "$group setup misses by [format %.1f [expr {-[dict get $worst max]}]] ps at [dict get $worst max_port]"
  }
  if {[dict get $worst min] < 0} {
    fail "$group hold misses by [format %.1f [expr {-[dict get $worst min]}]] ps at [dict get $worst min_port]"
  }
}
report_checks -path_delay max -group_path_count 1 -format end > $work/ure_top_harness_$corner.rpt
report_checks -path_delay min -group_path_count 1 -format end >> $work/ure_top_harness_$corner.rpt

# Write the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
note "handoff check: $verdict: $corner view read back, [llength $failures] failures"
close $report
set output [open $::env(CHECK_VERDICT) w]
puts $output $verdict
close $output
