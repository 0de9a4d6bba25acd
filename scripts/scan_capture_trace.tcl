# Chain map for the capture simulation

# Trace the chains and write the netlist as the shift simulation does
source [file join [file dirname [info script]] scan_shift_sim.tcl]

set map_file $::env(CAPTURE_MAP)
set probe_file $::env(CAPTURE_PROBES)
set mux_file $::env(CAPTURE_MUXES)
set targets $::env(CAPTURE_FLOPS)

# Names as the netlist writes them, without the DEF's escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc probe_name {net} {
  set name [plain_name [$net getName]]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain_name [$inst getName]]/$pin is unconnected"
  }
  return [$iterm getNet]
}

# Walk each chain again and note every flop's position
# The inversions counted are those from scan_in to the flop's scan input.
set map [open $map_file w]
set found {}
foreach port $ports {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set position 0
  set inversions 0
  while {1} {
    set stage [next_stage $net]
    lassign $stage kind object steps
    if {$kind ne "flop"} {
      break
    }
    incr inversions $steps
    set name [plain_name [$object getName]]
    puts $map "$port $position [expr {$inversions % 2}] $name"
    dict set found $name [list $object $port $position]
    incr position
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
}
close $map
puts "capture trace: map of [dict size $found] flops written to $map_file"

# Probe the multiplexer and flop of each target
set probes [open $probe_file w]
set muxes [open $mux_file w]
set index 0
set faults 0
foreach target $targets {
  if {![dict exists $found $target]} {
    puts "capture trace: FAIL: $target is on none of the chains $ports"
    incr faults
    incr index
    continue
  }
  lassign [dict get $found $target] flop port position
  # Walk back from D through any delay cells that hold repair put there
  set data [pin_net $flop D]
  set mux ""
  for {set step 0} {$step < 8 && $mux eq "" && $data ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[stage_kind $driver] eq "scan_mux"} {
      set mux $driver
    } elseif {[stage_kind $driver] eq "buffer"} {
      set data [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$mux eq ""} {
    puts "capture trace: FAIL: the D pin of $target is driven by no scan multiplexer"
    incr faults
    incr index
    continue
  }
  set mux_name [plain_name [$mux getName]]
  puts $probes "assign probe_functional\[$index\] = dut.[probe_name [pin_net $mux A1]];"
  puts $probes "assign probe_scan\[$index\] = dut.[probe_name [pin_net $mux B1]];"
  puts $probes "assign probe_enable\[$index\] = dut.[probe_name [pin_net $mux B2]];"
  puts $probes "assign probe_data\[$index\] = dut.[probe_name $data];"
  puts $probes "assign probe_state_n\[$index\] = dut.[probe_name [pin_net $flop QN]];"
  puts $muxes "$target $mux_name"
  puts "capture trace: $target on chain $port at position $position, behind $mux_name\
    (functional [plain_name [[pin_net $mux A1] getName]], scan [plain_name [[pin_net $mux B1] getName]])"
  incr index
}
puts $probes "localparam string PROBE_NAME \[[llength $targets]\] = '{\"[join $targets {", "}]\"};"
close $probes
close $muxes
if {$faults} {
  puts "capture trace: FAIL, $faults of [llength $targets] flops not found"
  exit 1
}
puts "capture trace: PASS, [llength $targets] flops probed"
