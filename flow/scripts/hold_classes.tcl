# Hold buffers by class

# Hold repair names its buffers and delay cells hold*. A hold buffer is on a
# scan link when its chain of repeaters runs from a scan flop's QN (or a
# partition's scan_out) to scan inputs alone (SI of a scan flop, scan_in of a
# partition). It is on a scan port path when that chain starts at a scan_in
# port or ends at a scan_out port, and on a functional path otherwise. The count is written to
# CLASSES_REPORT and needs nothing but the database CLASSES_DATABASE.
read_db $::env(CLASSES_DATABASE)
set block [ord::get_db_block]

proc classes_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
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

# Endpoints reached from an instance's output through repeaters
proc classes_endpoints {inst} {
  set ends {}
  set front [list $inst]
  set seen {}
  while {[llength $front]} {
    set inst [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend ends [expr {[string match scan_out* [$bterm getName]] ? "scan_out" : "functional"}]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[classes_is_repeater $next]} {
          lappend front $next
        } elseif {[string match SDFH* [[$next getMaster] getName]] && $pin eq "SI"} {
          lappend ends link
        } elseif {[[$next getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend ends link
        } else {
          lappend ends functional
        }
      }
    }
  }
  return $ends
}

# Start of the path that a hold buffer is on, through repeaters backwards
proc classes_start {inst} {
  set seen {}
  while {![dict exists $seen $inst]} {
    dict set seen $inst 1
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return functional
    }
    foreach bterm [$net getBTerms] {
      return [expr {[string match scan_in* [$bterm getName]] ? "port" : "functional"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return functional
    }
    set next [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[classes_is_repeater $next]} {
      set inst $next
      continue
    }
    if {[string match SDFH* [[$next getMaster] getName]] && $pin eq "QN"} {
      return flop
    }
    if {[[$next getMaster] isBlock] && [string match scan_out* $pin]} {
      return flop
    }
    return functional
  }
  return functional
}

set classes {link port functional}
set names {link "scan link" port "scan port" functional "functional"}
set counts [dict create link 0 port 0 functional 0]
set areas [dict create link 0.0 port 0.0 functional 0.0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set ends [lsort -unique [classes_endpoints $inst]]
  if {[llength $ends] == 0} {
    utl::error FLW 970 "hold classes: [$inst getName] reaches no endpoint"
  }
  set start [classes_start $inst]
  if {$ends eq "link" && $start eq "flop"} {
    set class link
  } elseif {$ends in {link scan_out} && $start eq "port"} {
    set class port
  } elseif {$ends eq "scan_out" && $start eq "flop"} {
    set class port
  } else {
    set class functional
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $::env(CLASSES_REPORT) w]
foreach class $classes {
  set line [format "hold classes: %s, %s %d buffers, %.1f um2" [file tail $::env(CLASSES_DATABASE)] \
    [dict get $names $class] [dict get $counts $class] [dict get $areas $class]]
  puts $line
  puts $report $line
}
close $report
