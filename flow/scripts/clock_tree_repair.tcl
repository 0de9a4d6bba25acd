# SRAM clocks, port budgets and repair after the tree

set block [ord::get_db_block]

# Netlist helpers
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($name eq "" || [[$iterm getMTerm] getName] eq $name)} {
      return $iterm
    }
  }
  return NULL
}

# Find the nets of the ungated tree
# Only nets reached from the clock port through buffers, with an even count
# of inverters, may clock an SRAM without changing its function.
set root [[$block findBTerm clk] getNet]
set tree [dict create $root 0]
set front [list $root]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set inverted [dict get $tree $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst]} {
      continue
    }
    set parity [expr {$inverted ^ [regexp {^(CK)?INV} [[$inst getMaster] getName]]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree [$output getNet]]} {
        dict set tree [$output getNet] $parity
        lappend front [$output getNet]
      }
    }
  }
}

# Find the top row
set core [$block getCoreArea]
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [[$row getBBox] yMin])}]
}
set sram_drivers {}

# Hang each SRAM on the leaf of its input registers
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]

  # Collect the registers within three cells of its inputs
  set registers {}
  set front {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $pin && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  set seen {}
  while {[llength $front]} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set registers $inst 1
    } elseif {$depth < 3} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }

  # Count the registers on each tree net, climbing through gates and buffers
  set votes {}
  foreach register [dict keys $registers] {
    set clock [input_of $register CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    while {$net ne "NULL" && !([dict exists $tree $net] && [dict get $tree $net] == 0)} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set net NULL
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[input_of $inst CLK] getNet]
      } elseif {[is_repeater $inst]} {
        set net [[input_of $inst ""] getNet]
      } else {
        set net NULL
      }
    }
    if {$net ne "NULL"} {
      dict incr votes $net
    }
  }

  # Join the net with the most of them
  set chosen $root
  set most 0
  dict for {net count} $votes {
    if {$count > $most} {
      set chosen $net
      set most $count
    }
  }
  $pin connect $chosen
  puts "clock tree: [$sram getName]/clk on [$chosen getName], with $most of its [dict size $registers] input registers"

  # Drive the pin from a buffer of its own in the top row under it
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set driver [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$sram getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $top_row]] \
    -buffer_name sram_clock_driver -net_name sram_clock]
  set driver [$block findInst [get_full_name $driver]]
  lappend sram_drivers [list $pin $driver [dict keys $registers]]
}

# Set the port budgets from the built tree
# The constraints count port delays from the registers' mean clock arrival,
# which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC_FILE)
set_max_transition -clock_path $::env(CLOCK_MAX_SLEW) [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "clock tree: mean arrival at the registers %.1f ps at the slow corner, %.1f ps at the fast one" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Move each driver up the tree until its SRAM leads its registers
# The SRAM inputs need 50 ps of hold, so an SRAM clocked after its registers
# would need several hold buffers on each of its 138 inputs, and its read
# paths gain what its clock leads by. The lead is counted from the earliest
# input register and covers the error of this estimate on the long wire.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 940 "clock tree: no rising arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}
foreach entry $sram_drivers {
  lassign $entry pin driver registers
  set name [[$pin getInst] getName]/clk
  set earliest [tcl::mathfunc::min {*}[lmap register $registers {
    arrival [get_pins [$register getName]/CLK] fast
  }]]
  set target [expr {$earliest - $::env(SRAM_CLOCK_LEAD)}]
  set input [input_of $driver ""]
  while {[arrival [get_pins $name] fast] > $target} {
    set net [$input getNet]
    set parent NULL
    while {$net ne $root && [driver_of $net] ne "NULL"} {
      set net [[input_of [[driver_of $net] getInst] ""] getNet]
      if {[dict exists $tree $net] && [dict get $tree $net] == 0} {
        set parent $net
        break
      }
    }
    if {$parent eq "NULL"} {
      break
    }
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s from %s, at %.1f ps at the fast corner, its earliest input register at %.1f ps" \
    $name [[$input getNet] getName] [arrival [get_pins $name] fast] $earliest]
}

# Order the chains by clock leaf
# Hold of the shift links is counted at the fast corner before and after the
# new order, and before any repair (reports/link_hold_*.rpt).
source $::env(FLOW_SCRIPTS)/link_hold.tcl
link_hold_report tree_location_order
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
link_hold_report tree_leaf_order

# Repair setup
repair_timing_helper -setup

# Repair hold
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
restore_hold_rvt
repair_hold_with_rvt

# Legalize the repair
detailed_placement
estimate_parasitics -placement
