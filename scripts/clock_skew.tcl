# Core clock skew and shift phase offsets across the hierarchy

# One corner per session, for the reason given in flat_timing.tcl. A
# register's clock arrival is taken midway between its early and late
# arrival, so the derates of on-chip variation don't count as skew.
set kind $::env(CHECK_SKEW)
set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)
set report_file $::env(CHECK_REPORT)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "clock skew: FAIL: $text"
}

# Refuse missing inputs
foreach name {CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "clock skew: FAIL: $name names $path, which is missing"
      exit 1
    }
  }
}

# Read the corner's cells, every level's netlist and parasitics
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_BLOCKS)]} {
  foreach instance $::env(CHECK_BLOCKS) {
    if {[llength [get_cells -quiet $instance]] != 1} {
      puts "clock skew: FAIL: no instance $instance in $top"
      exit 1
    }
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
  }
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "clock skew: $top at the $corner corner, [join $::env(CHECK_SDC) {, }]"

# Every flop of the kit counts, the SRAMs and clock gates don't
set flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
puts "clock skew: [llength $flops] flops in the hierarchy"

# Arrival at the clock pin of each flop that a clock's rising edge reaches
proc arrivals {clock} {
  set found {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]]] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  return $found
}

# Summarize a list of {pin time}
proc spread {values} {
  set sorted [lsort -real -index 1 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 1]}]
  }
  list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]
}

set report [open $report_file w]
puts $report "clock $kind of $top at the $corner corner"
puts $report "constraints: $::env(CHECK_SDC)"

if {$kind eq "core"} {
  # Skew of the core clock over every flop it reaches, partitions included
  set clock $::env(CHECK_CORE_CLOCK)
  set limit $::env(CHECK_SKEW_LIMIT)
  set times [arrivals $clock]
  if {![llength $times]} {
    puts "clock skew: FAIL: $clock reaches no flop"
    exit 1
  }
  set inside 0
  set blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : ""}]
  foreach instance $blocks {
    incr inside [llength [lsearch -all -glob -index 0 $times "$instance/*"]]
  }
  lassign [spread $times] earliest latest mean
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  foreach line [list \
    [format "clock skew: %s reaches %d flops, %d of them inside partitions" $clock [llength $times] $inside] \
    [format "clock skew: earliest %.1f ps at %s" [lindex $earliest 1] [lindex $earliest 0]] \
    [format "clock skew: latest %.1f ps at %s" [lindex $latest 1] [lindex $latest 0]] \
    [format "clock skew: mean latency %.1f ps, skew %.1f ps against %.1f ps" $mean $skew $limit]] {
    puts $line
    puts $report $line
  }
  puts "FIGURE clock_skew_${corner}_ps [format %.1f $skew]"
  if {$skew > $limit} {
    fail [format "skew %.1f ps is over %.1f ps" $skew $limit]
  }
} elseif {$kind eq "phases"} {
  # Offset of each phase at its flops against phase 0's mean
  # Each phase must clock its flops within the limit of its nominal offset
  # from phase 0.
  set limit $::env(CHECK_PHASE_LIMIT)
  set measured 0
  set reference ""
  foreach {clock offset} $::env(CHECK_PHASES) {
    set times [arrivals $clock]
    if {![llength $times]} {
      fail "$clock reaches no flop"
      continue
    }
    incr measured [llength $times]
    set shifted [lmap value $times { list [lindex $value 0] [expr {[lindex $value 1] - $offset}] }]
    lassign [spread $shifted] earliest latest mean
    if {$reference eq ""} {
      set reference $mean
    }
    set low [expr {[lindex $earliest 1] - $reference}]
    set high [expr {[lindex $latest 1] - $reference}]
    set line [format "clock skew: %s reaches %d flops at %.1f to %.1f ps from its offset of %.0f ps, mean %.1f ps" \
      $clock [llength $times] $low $high $offset [expr {$mean - $reference}]]
    puts $line
    puts $report $line
    set worst [expr {max(abs($low), abs($high))}]
    puts "FIGURE clock_phase_${clock}_${corner}_ps [format %.1f $worst]"
    if {$worst > $limit} {
      fail [format "%s is %.1f ps off its offset at %s, over %.1f ps" $clock $worst \
        [lindex [expr {abs($low) > abs($high) ? $earliest : $latest}] 0] $limit]
    }
  }

  # Every flop but the divider's must be on a phase
  set unclocked [expr {[llength $flops] - $measured}]
  set line "clock skew: $measured of [llength $flops] flops on the phases, [expr {$unclocked}] on none"
  puts $line
  puts $report $line
  if {$unclocked > $::env(CHECK_UNCLOCKED_FLOPS)} {
    fail "$unclocked flops are on no phase, $::env(CHECK_UNCLOCKED_FLOPS) expected"
  }
} else {
  puts "clock skew: FAIL: unknown kind $kind"
  exit 1
}
close $report

# Judge
if {[llength $failures]} {
  puts "clock skew: $kind $corner FAIL, see $report_file"
  exit 1
}
puts "clock skew: $kind $corner PASS"
