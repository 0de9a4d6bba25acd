# Functional ECO on the routed top: new scan cells into the top chains

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the released chains, less the removed flops
set chains {}
set input [open $::env(ECO_CHAINS)]
while {[gets $input line] >= 0} {
  if {![regexp {^([0-9]+) (\S+)$} $line -> port name]} {
    error "eco scan: unparsed line in $::env(ECO_CHAINS): $line"
  }
  dict lappend chains $port $name
}
close $input
set before [dict map {port members} $chains {llength $members}]
set added {}
set muxes {}
set input [open $::env(ECO_CHANGES)]
while {[gets $input line] >= 0} {
  if {[regexp {^muxed (\S+) (\S+)$} $line -> name mux]} {
    dict set muxes $name $mux
  } elseif {[regexp {^removed (\S+) SDFH} $line -> name]} {
    dict for {port members} $chains {
      set position [lsearch -exact $members $name]
      if {$position >= 0} {
        dict set chains $port [lreplace $members $position $position]
        puts "eco scan: $name left chain $port"
      }
    }
  } elseif {[regexp {^added (\S+) SDFH} $line -> name]} {
    lappend added $name
  }
}
close $input

# A flop behind a scan multiplexer that no chain holds yet is new to them
dict for {name mux} $muxes {
  set held 0
  dict for {port members} $chains {
    if {$name in $members} {
      set held 1
    }
  }
  if {!$held} {
    lappend added $name
  }
}

# The scan input of a chain member: its own, or its multiplexer's
proc scan_input {inst} {
  global block muxes
  if {[dict exists $muxes [$inst getName]]} {
    return [[$block findInst [dict get $muxes [$inst getName]]] findITerm B1]
  }
  return [$inst findITerm SI]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc port_location {name} {
  global block
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  if {!$found} {
    error "eco scan: port $name has no pin"
  }
  list $x $y
}

# Stitch each new flop where it adds the least wire
# A tenth of the new links' length counts too, so that of two links that
# pass by, the flop takes the shorter. It goes ahead of a flop of the
# chain, never last, so that no new first stage ends a chain. Its scan
# input takes that flop's scan input net, which keeps any delay cell of the
# link in front of the new flop, and that flop's scan input takes the new
# flop's output.
set touched {}
foreach name [lsort $added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco scan: no new flop $name in the database"
  }
  set here [center $inst]
  set best ""
  set best_cost Inf
  set shortest [tcl::mathfunc::min {*}[dict values [dict map {port members} $chains {llength $members}]]]
  dict for {port members} $chains {
    if {[llength $members] > $shortest + 1} {
      continue
    }
    set previous [port_location "scan_in\[$port\]"]
    for {set position 0} {$position < [llength $members]} {incr position} {
      set next [center [$block findInst [lindex $members $position]]]
      set cost [expr {1.1 * ([distance $previous $here] + [distance $here $next]) - [distance $previous $next]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $port $position]
      }
      set previous $next
    }
  }
  lassign $best port position
  set members [dict get $chains $port]
  set next_inst [$block findInst [lindex $members $position]]
  set next_input [scan_input $next_inst]
  set link [$next_input getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $output
  }
  $next_input disconnect
  $next_input connect $output
  [scan_input $inst] connect $link
  dict set touched [$link getName] 1
  dict set touched [$output getName] 1
  dict set chains $port [linsert $members $position $name]
  puts [format "eco scan: %s into chain %d ahead of %s, %.1f um from it" $name $port [$next_inst getName] \
    [expr {[distance $here [center $next_inst]] / $dbu}]]
}

# Trace each chain in the database from its scan input to its scan output
# Links may pass through buffers and delay cells (up to 32, since leaf order
# gives some links that cross the die), and a flop's output may
# have functional loads beside the next scan input.
proc next_stops {net depth} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend stops [$inst getName]
    } elseif {$pin eq "B1" && [string match eco_scan_mux_* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend stops [[$load getInst] getName]
        }
      }
    } elseif {$depth < 32 && [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[next_stops $output [expr {$depth + 1}]]
      }
    }
  }
  return $stops
}
dict for {port members} $chains {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set traced {}
  while {1} {
    set stops [next_stops $net 0]
    if {[llength $stops] != 1} {
      error "eco scan: chain $port forks or breaks after [llength $traced] flops: $stops"
    }
    set stop [lindex $stops 0]
    if {$stop eq "port:scan_out\[$port\]"} {
      break
    }
    if {[string match port:* $stop] || [llength $traced] > [llength $members]} {
      error "eco scan: chain $port reaches $stop after [llength $traced] flops"
    }
    lappend traced $stop
    set net [[[$block findInst $stop] findITerm QN] getNet]
  }
  if {$traced ne $members} {
    error "eco scan: chain $port in the database differs from its list"
  }
  if {[string match *.stage1* [lindex $members end]]} {
    error "eco scan: chain $port ends on the synchronizer first stage [lindex $members end]"
  }
}

# Keep the chains within 5% of one another
set lengths [dict map {port members} $chains {llength $members}]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
if {$longest - $shortest > 0.05 * $longest} {
  error "eco scan: chains from $shortest to $longest flops, over 5% apart"
}
dict for {port length} $lengths {
  puts "eco scan: chain $port traced, [dict get $before $port] flops before, $length now"
}

# Write the database, the chain list and the touched nets
write_db $::env(ECO_RESULT)
set output [open $::env(ECO_CHAIN_LIST) w]
dict for {port members} $chains {
  foreach name $members {
    puts $output "$port $name"
  }
}
close $output
set output [open $::env(ECO_SCAN_CHANGES) w]
foreach name [lsort [dict keys $touched]] {
  puts $output "net $name"
}
close $output
puts "eco scan: [llength $added] flops stitched, chains of $shortest to $longest flops"
