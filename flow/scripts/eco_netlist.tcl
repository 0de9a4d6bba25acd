# Netlist reading and register cones for the functional ECO

# Read the gate netlist of one flat module
# Returns a dict with the cells (name -> master and pin nets), the driver and
# loads of each net, and the input and output ports. A bus in braces on a
# macro pin is split into its bits, the first one named being the highest.
proc eco_read_netlist {path} {
  set input [open $path]
  set text [read $input]
  close $input
  set cells {}
  set drivers {}
  set loads {}
  set inputs {}
  set outputs {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low port]} {
      set bits [expr {$high eq "" ? [list $port] : [lmap bit [eco_range $high $low] {string cat $port \[ $bit \]}]}]
      foreach bit $bits {
        dict set [expr {$direction eq "input" ? "inputs" : "outputs"}] $bit $bit
      }
      continue
    }
    if {![regexp {^([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module wire assign}} {
      continue
    }
    set name [string trimleft $name \\]
    set pins {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {^\{(.*)\}$} $value -> members]} {
        set members [lmap member [split $members ,] {eco_net_name $member}]
        set width [llength $members]
        for {set index 0} {$index < $width} {incr index} {
          dict set pins "$pin\[[expr {$width - 1 - $index}]\]" [lindex $members $index]
        }
      } elseif {$value ne ""} {
        dict set pins $pin [eco_net_name $value]
      }
    }
    dict set cells $name [list $master $pins]
    dict for {pin net} $pins {
      if {[eco_pin_direction $master $pin] eq "OUTPUT"} {
        if {[dict exists $drivers $net]} {
          error "eco netlist: $net in $path has two drivers"
        }
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  if {![dict size $cells]} {
    error "eco netlist: no cells read from $path"
  }
  return [dict create cells $cells drivers $drivers loads $loads inputs $inputs outputs $outputs]
}

proc eco_range {high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits $bit
  }
  return $bits
}

proc eco_net_name {value} {
  set value [string trim $value]
  if {[regexp {^[0-9]+'[bhd]} $value]} {
    error "eco netlist: constant $value on a pin, which the ECO does not copy"
  }
  return [string trimleft $value \\]
}

# Look up the direction of a master's pin
proc eco_pin_direction {master pin} {
  global eco_directions
  if {![info exists eco_directions($master,$pin)]} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
      error "eco netlist: no master $master in the libraries"
    }
    set mterm [$lib_master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco netlist: $master has no pin $pin"
    }
    set eco_directions($master,$pin) [$mterm getIoType]
  }
  return $eco_directions($master,$pin)
}

# Registers, clock gates and macros end a cone
proc eco_is_boundary {master} {
  global eco_boundaries
  if {![info exists eco_boundaries($master)]} {
    set lib_master [[ord::get_db] findMaster $master]
    set eco_boundaries($master) [expr {[$lib_master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]}]
  }
  return $eco_boundaries($master)
}

# Strip the synthesis suffix, which may change between runs
proc eco_register_base {name} {
  regsub {\$.*$} $name {} base
  return $base
}

# Read the database's netlist in the same form
# Names lose the backslashes that the database puts before brackets, as
# in the synthesized netlist. Fill, taps and decaps are left out.
proc eco_database_netlist {block} {
  set cells {}
  set drivers {}
  set loads {}
  set inputs {}
  set outputs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      dict set pins $pin [$net getName]
      if {[$iterm isOutputSignal]} {
        dict set drivers [$net getName] [list $name $pin]
      } else {
        dict lappend loads [$net getName] [list $name $pin]
      }
    }
    if {[dict size $pins]} {
      dict set cells $name [list [$master getName] $pins]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      dict set inputs [$net getName] [$bterm getName]
    } else {
      dict set outputs [$bterm getName] [$net getName]
    }
  }
  return [dict create cells $cells drivers $drivers loads $loads inputs $inputs outputs $outputs]
}

# Read the logic function of each library cell's outputs
# Each becomes a proc over the pin values, each value a word of many
# patterns at once.
proc eco_read_functions {libraries} {
  global eco_functions
  foreach library $libraries {
    set text [exec zcat -f $library | grep -E {^\s*(cell|pin) \(|^\s*function :}]
    set cell ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell \(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {[regexp {^\s*pin \(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        continue
      }
      if {[regexp {function : "([^"]*)"} $line -> function] && $cell ne "" && ![info exists eco_functions($cell,$pin)]} {
        set names [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
        set body [string map {! ~ * & + |} $function]
        foreach name $names {
          regsub -all "\\m$name\\M" $body "\$$name" body
        }
        proc eco_function_${cell}_$pin $names "expr {($body) & \$::eco_mask}"
        set eco_functions($cell,$pin) $names
      }
    }
  }
  if {![array size eco_functions]} {
    error "eco netlist: no cell functions read from $libraries"
  }
}

# Simulate a net under the current patterns
# Register, clock gate and macro outputs and input ports take the same
# random word in every netlist, by register or port name.
proc eco_value {netlist_name net} {
  upvar #0 $netlist_name netlist
  global eco_values eco_functions eco_mask
  if {[info exists eco_values($netlist_name,$net)]} {
    return $eco_values($netlist_name,$net)
  }
  if {[dict exists $netlist drivers $net]} {
    lassign [dict get $netlist drivers $net] cell pin
    lassign [dict get $netlist cells $cell] master pins
    if {[eco_is_boundary $master]} {
      set value [eco_random [eco_register_base $cell]/$pin]
    } elseif {[string match eco_scan_mux_* $cell]} {
      # A scan multiplexer passes its functional input, scan_en being low
      set value [eco_value $netlist_name [dict get $pins A1]]
    } elseif {[string match TIEHI* $master]} {
      set value $eco_mask
    } elseif {[string match TIELO* $master]} {
      set value 0
    } elseif {[info exists eco_functions($master,$pin)]} {
      set arguments {}
      foreach input $eco_functions($master,$pin) {
        if {![dict exists $pins $input]} {
          error "eco netlist: input $input of $cell ($master) is not connected"
        }
        lappend arguments [eco_value $netlist_name [dict get $pins $input]]
      }
      set value [eco_function_${master}_$pin {*}$arguments]
    } else {
      error "eco netlist: no function for $master pin $pin"
    }
  } elseif {[dict exists $netlist inputs $net]} {
    set value [eco_random port:[dict get $netlist inputs $net]]
  } else {
    error "eco netlist: $net has no driver"
  }
  set eco_values($netlist_name,$net) $value
  return $value
}

proc eco_random {key} {
  global eco_randoms eco_width
  if {![info exists eco_randoms($key)]} {
    set word 0
    for {set bit 0} {$bit < $eco_width} {incr bit 30} {
      set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    set eco_randoms($key) [expr {$word & $::eco_mask}]
  }
  return $eco_randoms($key)
}

# Set the pattern width and draw new patterns
proc eco_patterns {width seed} {
  global eco_width eco_mask eco_values eco_randoms
  set eco_width $width
  set eco_mask [expr {(1 << $width) - 1}]
  array unset eco_values
  array unset eco_randoms
  expr {srand($seed)}
}

# List the cone ends of a netlist by name
# They are the input pins of registers, clock gates and macros other than
# their clock and scan pins, and the output ports.
proc eco_cone_ends {netlist_name} {
  upvar #0 $netlist_name netlist
  set ends {}
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry master pins
    if {![eco_is_boundary $master]} {
      continue
    }
    dict for {pin net} $pins {
      if {[eco_pin_direction $master $pin] ne "OUTPUT" && $pin ni {CLK SE SI clk}} {
        dict set ends [eco_register_base $cell]/$pin $net
      }
    }
  }
  dict for {port net} [dict get $netlist outputs] {
    dict set ends port:$port $net
  }
  return $ends
}

# Compare the cone ends of two netlists
proc eco_compare {first second rounds} {
  set first_ends [eco_cone_ends $first]
  set second_ends [eco_cone_ends $second]
  set differ {}
  for {set round 0} {$round < $rounds} {incr round} {
    eco_patterns 1024 [expr {7919 * ($round + 1)}]
    dict for {end net} $second_ends {
      if {[dict exists $first_ends $end] && ![dict exists $differ $end]
          && [eco_value $first [dict get $first_ends $end]] != [eco_value $second $net]} {
        dict set differ $end 1
      }
    }
  }
  set only_first [lmap end [dict keys $first_ends] {expr {[dict exists $second_ends $end] ? [continue] : $end}}]
  set only_second [lmap end [dict keys $second_ends] {expr {[dict exists $first_ends $end] ? [continue] : $end}}]
  list [dict keys $differ] $only_first $only_second
}
