# ECO on the routed top: pad the listed hold misses and route the change

# Each listed pin gets one delay cell right in front of it, the smallest that
# covers its worst hold miss at every corner, and none whose slow delay eats
# the pin's setup slack. Only the new cells move: every other cell is locked
# while they are legalized, so the other routes stay as they are. The nets
# whose pins changed lose their wires and are routed again.
set source $::env(ECO_SOURCE)
set target $::env(ECO_HOLD_TARGET)
set block_setup_margin 10.0

# Delay of each cell at each corner, in ps, with its usual load here
# Measured on the routed top's existing hold cells: these are planning
# figures, and the next search round reads the real ones.
set cells {
  HB1xp67_ASAP7_75t_R {fast 11 slow 26}
  HB2xp67_ASAP7_75t_R {fast 19 slow 42}
  HB3xp67_ASAP7_75t_R {fast 38 slow 86}
  HB4xp67_ASAP7_75t_R {fast 48 slow 110}
}

# Worst hold slack of each pin at each corner, and its least setup slack
set need {}
set room {}
foreach list $::env(ECO_LISTS) {
  if {![regexp {_(fast|slow)\.txt$} $list -> corner]} {
    error "eco apply: no corner in the name of $list"
  }
  set input [open $list]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+) (-?[0-9.]+|INF) (-?[0-9.]+|INF)$} $line -> pin hold setup]} {
      error "eco apply: unparsed line in $list: $line"
    }
    if {$hold ne "INF" && $hold < $target} {
      set deficit [expr {$target - $hold}]
      if {![dict exists $need $pin $corner] || $deficit > [dict get $need $pin $corner]} {
        dict set need $pin $corner $deficit
      }
    }
    if {$setup ne "INF" && (![dict exists $room $pin] || $setup < [dict get $room $pin])} {
      dict set room $pin $setup
    }
  }
  close $input
}
if {![dict size $need]} {
  puts "eco apply: no pin under the target, nothing to do"
  file copy -force $source $::env(ECO_RESULT)
  exit
}

# Choose a cell for each pin
set plan {}
dict for {pin corners} $need {
  set chosen ""
  foreach {cell delays} $cells {
    set covers 1
    dict for {corner deficit} $corners {
      if {[dict get $delays $corner] < $deficit} {
        set covers 0
      }
    }
    if {$covers} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    error "eco apply: $pin misses hold by more than one delay cell covers: $corners"
  }
  if {[dict exists $room $pin] && [dict get $cells $chosen slow] > [dict get $room $pin] - $block_setup_margin} {
    error "eco apply: $pin has [dict get $room $pin] ps of setup, too little for $chosen"
  }
  dict set plan $pin $chosen
}

# Read the routed top
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $source
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# Lock every placed cell, so that legalizing moves only the new ones
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

# Insert the delay cells beside their pins
set index 0
set touched {}
dict for {pin cell} $plan {
  set sta_pin [get_pins $pin]
  set net [get_nets -of_objects $sta_pin]
  set old [$block findNet [get_full_name $net]]
  if {$old eq "NULL"} {
    error "eco apply: no net of $pin in the database"
  }
  dict set touched [$old getName] $old
  set inst_name [get_full_name [get_cells -of_objects $sta_pin]]
  lassign [[$block findInst $inst_name] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $sta_pin -location $location \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
  puts "eco apply: $cell before $pin"
  incr index
}

# Legalize the new cells, then unlock the rest
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# Route the changed nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
  error "eco apply: $violations routing violations after the ECO, see eco_route_drc.rpt"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas]
puts "eco apply: $index delay cells placed and routed, [llength [dict keys $touched]] nets routed again, $antennas antenna violations"
write_db $::env(ECO_RESULT)
