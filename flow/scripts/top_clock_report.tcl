# Clock latency, skew and shift phases of the top

# Each corner is read in a session of its own. With both loaded, a generated
# clock's latency mixes them, and the shift phases would be judged on slow
# wires up to the divider and fast ones after it.
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set database [dict get {cts 4_cts.odb final 6_final.odb} $stage]
set mode $::env(CLOCK_MODE)
set report_name $::env(REPORTS_DIR)/top_clocks_${stage}_${mode}_$corner.rpt
set report [open $report_name w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
set skew_limit 100.0
set phase_limit 150.0
set phase_step 2500.0
set failures {}

# Read one corner and the layout
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$database
if {$stage eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Read the partition's insertion delay at this corner
set latency_file [open $::env(PARTITION_VIEWS)/clock_latency_$corner.txt]
if {[gets $latency_file line] < 0 || ![regexp "^$corner (\[0-9.\]+) ps" $line -> partition_latency]} {
  utl::error FLW 960 "top clocks: no $corner latency in $::env(PARTITION_VIEWS)/clock_latency_$corner.txt"
}
close $latency_file

# Find the domain of each clock pin by its clock mux
# The tree builder may copy a mux, and the copy's name holds the original's.
set domain_of_mux {u_clock_mux0 0 u_clock_mux1 1 u_clock_mux2 2 u_clock_mux3 3 u_clock_mux_fabric fabric}
proc domain_of {iterm} {
  global domain_of_mux
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    foreach {mux domain} $domain_of_mux {
      if {[string first ${mux}_u_mux [string map {. _} [$inst getName]]] >= 0} {
        return $domain
      }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Rising arrival of a clock at a pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Collect the top's registers by domain
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict lappend registers [domain_of $clock] [$inst getName]/CLK
}
dict for {domain pins} $registers {
  if {$domain eq ""} {
    note "top clocks: [llength $pins] registers on no clock mux, such as [lindex $pins 0]"
  }
}

# Summarize arrivals
proc spread {times} {
  set sorted [lsort -real $times]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]
}

# Latency of each domain in one mode
proc measure {clock_of_domain} {
  global registers partition_latency
  set results {}
  foreach {domain clock} $clock_of_domain {
    set times {}
    if {[dict exists $registers $domain]} {
      foreach pin [dict get $registers $domain] {
        set time [arrival [get_pins $pin] $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    set partition [dict get {0 u_part0 1 u_part1 2 u_part2 3 u_part3 fabric ""} $domain]
    set at_pin ""
    if {$partition ne ""} {
      set at_pin [arrival [get_pins $partition/clk] $clock]
      if {$at_pin eq ""} {
        utl::error FLW 961 "top clocks: no $clock arrival at $partition/clk"
      }
    }
    if {$times eq "" && $at_pin eq ""} {
      utl::error FLW 962 "top clocks: no $clock arrival at the registers of domain $domain"
    }
    dict set results $domain [list $clock $times $at_pin]
  }
  return $results
}

proc describe {results} {
  global partition_latency
  set all {}
  dict for {domain entry} $results {
    lassign $entry clock times at_pin
    set line [format "  domain %-6s %-12s" $domain $clock]
    if {[llength $times]} {
      lassign [spread $times] low mean high
      append line [format " top registers %5d: %7.1f min %7.1f mean %7.1f max" [llength $times] $low $mean $high]
      lappend all {*}$times
    } else {
      append line [format " %-53s" "no top registers"]
    }
    if {$at_pin ne ""} {
      set inside [expr {$at_pin + $partition_latency}]
      append line [format ", partition pin %7.1f, registers %7.1f" $at_pin $inside]
      lappend all $inside
    }
    note $line
  }
  return $all
}

note "top clocks: $stage, $mode mode, $corner corner, partition insertion delay $partition_latency ps"
set ::clock_tree_built 1

# Functional mode: one core latency across the hierarchy
if {$mode eq "func"} {
  read_sdc $::env(TOP_ROOT)/constraints/ure_top.sdc
  set_propagated_clock [all_clocks]
  set results [measure {0 core_clk 1 core_clk 2 core_clk 3 core_clk fabric fabric_clk}]
  set core_times [describe [dict remove $results fabric]]
  describe [dict filter $results key fabric]
  if {[llength $core_times]} {
    lassign [spread $core_times] low mean high
    set skew [expr {$high - $low}]
    note [format "  core_clk across the hierarchy: %.1f to %.1f ps, skew %.1f ps (limit %.0f)" \
      $low $high $skew $skew_limit]
    if {$skew > $skew_limit} {
      lappend failures [format "core skew %.1f ps, over %.0f" $skew $skew_limit]
    }
  }
}

# Shift mode: each phase against phase 0 and its own offset
if {$mode eq "shift"} {
  read_sdc $::env(TOP_ROOT)/constraints/ure_top_shift.sdc
  set_propagated_clock [all_clocks]
  set results [measure {0 test_phase0 fabric test_phase0 1 test_phase1 2 test_phase2 3 test_phase3}]
  set phases {}
  dict for {domain entry} $results {
    lassign $entry clock times at_pin
    if {$at_pin ne ""} {
      lappend times [expr {$at_pin + $partition_latency}]
    }
    dict lappend phases $clock {*}$times
  }
  describe $results
  lassign [spread [dict get $phases test_phase0]] low reference high
  foreach phase {0 1 2 3} {
    set offset [expr {$phase * $phase_step}]
    lassign [spread [dict get $phases test_phase$phase]] low mean high
    set worst [expr {max(abs($low - $reference - $offset), abs($high - $reference - $offset))}]
    note [format "  test_phase%d: %.1f to %.1f ps, offset %.0f ps from phase 0's mean, off by up to %.1f ps (limit %.0f)" \
      $phase $low $high $offset $worst $phase_limit]
    if {$worst > $phase_limit} {
      lappend failures [format "test_phase%d off its offset by %.1f ps, over %.0f" $phase $worst $phase_limit]
    }
  }
}

# Write the verdict line
foreach failure $failures {
  note "  over: $failure"
}
note [format "top clocks: %s %s %s done, %d over the limits" $stage $mode $corner [llength $failures]]
close $report
