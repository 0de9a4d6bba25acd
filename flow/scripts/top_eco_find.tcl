# ECO on a routed level: hold misses of one mode at one corner

# The global routes that hold repair works from put some input paths of the
# test modes 10 ps short of the extracted wires. This session extracts the
# detailed routes, as the final report does, and lists every endpoint whose
# hold slack is under the target, with its setup slack in the same mode and
# corner. The apply session pads them. One mode and corner a session, since
# with both corners loaded the shift phases' latency mixes them.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set target $::env(ECO_HOLD_TARGET)
# ECO_MODE_SDCS pairs each mode with its constraints file
set sdc [dict get $::env(ECO_MODE_SDCS) $mode]

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_SOURCE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Timing sees the extracted wires once they are written and read back.
set spef [file rootname $::env(ECO_LIST)].spef
write_spef $spef
read_spef $spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read: read them with the wires,
# as the final report and sign-off do.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack of a pin in ps, INF where no path is constrained through it
proc slack_of {pin property} {
  set slack [get_property $pin $property]
  if {$slack eq "" || abs($slack) > 1e6} {
    return INF
  }
  return [format %.2f $slack]
}

# Arrival of each pin along a path, in ps
proc path_arrivals {path} {
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

# Setup misses that hold padding causes
# Hold repair before routing padded some input paths for a clock skew that
# the routed tree no longer has, and at the slow corner the padding then
# costs setup. The first session of a round, functional at the slow corner,
# lists the hold cells on each path that misses the setup target, with their
# delay on that path. Every later session gives the hold slack through each
# of them and its delay there, so the apply session can take out those that
# the hold of every mode and corner can spare. The faster delay cells that an
# earlier round put in place of hold cells are listed with them.
if {[info exists ::env(ECO_STRIP_FIND)]} {
  set strip [open $::env(ECO_STRIP_FIND) w]
  set sizes [open $::env(ECO_STRIP_FIND).size w]
  set paths 0
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_TARGET) -group_path_count 100000 \
      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set deficit [expr {$::env(ECO_SETUP_TARGET) - [get_property $path slack]}]
    set arrivals [path_arrivals $path]
    incr paths
    set seen {}
    foreach inst [get_cells -quiet -of_objects [get_pins -quiet [dict keys $arrivals]]] {
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_name [get_lib_cells -of_objects $inst]]
      if {!([string match HB* $cell] || [string match BUF* $cell])
          || ![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
        continue
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      if {[string match hold* $name] || [string match eco_swap_* $name]} {
        puts $strip [format "%s %s %.2f %.2f" $endpoint $name $deficit $delay]
      } elseif {[regexp {^BUFx[23]_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
        # A small repair buffer that a larger one of its flavour could speed up
        puts $sizes [format "%s %s %.2f %.2f BUFx4f_ASAP7_75t_%s" $endpoint $name $deficit $delay $flavour]
      }
    }
  }
  close $strip
  close $sizes

  # Input pins whose slew nears the Liberty limit at this corner
  # Sign-off judges slew on the scan-enable and test-mode trees too, which
  # the functional case analysis holds constant and timing then leaves
  # without a slew, so the case analysis comes off them first.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set slews [open $::env(ECO_STRIP_FIND).slew w]
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_SLEW_TARGET)} {
      puts $slews [format "%s %.1f" [get_full_name $pin] $slew]
      incr over
    }
  }
  close $slews
  puts [format "eco find: func slow: %d input pins over %.0f ps of slew" $over $::env(ECO_SLEW_TARGET)]
  puts [format "eco find: %s %s: %d paths under %.1f ps of setup, worst setup %.1f ps" \
    $mode $corner $paths $::env(ECO_SETUP_TARGET) [worst_slack -max]]
  exit
}

# Hold slack through each hold cell that the strip search listed
if {[info exists ::env(ECO_STRIP_CANDIDATES)] && [file exists $::env(ECO_STRIP_CANDIDATES)]} {
  set input [open $::env(ECO_STRIP_CANDIDATES)]
  set candidates {}
  while {[gets $input line] >= 0} {
    dict set candidates [lindex $line 1] 1
  }
  close $input
  set through [open [file rootname $::env(ECO_LIST)].through w]
  foreach name [dict keys $candidates] {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $through "$name INF 0"
      continue
    }
    set path [lindex $paths 0]
    set arrivals [path_arrivals $path]
    puts $through [format "%s %.2f %.2f" $name [get_property $path slack] \
      [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]]
  }
  close $through
}

# List the endpoints under the target
set list [open $::env(ECO_LIST) w]
set written {}
set found 0
set ports 0
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set name [get_full_name $pin]
  set setup [slack_of $pin slack_max]
  if {[$pin is_top_level_port]} {
    puts "eco find: output port $name misses the hold target at [format %.1f $slack] ps"
    incr ports
    continue
  }
  puts $list [format "%s %.2f %s" $name $slack $setup]
  dict set written $name 1
  incr found
}

# Give the setup and hold slack of the pins that earlier sessions listed
# A delay cell for a test mode's hold miss must not break the functional
# setup of the same pin, so the functional sessions run last and read them.
set prior 0
set earlier_lists [expr {[info exists ::env(ECO_PRIOR_LISTS)] ? $::env(ECO_PRIOR_LISTS) : {}}]
foreach earlier $earlier_lists {
  set input [open $earlier]
  while {[gets $input line] >= 0} {
    set name [lindex $line 0]
    if {[dict exists $written $name]} {
      continue
    }
    set pin [get_pins $name]
    puts $list [format "%s %s %s" $name [slack_of $pin slack_min] [slack_of $pin slack_max]]
    dict set written $name 1
    incr prior
  }
  close $input
}
close $list
puts "eco find: $mode $corner: slack of $prior pins listed by earlier sessions"
puts [format "eco find: %s %s: %d pins under %.1f ps of hold, %d output ports, worst hold %.1f ps" \
  $mode $corner $found $target $ports [worst_slack -min]]
if {$ports} {
  error "eco find: output ports miss hold, which padding at a register can't mend"
}
