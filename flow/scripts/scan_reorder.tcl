# Scan chain order by clock leaf

# The chains are stitched by location after the first global placement, before
# the clock tree exists, so neighbours in a chain often hang on different
# leaves, and a shift link between two leaves needs a hold buffer at the fast
# corner. Once the tree is built, each chain keeps its flops but visits them
# leaf by leaf: the leaves in the order in which the location stitch reached
# them, and the flops of one leaf in their location order. A link then joins
# two flops of one leaf, whose clock paths part only on the leaf net, except
# where the chain steps to its next leaf. Chain membership, length and the
# scan ports stay as they were, so the chains stay balanced.
set block [ord::get_db_block]

# Netlist helpers
proc reorder_is_repeater {inst} {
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

proc reorder_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reorder_is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# A flop with an asynchronous set or clear takes scan through the
# multiplexer on its D pin, whose B1 pin is then its scan input.
proc reorder_is_scan_mux {inst} {
  string match scan_mux_* [$inst getName]
}

proc reorder_mux_flop {mux} {
  set output [reorder_output $mux]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        return [$iterm getInst]
      }
    }
  }
  utl::error FLW 956 "scan order: scan multiplexer [$mux getName] drives no flop"
}

proc reorder_scan_pin {inst} {
  if {[reorder_is_scan_flop $inst]} {
    return [$inst findITerm SI]
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [reorder_is_scan_mux [$iterm getInst]]} {
      return [[$iterm getInst] findITerm B1]
    }
  }
  utl::error FLW 957 "scan order: [$inst getName] has neither a scan input nor a scan multiplexer"
}

# Follow a net through repeaters to the scan input it feeds
# Returns the SI pin, or the load that leads to the given scan_out port.
proc reorder_scan_load {net port} {
  set front [list [list $net ""]]
  set seen {}
  while {[llength $front]} {
    lassign [lindex $front 0] net first
    set front [lrange $front 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port} {
        return [list port [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set start [expr {$first eq "" ? $iterm : $first}]
      if {[reorder_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm $start]
      }
      if {[reorder_is_scan_mux $inst] && [[$iterm getMTerm] getName] eq "B1"} {
        return [list flop $iterm $start]
      }
      if {[reorder_is_repeater $inst]} {
        set output [reorder_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] $start]
        }
      }
    }
  }
  return {}
}

# Trace one chain from its scan input port to its scan output port
proc reorder_trace {chain} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    utl::error FLW 950 "scan order: no connected scan_in or scan_out for chain $chain"
  }
  set flops {}
  set head ""
  set net [$input getNet]
  while {1} {
    set found [reorder_scan_load $net $output]
    if {$found eq ""} {
      utl::error FLW 951 "scan order: chain $chain breaks after [llength $flops] flops at net [$net getName]"
    }
    if {[lindex $found 0] eq "port"} {
      set tail [lindex $found 1]
      break
    }
    set si [lindex $found 1]
    if {$head eq ""} {
      set head [$si getNet]
    }
    set inst [$si getInst]
    if {[reorder_is_scan_mux $inst]} {
      set inst [reorder_mux_flop $inst]
    }
    if {[lsearch -exact $flops $inst] >= 0} {
      utl::error FLW 952 "scan order: chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      utl::error FLW 953 "scan order: [$inst getName]/QN is unconnected"
    }
  }
  list $flops $head $tail
}

# Group a chain's flops by the net on their clock pin, keeping the order
proc reorder_by_leaf {flops} {
  set leaves {}
  set position 0
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves $leaf [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set groups {}
  foreach entry [lsort -real -index 0 $ranked] {
    set leaf [lindex $entry 1]
    lappend groups [list $leaf [lmap member [dict get $leaves $leaf] { lindex $member 1 }]]
  }
  return $groups
}

# Early fast-corner clock arrival at a pin
proc reorder_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 954 "scan order: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $early
}

# Mean fast-corner clock arrival at a leaf's flops
proc reorder_leaf_arrival {members} {
  set total 0.0
  foreach inst $members {
    set total [expr {$total + [reorder_arrival [get_pins [$inst getName]/CLK]]}]
  }
  expr {$total / [llength $members]}
}

# Clock nets from a leaf up to the root, root first
proc reorder_tree_path {leaf} {
  set path [list $leaf]
  set net $leaf
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || [lsearch -exact $path $next] >= 0} {
      break
    }
    lappend path $next
    set net $next
  }
  lreverse $path
}

# Arrival where two leaves' clock paths part
proc reorder_parting_arrival {path_a path_b} {
  set common ""
  foreach a $path_a b $path_b {
    if {$a ne $b || $a eq ""} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  foreach iterm [$common getITerms] {
    if {[$iterm isOutputSignal]} {
      return [reorder_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return 0.0
}

# Hold that a step from leaf a to leaf b costs against a link within a leaf
# The capture leaf's lag, and the derate of 5% each way on the two clock
# paths below the point where they part.
proc reorder_step_cost {a b} {
  lassign [dict get $::reorder_leaf_info $a] arrival_a path_a
  lassign [dict get $::reorder_leaf_info $b] arrival_b path_b
  set parting [reorder_parting_arrival $path_a $path_b]
  expr {($arrival_b - $arrival_a) + 0.05 * ($arrival_a - $parting) + 0.05 * ($arrival_b - $parting)}
}

# Whether a step needs a delay cell, and the distance between leaf centres
proc reorder_needs {a b} {
  if {![dict exists $::reorder_costs $a,$b]} {
    dict set ::reorder_costs $a,$b [reorder_step_cost $a $b]
  }
  expr {[dict get $::reorder_costs $a,$b] > $::reorder_budget ? 1 : 0}
}

proc reorder_distance {a b} {
  lassign [dict get $::reorder_centre $a] ax ay
  lassign [dict get $::reorder_centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set ::reorder_budget $::env(REORDER_STEP_BUDGET)
set moved 0
set removed 0
set leaf_count 0
set swaps 0
set step_costs {}
set leaf_arrivals {}
set chain_list {}
estimate_parasitics -placement
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [reorder_trace [expr {$first_port + $chain}]] flops head tail
  # The chain's last flop stays last, since the stitch chose it for its port
  set last [lindex $flops end]
  set groups [reorder_by_leaf [lrange $flops 0 end-1]]

  # Leaf arrivals and tree paths
  set ::reorder_leaf_info {}
  foreach group $groups {
    lassign $group leaf members
    dict set ::reorder_leaf_info $leaf [list [reorder_leaf_arrival $members] [reorder_tree_path $leaf]]
  }

  # Swap neighbouring leaves where that takes steps under the budget
  # A swap must not lengthen the chain's leaf-to-leaf steps by more than
  # REORDER_SWAP_WIRE um.
  set leaves [lmap group $groups { lindex $group 0 }]
  set ::reorder_centre {}
  foreach group $groups {
    lassign $group leaf members
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    dict set ::reorder_centre $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set ::reorder_costs {}
  set limit $::env(REORDER_SWAP_WIRE)
  for {set pass 0} {$pass < 4} {incr pass} {
    set swapped 0
    for {set index 0} {$index + 1 < [llength $leaves]} {incr index} {
      set a [expr {$index > 0 ? [lindex $leaves [expr {$index - 1}]] : ""}]
      set b [lindex $leaves $index]
      set c [lindex $leaves [expr {$index + 1}]]
      set d [expr {$index + 2 < [llength $leaves] ? [lindex $leaves [expr {$index + 2}]] : ""}]
      set before [reorder_needs $b $c]
      set after [reorder_needs $c $b]
      set wire_before 0.0
      set wire_after 0.0
      if {$a ne ""} {
        incr before [reorder_needs $a $b]
        incr after [reorder_needs $a $c]
        set wire_before [expr {$wire_before + [reorder_distance $a $b]}]
        set wire_after [expr {$wire_after + [reorder_distance $a $c]}]
      }
      if {$d ne ""} {
        incr before [reorder_needs $c $d]
        incr after [reorder_needs $b $d]
        set wire_before [expr {$wire_before + [reorder_distance $c $d]}]
        set wire_after [expr {$wire_after + [reorder_distance $b $d]}]
      }
      if {$after < $before && $wire_after - $wire_before <= $limit} {
        lset leaves $index $c
        lset leaves [expr {$index + 1}] $b
        incr swapped
        incr swaps
      }
    }
    if {$swapped == 0} {
      break
    }
  }

  # Flops leaf by leaf, then the last
  set members_of {}
  foreach group $groups {
    dict set members_of [lindex $group 0] [lindex $group 1]
  }
  set order {}
  set previous ""
  foreach leaf $leaves {
    lappend order {*}[dict get $members_of $leaf]
    if {$previous ne ""} {
      lappend step_costs [reorder_step_cost $previous $leaf]
    }
    set previous $leaf
  }
  lappend order $last
  lappend leaf_arrivals {*}[lmap leaf $leaves { lindex [dict get $::reorder_leaf_info $leaf] 0 }]
  incr leaf_count [llength $leaves]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 955 "scan order: chain $chain lost flops in the reorder"
  }

  # Collect the scan-only repeaters between flops before cutting the links
  set repeaters {}
  foreach inst $flops {
    set si [reorder_scan_pin $inst]
    set net [$si getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![reorder_is_repeater $driver]} {
        break
      }
      lappend repeaters $driver
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq ""} {
        break
      }
    }
  }

  # Relink the chain in its new order
  foreach inst $flops {
    [reorder_scan_pin $inst] disconnect
  }
  set net $head
  foreach inst $order {
    [reorder_scan_pin $inst] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[lindex $order end] ne [lindex $flops end]} {
    $tail disconnect
    $tail connect $net
  }
  foreach a $flops b $order {
    if {$a ne $b} {
      incr moved
    }
  }

  # Remove repeaters left without loads
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [lsort -unique $repeaters] {
      if {[$block findInst [$inst getName]] eq "NULL"} {
        continue
      }
      set output [reorder_output $inst]
      set out_net [$output getNet]
      set loads 0
      if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$out_net getBTerms]]
      }
      if {$loads == 0} {
        set repeaters [lsearch -all -inline -not -exact $repeaters $inst]
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} {
          odb::dbNet_destroy $out_net
        }
        incr removed
        set changed 1
      }
    }
  }
  foreach inst $order {
    lappend chain_list "[expr {$first_port + $chain}] [$inst getName]"
  }
  puts [format "scan order: chain %d, %d flops on %d leaves" [expr {$first_port + $chain}] [llength $order] [llength $leaves]]
}
puts [format "scan order: %d flops moved in their chains, %d steps between leaves, %d leaf swaps, %d scan-only repeaters removed" \
  $moved [llength $step_costs] $swaps $removed]
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
  set list [open $::env(SCAN_CHAIN_LIST) w]
  puts $list [join $chain_list \n]
  close $list
}

# Links that must keep a delay cell, from the kit and the measured tree
# A link between two flops of one leaf keeps at least
#   0.95 x CLK to QN - SI hold - 8 ps of uncertainty
# at the fast corner. From the kit's fast Liberty at 20 ps of clock slew and
# 1.44 fF, CLK to QN falls to 27.4 ps (SDFHx1, SLVT), 32.6 ps (LVT) and
# 41.1 ps (RVT), and the SI hold is at most 8.0, 10.4 and 11.6 ps for slews
# up to 40 ps, which leaves 10.0 ps (SLVT), 12.6 ps (LVT) and 19.4 ps (RVT).
# A step between leaves costs the capture leaf's lag plus 5% of each clock
# path below the point where they part (the constraints' derate). A step
# that costs more than the budget needs a delay cell; no other link does.
set spread [expr {[tcl::mathfunc::max {*}$leaf_arrivals] - [tcl::mathfunc::min {*}$leaf_arrivals]}]
puts [format "scan order: leaf arrivals at the fast corner from %.1f to %.1f ps (spread %.1f ps)" \
  [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals] $spread]
foreach limit {10.0 12.6 19.4} {
  set count 0
  foreach cost $step_costs {
    if {$cost > $limit} {
      incr count
    }
  }
  puts [format "scan order: %d steps between leaves cost more than %.1f ps" $count $limit]
}
estimate_parasitics -placement
