# Scan chain trace for the shift simulation

# Reads one level's netlist, or its DEF, and writes each chain's length and
# polarity for the testbench. A chain of the top that enters a partition
# takes that partition chain's length and polarity from its own trace.
set lefs $::env(SCAN_LEFS)
set top $::env(SCAN_TOP)
set chain_file $::env(SCAN_CHAIN_FILE)
set ports $::env(SCAN_PORTS)
set failures 0

proc fail {text} {
  global failures
  puts "scan trace: FAIL: $text"
  incr failures
}

# Read the cells and the design
foreach lef $lefs {
  read_lef $lef
}
if {[info exists ::env(SCAN_DEF)]} {
  read_def $::env(SCAN_DEF)
} else {
  read_verilog $::env(SCAN_NETLIST)
  link_design $top
}
set block [ord::get_db_block]
puts "scan trace: [llength [$block getInsts]] instances in $top"

# Write the netlist that the testbench reads, without taps, decap and fill
# These cells have no logic and no simulation model.
if {[info exists ::env(SCAN_NETLIST_OUT)]} {
  set taps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
        lappend taps $name
      }
    }
  }
  write_verilog -remove_cells $taps $::env(SCAN_NETLIST_OUT)
  puts "scan trace: netlist written to $::env(SCAN_NETLIST_OUT)"
}

# Chains of the partition instances
set inner {}
if {[info exists ::env(SCAN_INNER_CHAINS)]} {
  set source [open $::env(SCAN_INNER_CHAINS)]
  while {[gets $source line] >= 0} {
    lassign $line port length inverted
    dict set inner $port [list $length $inverted]
  }
  close $source
}

# Classify a cell that a chain may pass
# Repair puts buffers, delay cells and inverters on the scan wires, and the
# stitch ends a chain of odd length in an inverter.
proc stage_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return partition
  }
  if {[string match SDFH* $master]} {
    return flop
  }
  if {[string match *scan_mux_* [$inst getName]]} {
    return scan_mux
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return other
}

# The flop that a scan multiplexer feeds
# Hold repair may put buffers or delay cells between the two.
proc muxed_flop {mux} {
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets]} {
    set output [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* [[$load getMaster] getName]]} {
        return $load
      }
      if {[stage_kind $load] eq "buffer"} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Find the next stage of a chain from a net
# The search passes repeaters and stops at the first scan input, partition
# scan input or scan output port. It returns the stage and the inversions
# met on the way, and fails on a fork.
proc next_stage {net} {
  set front [list [list $net 0]]
  set seen {}
  set found {}
  while {[llength $front]} {
    lassign [lindex $front 0] net inversions
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [stage_kind $inst] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
          }
        }
        scan_mux {
          # A flop with no scan twin sits behind a multiplexer whose second
          # input takes the chain
          if {$pin eq "B1"} {
            set flop [muxed_flop $inst]
            if {$flop eq ""} {
              error "scan multiplexer [$inst getName] drives no flop"
            }
            lappend found [list flop $flop $inversions]
          }
        }
        partition {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend found [list partition [list $inst $bit] $inversions]
          }
        }
        buffer -
        inverter {
          set step [expr {[stage_kind $inst] eq "inverter"}]
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend front [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "chain forks after net [$net getName]: [llength $found] stages"
  }
  return [lindex $found 0]
}

# Count the scan flops of this level
set flop_count 0
foreach inst [$block getInsts] {
  if {[stage_kind $inst] eq "flop" || ([stage_kind $inst] eq "scan_mux" && [muxed_flop $inst] ne "")} {
    incr flop_count
  }
}

# Trace each chain from its input port
set chains [open $chain_file w]
set chained 0
foreach port $ports {
  set input [$block findBTerm "scan_in\[$port\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$port\] is missing or unconnected"
    continue
  }
  set net [$input getNet]
  set length 0
  set own 0
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    if {[catch {next_stage $net} stage]} {
      fail "chain $port: $stage"
      break
    }
    if {![llength $stage]} {
      break
    }
    lassign $stage kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      incr length
      incr own
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object inst bit
      if {![dict exists $inner $bit]} {
        fail "chain $port enters [$inst getName] at scan_in\[$bit\], which has no traced chain"
        break
      }
      lassign [dict get $inner $bit] inner_length inner_inverted
      incr length $inner_length
      incr inversions $inner_inverted
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
    if {$own > $flop_count} {
      fail "chain $port loops"
      break
    }
  }
  if {$end ne "scan_out\[$port\]"} {
    fail "chain $port from scan_in\[$port\] ends at '$end' after $length flops"
    continue
  }
  set inverted [expr {$inversions % 2}]
  puts $chains "$port $length $inverted"
  puts "scan trace: chain $port has $length flops, [expr {$inverted ? "inverting" : "non-inverting"}]"
  incr chained $own
}
close $chains

# Every scan flop of this level must lie on a chain
if {$chained != $flop_count} {
  fail "$chained of $flop_count scan flops of $top are on the chains"
}
if {$failures} {
  puts "scan trace: FAIL, $failures faults"
  exit 1
}
puts "scan trace: PASS, $chained flops of $top on [llength $ports] chains"
