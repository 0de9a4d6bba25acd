# Top clock balance, SRAM clocks, port budgets and repair after the tree

set block [ord::get_db_block]
source $::env(TOP_SCRIPTS)/top_clock_balance.tcl

# Read the constraints with the built tree
# The budgets and the mean arrivals that balancing measures exist only once
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC_FILE)
set_max_transition -clock_path $::env(CLOCK_MAX_SLEW) [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the domains
balance_clock_domains

# Buffer the test clock
# The divider's two flops are its only sinks, which the tree builder leaves
# unbuffered since the functional constraints hold the test clock still.
set test_clock [[$block findBTerm test_clk] getNet]
insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [$test_clock getName] \
  -buffer_name test_clock_buffer -net_name test_clock
puts "clock tree: test_clk buffered ahead of the divider"

# Find the nets of domain 0's ungated tree
# Only nets reached from the mux through buffers, with an even count of
# inverters, may clock an SRAM without changing its function.
set root [mux_output u_clock_mux0]
set tree [tree_below $root]
create_ndr -name sram_clock -width {M2:M6 *2} -spacing {M2:M6 *2}
set sram_drivers {}

# Hang each bank SRAM on the leaf of its input registers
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

  # Drive the pin from a buffer of its own beside it
  # The wire gets double width and spacing.
  lassign [pin_place $pin] x y
  set driver [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$sram getName]/clk] \
    -location [list $x $y] -buffer_name sram_clock_driver -net_name sram_clock]
  set driver [$block findInst [get_full_name $driver]]
  assign_ndr -ndr sram_clock -net [[$pin getNet] getName]
  lappend sram_drivers [list $pin $driver]
}

# Pull the clock buffers of the fenced slave to their registers
# The slave's registers are fenced into the west column, and the tree's
# buffers, which belong to no group, were legalized outside it. With the
# column fenced over its whole height, the nearest free rows are in the south
# strip, up to 180 um from the registers: the field clock gate's branch broke
# the 60 ps clock slew limit there. Each buffer that drives only fenced cells
# joins the fence and moves to the middle of its sinks. The search passes
# through the clock gates, and runs again until no buffer moves, so that a
# buffer whose loads were all pulled follows them.
proc clock_nets_through_gates {root} {
  set nets [dict create $root 1]
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {!([is_repeater $inst] || ($gate && [[$iterm getMTerm] getName] eq "CLK"))} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $nets [$output getNet]]} {
          dict set nets [$output getNet] 1
          lappend front [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

set fence [$block findGroup ahb_slave]
set pulled 0
set nets {}
foreach mux {u_clock_mux0 u_clock_mux_fabric} {
  lappend nets {*}[clock_nets_through_gates [mux_output $mux]]
}
set moved 1
while {$moved} {
  set moved 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [[$driver getInst] getGroup] eq $fence} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    set fenced [lmap inst $sinks { expr {[$inst getGroup] eq $fence ? $inst : [continue]} }]
    if {![llength $sinks] || [llength $fenced] != [llength $sinks]} {
      continue
    }
    set x 0
    set y 0
    foreach inst $sinks {
      lassign [$inst getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set buffer [$driver getInst]
    $fence addInst $buffer
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    incr pulled
    set moved 1
  }
}
detailed_placement
puts "clock tree: $pulled clock buffers pulled into the slave's fence"

# Set the port budgets from the balanced tree
read_sdc $::env(BUDGET_SDC_FILE)
set_max_transition -clock_path $::env(CLOCK_MAX_SLEW) [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "clock tree: mean arrival at the top's registers %.1f ps at the slow corner, %.1f ps at the fast one" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]

# Move each driver up the tree until its SRAM leads the registers
# The SRAM inputs need 50 ps of hold, so an SRAM clocked with its registers
# would need several hold buffers on each of its 138 inputs. An SRAM clocked
# ahead of them needs none, and its read paths gain the same time.
set target [expr {[mean_clock_arrival core_clk fast] - $::env(SRAM_CLOCK_LEAD)}]
foreach entry $sram_drivers {
  lassign $entry pin driver
  set name [[$pin getInst] getName]/clk
  set input [input_of $driver ""]
  while {[clock_arrival $name core_clk fast] > $target} {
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
  puts [format "clock tree: %s from %s, at %.1f ps at the fast corner against a mean of %.1f ps" \
    $name [[$input getNet] getName] [clock_arrival $name core_clk fast] [expr {$target + $::env(SRAM_CLOCK_LEAD)}]]
}

# Order the top's chains by clock leaf
# Hold of the shift links is counted at the fast corner before and after the
# new order, and before any repair (reports/link_hold_*.rpt).
source $::env(TOP_SCRIPTS)/link_hold.tcl
link_hold_report tree_location_order
source $::env(TOP_SCRIPTS)/scan_reorder.tcl
link_hold_report tree_leaf_order

# Repair setup
repair_timing_helper -setup

# Repair hold
source $::env(TOP_SCRIPTS)/hold_repair.tcl
restore_hold_rvt
repair_hold_with_rvt

# Legalize the repair
detailed_placement
estimate_parasitics -placement
