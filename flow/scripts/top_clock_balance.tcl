# Clock domains balanced across the hierarchy

# The tree builder balances the four core domains against each other, but it
# counts a partition's insertion delay from the clock tree paths of its
# view, not from the mean latency of its registers. Each domain and
# u_part0's own feed are therefore padded here to one latency at the
# registers, measured at the slow corner, and the fabric domain to domain 0's
# latency below its mux.

# Read a partition's insertion delay
proc partition_latency {corner} {
  set file [open $::env(PARTITION_VIEWS)/clock_latency_$corner.txt]
  set line [gets $file]
  close $file
  if {![regexp "^$corner (\[0-9.\]+) ps" $line -> latency]} {
    utl::error FLW 970 "clock balance: no $corner latency in $::env(PARTITION_VIEWS)/clock_latency_$corner.txt"
  }
  return $latency
}

# Rising arrival of a clock at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 971 "clock balance: no rising $clock arrival at $pin: $text"
  }
  expr {($early + $late) / 2}
}

# Latency of each part at one corner
proc part_latency {part corner} {
  switch -glob $part {
    top {
      return [mean_clock_arrival core_clk $corner]
    }
    fabric {
      return [mean_clock_arrival fabric_clk $corner]
    }
    u_part* {
      return [expr {[clock_arrival $part/clk core_clk $corner] + [partition_latency $corner]}]
    }
  }
}

# Driver and output net of a clock mux
proc mux_output {name} {
  set net [[[[ord::get_db_block] findInst $name.u_mux] findITerm Y] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 972 "clock balance: $name.u_mux drives nothing"
  }
  return $net
}

# Place of a pin in microns
proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net that are not u_part0's own feed
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_feed* [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Add buffers ahead of one part until it reaches the target
# Each buffer goes in front of the net's loads, or of the one load pin, at
# the given place. The loop stops within half a buffer's delay.
proc pad_part {part target net load place} {
  set latency [part_latency $part slow]
  set step 15.0
  set count 0
  while {$target - $latency > $step / 2} {
    if {$load eq ""} {
      set loads [tree_loads $net]
    } else {
      set loads [get_pins $load]
    }
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -load_pins $loads -location $place \
      -buffer_name clock_pad -net_name clock_pad
    estimate_parasitics -placement
    set padded [part_latency $part slow]
    set step [expr {max($padded - $latency, 1.0)}]
    set latency $padded
    incr count
  }
  puts [format "clock balance: %-6s %2d buffers, %.1f ps at the slow corner against %.1f" $part $count $latency $target]
}

# Feed u_part0 from the mux of domain 0
# The feed runs along the strip to the pin, with a buffer at most every
# 40 um, so that its edge at the pin stays sharp.
proc feed_partition0 {net} {
  set pin [[[ord::get_db_block] findInst u_part0] findITerm clk]
  $pin connect $net
  lassign [pin_place $pin] pin_x pin_y
  set driver_x [lindex [pin_place [[[ord::get_db_block] findInst u_clock_mux0.u_mux] findITerm Y]] 0]
  set stages [expr {int(ceil(($pin_x - $driver_x) / 40.0))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$driver_x + ($pin_x - $driver_x) * $stage / $stages}]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins u_part0/clk] \
      -location [list $x [expr {$pin_y - 1.0}]] -buffer_name clock_feed -net_name clock_feed
  }
  estimate_parasitics -placement
  puts "clock balance: u_part0/clk fed from the domain 0 mux through $stages buffers"
}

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

# Nets of a tree below a net, through buffers and inverters, with the
# parity of the inverters on the way
proc tree_below {root} {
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
  return $tree
}

# Balance the domains
proc balance_clock_domains {} {
  set block [ord::get_db_block]

  # Feed u_part0 from the mux of domain 0
  set domain0 [mux_output u_clock_mux0]
  feed_partition0 $domain0

  # Find the target
  set target 0.0
  foreach part {top u_part0 u_part1 u_part2 u_part3} {
    set target [expr {max($target, [part_latency $part slow])}]
  }
  puts [format "clock balance: target %.1f ps at the slow corner" $target]

  # Pad the top's registers between the mux and their tree
  set mux_place [pin_place [[$block findInst u_clock_mux0.u_mux] findITerm Y]]
  pad_part top $target $domain0 "" $mux_place

  # Pad each partition at its pin
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    lassign [pin_place [[$block findInst $part] findITerm clk]] x y
    pad_part $part $target "" $part/clk [list $x [expr {$y - 1.0}]]
  }

  # Pad the fabric domain below its mux to domain 0's tree below its mux
  # In test mode both take test_phase0 at their muxes, and a fabric tree
  # that ran early would need hold buffers on every crossing. In functional
  # mode the fabric clock is unrelated to the core's.
  set fabric [mux_output u_clock_mux_fabric]
  set mux_place [pin_place [[$block findInst u_clock_mux_fabric.u_mux] findITerm Y]]
  set below_mux [expr {[part_latency top slow] - [clock_arrival u_clock_mux0.u_mux/Y core_clk slow]}]
  set fabric_target [expr {[clock_arrival u_clock_mux_fabric.u_mux/Y fabric_clk slow] + $below_mux}]
  pad_part fabric $fabric_target $fabric "" $mux_place

  # Report both corners
  foreach corner {slow fast} {
    set parts {}
    foreach part {top u_part0 u_part1 u_part2 u_part3 fabric} {
      lappend parts [format "%s %.1f" $part [part_latency $part $corner]]
    }
    puts "clock balance: $corner corner latency (ps): [join $parts {, }]"
  }
}
