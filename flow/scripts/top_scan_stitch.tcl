# Top scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set first_port 32
set band [expr {round(6.0 * $dbu)}]

# The scan input of a flop: its own, or that of the multiplexer on its D pin
proc scan_input {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    return NULL
  }
  set data_net [$data getNet]
  if {$data_net ne "NULL"} {
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal] && [string match scan_mux_* [[$iterm getInst] getName]]} {
        return [[$iterm getInst] findITerm B1]
      }
    }
  }
  return NULL
}

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [scan_input $inst] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$x / $band}] $y $inst]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "top_scan_stitch: only $total scan flops"
}

# Order them west to east in a snake of bands
set ordered {}
foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
  lassign $flop column y inst
  dict lappend columns $column [list $y $inst]
}
foreach column [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $column]
  if {$column % 2} {
    set members [lreverse $members]
  }
  lappend ordered {*}[lmap member $members { lindex $member 1 }]
}

# Deal the order out to the chains in turn
# Every chain then spans the whole width. It runs east through every other
# flop and comes back west through the rest, so that both of its ends lie
# near the scan pins on the west edge and the scan ports meet the core
# period in functional mode.
set dealt [lrepeat $chain_count {}]
set position 0
foreach inst $ordered {
  set chain [expr {$position % $chain_count}]
  lset dealt $chain [concat [lindex $dealt $chain] [list $inst]]
  incr position
}
set chains {}
foreach members $dealt {
  set outward {}
  set inward {}
  set index 0
  foreach inst $members {
    if {$index % 2} {
      lappend inward $inst
    } else {
      lappend outward $inst
    }
    incr index
  }
  lappend chains [concat $outward [lreverse $inward]]
}

# Keep synchronizer first stages off the chain ends
# A first stage that drives a scan output would be sampled by the tester
# while it may still be metastable.
proc is_first_stage {inst} {
  string match *stage1* [$inst getName]
}
set chains [lmap members $chains {
  set position [expr {[llength $members] - 1}]
  while {$position > 0 && [is_first_stage [lindex $members $position]]} {
    incr position -1
  }
  if {$position == 0} {
    error "top_scan_stitch: a chain holds only synchronizer first stages"
  }
  set end [lindex $members $position]
  lappend members $end
  set members [lreplace $members $position $position]
}]

proc output_net {inst} {
  upvar block block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Join each chain from its scan input to its scan output
set report [open $::env(RESULTS_DIR)/top_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set port [expr {$first_port + $chain}]
  set input [$block findBTerm "scan_in\[$port\]"]
  set output [$block findBTerm "scan_out\[$port\]"]
  set net [$input getNet]

  foreach inst $members {
    set iterm [scan_input $inst]
    $iterm disconnect
    $iterm connect $net
    set net [output_net $inst]
    puts $report "$port [$inst getName]"
  }

  # Take the output port off its old driver
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  puts "top_scan_stitch: chain scan_in\[$port\] to scan_out\[$port\], [llength $members] flops"
}
close $report
