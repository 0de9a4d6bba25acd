# Scan chains against the shift phases

# The design's rule is that no chain leaves its phase, so any two
# neighbouring stages of a chain on different clocks fail, with a lockup
# latch between them or without. Clocks are read in capture mode, because
# with scan_en held high no clock passes the clock gates.
set top $::env(CHECK_TOP)
set report_file $::env(CHECK_REPORT)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "scan phases: FAIL: $text"
}

# Refuse missing inputs
foreach name {CHECK_LIBS CHECK_NETLISTS CHECK_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "scan phases: FAIL: $name names $path, which is missing"
      exit 1
    }
  }
}

# Read the cells, every level's netlist and the mode's clocks
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
puts "scan phases: $top linked, [llength [get_cells -hierarchical *]] cells, [join $::env(CHECK_SDC) {, }]"

# Sort a cell into the stages that a chain may pass
proc stage_kind {inst} {
  set master [get_property $inst ref_name]
  if {[string match *scan_mux_* [get_full_name $inst]]} {
    return scan_mux
  }
  switch -glob $master {
    SDF* { return flop }
    DHL* - DLL* { return latch }
    BUF* - HB* - INV* { return repeater }
  }
  return other
}

# Clocks at the clock pins of a stage
proc stage_clocks {inst} {
  set clocks {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input"} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_full_name $clock]
      }
    }
  }
  $pins finish
  lsort -unique $clocks
}

# Follow a pin's net to the next stage
# Repeaters are passed, and a fork into two stages is a fault of the stitch.
proc next_stage {start} {
  set front [list $start]
  set seen {}
  set found {}
  while {[llength $front]} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || [$pin is_hierarchical]} {
        continue
      }
      dict set seen $name 1
      if {[$pin is_top_level_port]} {
        if {[string match scan_out* $name]} {
          lappend found [list port $name]
        }
        continue
      }
      set inst [$pin instance]
      if {[sta::pin_direction $pin] ne "input"} {
        continue
      }
      set port [get_property $pin lib_pin_name]
      switch [stage_kind $inst] {
        flop {
          if {$port eq "SI"} {
            lappend found [list flop $inst]
          }
        }
        latch {
          if {$port eq "D"} {
            lappend found [list latch $inst]
          }
        }
        scan_mux {
          # A flop with no scan twin takes the chain through a multiplexer,
          # and hold repair may put delay cells between the two
          if {$port eq "B1"} {
            set outputs [list [$inst find_pin Y]]
            while {[llength $outputs]} {
              set mux_loads [[lindex $outputs 0] connected_pin_iterator]
              set outputs [lrange $outputs 1 end]
              while {[$mux_loads has_next]} {
                set load [$mux_loads next]
                if {[$load is_top_level_port] || [$load is_hierarchical] || [sta::pin_direction $load] ne "input"} {
                  continue
                }
                if {[get_property $load lib_pin_name] eq "D"} {
                  lappend found [list flop [$load instance]]
                } elseif {[stage_kind [$load instance]] eq "repeater"
                          && [string match {[BH]*} [get_property [$load instance] ref_name]]} {
                  lappend outputs [[$load instance] find_pin Y]
                }
              }
              $mux_loads finish
            }
          }
        }
        repeater {
          set output [$inst find_pin Y]
          if {$output ne "NULL"} {
            lappend front $output
          }
        }
      }
    }
    $loads finish
  }
  if {[llength $found] > 1} {
    error "fork after [get_full_name $start] into [llength $found] stages"
  }
  lindex $found 0
}

# Trace every chain and compare the clocks of neighbouring stages
set report [open $report_file w]
puts $report "scan chains of $top against their clocks"
set crossings 0
set latches 0
set chains 0
foreach bit $::env(CHECK_SCAN_PORTS) {
  set input [get_ports -quiet "scan_in\[$bit\]"]
  if {![llength $input]} {
    fail "no port scan_in\[$bit\]"
    continue
  }
  set pin [sta::get_port_pin $input]
  set flops 0
  set previous ""
  set previous_clocks {}
  set latch_between ""
  set phases {}
  set end ""
  while {1} {
    if {[catch {next_stage $pin} stage]} {
      fail "chain $bit: $stage"
      break
    }
    if {![llength $stage]} {
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set clocks [stage_clocks $object]
    set name [get_full_name $object]
    if {[llength $clocks] != 1} {
      fail "chain $bit: $name is clocked by [llength $clocks] clocks ([join $clocks {, }])"
    }
    if {$kind eq "latch"} {
      incr latches
      set latch_between $name
      puts $report "chain $bit: lockup latch $name on [join $clocks {, }]"
      set pin [$object find_pin Q]
      continue
    }
    if {$previous ne "" && $clocks ne $previous_clocks} {
      incr crossings
      set how [expr {$latch_between eq "" ? "without a lockup latch" : "through lockup latch $latch_between"}]
      fail "chain $bit crosses from $previous_clocks to $clocks between $previous and $name, $how"
      puts $report "chain $bit: crossing $previous_clocks to $clocks at $name, $how"
    }
    if {[lsearch -exact $phases $clocks] < 0} {
      lappend phases $clocks
    }
    set previous $name
    set previous_clocks $clocks
    set latch_between ""
    incr flops
    set pin [$object find_pin QN]
    if {$pin eq "NULL"} {
      set pin [$object find_pin Q]
    }
  }
  if {$end ne "scan_out\[$bit\]"} {
    fail "chain $bit from scan_in\[$bit\] ends at '$end' after $flops flops"
    continue
  }
  incr chains
  set line "chain $bit: $flops flops on [join $phases {, }]"
  puts "scan phases: $line"
  puts $report $line
}

# Judge
set line "$chains chains traced, $crossings phase crossings, $latches lockup latches"
puts "scan phases: $line"
puts $report $line
close $report
puts "FIGURE scan_phase_crossings $crossings"
puts "FIGURE scan_lockup_latches $latches"
if {$failures} {
  puts "scan phases: $top FAIL, $failures faults, see $report_file"
  exit 1
}
puts "scan phases: $top PASS"
