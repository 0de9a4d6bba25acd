# Functional ECO on the routed top: timing repair that moves no released cell

# The released top's repair round, with three differences. A released cell
# keeps its place: a buffer whose input slew nears the limit gets a stronger
# driver or a buffer beside its driver instead of a move, and an upsized cell
# stays at its origin. The fill stays, except where a new or upsized cell
# needs its sites, and only the gaps are filled again.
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

# Hold cells on paths that miss setup, with their hold slack in each session
# Each session's search wrote, for every listed cell, the hold slack of the
# worst path through its output and its own delay on that path.
set strip_paths {}
set deficits {}
if {[file exists $::env(ECO_STRIP_LIST)]} {
  set input [open $::env(ECO_STRIP_LIST)]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> endpoint cell_name deficit delay]} {
      error "eco apply: unparsed line in $::env(ECO_STRIP_LIST): $line"
    }
    dict set deficits $endpoint $deficit
    if {![dict exists $strip_paths $endpoint] || [list $cell_name $delay] ni [dict get $strip_paths $endpoint]} {
      dict lappend strip_paths $endpoint [list $cell_name $delay]
    }
  }
  close $input
}
set spare {}
set session_corners {}
foreach list $::env(ECO_LISTS) {
  set through [file rootname $list].through
  if {![dict size $strip_paths]} {
    break
  }
  if {![file exists $through]} {
    error "eco apply: $through is missing, so the hold cells' slack in that session is unknown"
  }
  if {![regexp {_(fast|slow)\.txt$} $list -> session_corner]} {
    error "eco apply: no corner in the name of $list"
  }
  lappend session_corners $session_corner
  set input [open $through]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+) (-?[0-9.]+|INF) (-?[0-9.]+)$} $line -> cell_name slack delay]} {
      error "eco apply: unparsed line in $through: $line"
    }
    dict lappend spare $cell_name [list $slack $delay]
  }
  close $input
}

# Choose the hold cells to take out or to swap for a faster delay cell
# On each path, the slowest cells go first. A cell goes out if the hold
# slack through it, less its delay and that of the path's cells already
# chosen, stays at the target in every session; otherwise it may give way to
# a faster delay cell of the table above, on the same terms with that cell's
# delay added back. This goes on until the path has its setup deficit back
# with 10 ps to spare.
set strip {}
set lost {}
dict for {endpoint path_cells} $strip_paths {
  set deficit [dict get $deficits $endpoint]
  set gained 0.0
  set taken {}
  foreach candidate [lsort -real -decreasing -index 1 $path_cells] {
    lassign $candidate cell_name slow_delay
    if {$gained >= $deficit + 10.0} {
      break
    }
    if {[dict exists $strip $cell_name]} {
      set replacement [dict get $strip $cell_name]
      set gained [expr {$gained + $slow_delay - ($replacement eq "" ? 0 : [dict get $cells $replacement slow])}]
      lappend taken $cell_name
      continue
    }
    set sessions [dict get $spare $cell_name]
    foreach replacement {"" HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
      set back [expr {$replacement eq "" ? 0 : [dict get $cells $replacement slow]}]
      if {$slow_delay - $back <= 0} {
        continue
      }
      set fits 1
      set losses {}
      for {set session 0} {$session < [llength $sessions]} {incr session} {
        lassign [lindex $sessions $session] slack delay
        set added [expr {$replacement eq "" ? 0 : [dict get $cells $replacement [lindex $session_corners $session]]}]
        lappend losses [expr {$delay - $added}]
        if {$slack eq "INF"} {
          continue
        }
        set removed [expr {$delay - $added}]
        foreach other $taken {
          set removed [expr {$removed + [lindex [dict get $lost $other] $session]}]
          set other_slack [lindex [lindex [dict get $spare $other] $session] 0]
          if {$other_slack ne "INF"} {
            set slack [expr {min($slack, $other_slack)}]
          }
        }
        if {$slack - $removed < $target} {
          set fits 0
        }
      }
      if {$fits} {
        dict set strip $cell_name $replacement
        dict set lost $cell_name $losses
        lappend taken $cell_name
        set gained [expr {$gained + $slow_delay - $back}]
        break
      }
    }
  }
  puts [format "eco apply: %s misses setup by %.1f ps; %d hold cells out or faster give back %.1f ps" \
    $endpoint [expr {$deficit - $::env(ECO_SETUP_TARGET)}] [llength $taken] $gained]
}

# Upsize small repair buffers on the paths that hold cells can't mend
# Each is taken to BUFx4f of its flavour, the slowest first, counting on a
# third of its delay until the path has its deficit back with 10 ps to spare.
# The next round's search reads what they gave.
set upsize {}
if {[file exists $::env(ECO_STRIP_LIST).size]} {
  set size_paths {}
  set input [open $::env(ECO_STRIP_LIST).size]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> endpoint cell_name deficit delay bigger]} {
      error "eco apply: unparsed line in $::env(ECO_STRIP_LIST).size: $line"
    }
    dict set deficits $endpoint $deficit
    dict lappend size_paths $endpoint [list $cell_name $delay $bigger]
  }
  close $input
  dict for {endpoint path_cells} $size_paths {
    if {[dict exists $strip_paths $endpoint]} {
      continue
    }
    set deficit [dict get $deficits $endpoint]
    set gained 0.0
    set count 0
    foreach candidate [lsort -real -decreasing -index 1 $path_cells] {
      if {$gained >= $deficit + 10.0} {
        break
      }
      lassign $candidate cell_name delay bigger
      if {![dict exists $strip $cell_name]} {
        dict set upsize $cell_name $bigger
        set gained [expr {$gained + $delay / 3.0}]
        incr count
      }
    }
    puts [format "eco apply: %s misses setup by %.1f ps with no hold cell; %d buffers upsized" \
      $endpoint [expr {$deficit - $::env(ECO_SETUP_TARGET)}] $count]
  }
}

# Buffers whose input slew nears the limit
set moves {}
set slow_pins {}
if {[file exists $::env(ECO_STRIP_LIST).slew]} {
  set input [open $::env(ECO_STRIP_LIST).slew]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+)/([^/\s]+) ([0-9.]+)$} $line -> cell_name pin_name slew]} {
      error "eco apply: unparsed line in $::env(ECO_STRIP_LIST).slew: $line"
    }
    dict set moves $cell_name $slew
    dict set slow_pins $cell_name $pin_name
  }
  close $input
}

if {![dict size $need] && ![dict size $strip] && ![dict size $upsize] && ![dict size $moves]} {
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
global_route -start_incremental

# Take out the chosen hold cells
# remove_buffers with no instance takes out every buffer, so it is called
# only with a list that was checked.
set touched {}
set swaps {}
if {[dict size $strip]} {
  set nets {}
  foreach cell_name [dict keys $strip] {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      error "eco apply: no hold cell $cell_name in the database"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set swaps {}
  dict for {cell_name replacement} $strip {
    if {$replacement eq ""} {
      continue
    }
    set inst [$block findInst $cell_name]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lassign [$inst getLocation] x y
    lappend swaps [list $cell_name $replacement $loads $x $y]
  }
  remove_buffers {*}[dict keys $strip]
  foreach cell_name [dict keys $strip] {
    if {[$block findInst $cell_name] ne "NULL"} {
      error "eco apply: $cell_name is still in the database"
    }
    puts "eco apply: hold cell $cell_name taken out"
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}

# Lock every placed cell and the fill, so that legalizing moves only the
# new ones
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
set new_cells {}

# Upsize the buffers that drive slow pins
# A buffer that drives many scan-enable pins, or a long branch of that tree,
# gives its loads a slow edge: it takes a larger buffer of its own flavour.
# A buffer whose driver can't grow, or a new cell's pin on a released net,
# gets a buffer beside that driver.
set sizes {2 BUFx6f 3 BUFx6f 4 BUFx6f 4f BUFx6f 5 BUFx6f 6f BUFx16f 8 BUFx16f 10 BUFx16f 12 BUFx16f 12f BUFx16f}
dict for {cell_name slew} $moves {
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "eco apply: no cell $cell_name"
  }
  set net [[$inst findITerm [dict get $slow_pins $cell_name]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> size flavour]
      || ![dict exists $sizes $size]} {
    set new_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match eco_* [[$iterm getInst] getName]]} {
        set new_load 1
      }
    }
    if {![string match BUF* [[$inst getMaster] getName]] && !$new_load} {
      puts "eco apply: $cell_name has $slew ps of input slew, and its driver is no buffer that can grow, left as it is"
      set moves [dict remove $moves $cell_name]
    }
    continue
  }
  set moves [dict remove $moves $cell_name]
  dict set upsize [$driver getName] [dict get $sizes $size]_ASAP7_75t_$flavour
  puts [format "eco apply: %s drives %s with %.1f ps of slew" [$driver getName] $cell_name $slew]
}

# Take out the fill that a cell covers, or that lies within a margin of it
proc free_fill {inst margin} {
  global block
  set box [$inst getBBox]
  set freed 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $margin && [$other_box xMax] > [$box xMin] - $margin
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      odb::dbInst_destroy $other
      incr freed
    }
  }
  return $freed
}

# Tell whether a placed cell other than the fill overlaps a cell
proc blocked {inst} {
  global block
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [[$other getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Upsize the chosen repair buffers at their origin
# A larger master that would overlap a neighbour other than fill is not
# taken.
set freed_fill 0
dict for {cell_name bigger} $upsize {
  set inst [$block findInst $cell_name]
  set master [[ord::get_db] findMaster $bigger]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco apply: can't upsize $cell_name to $bigger"
  }
  set smaller [$inst getMaster]
  $inst swapMaster $master
  if {[blocked $inst]} {
    $inst swapMaster $smaller
    dict unset upsize $cell_name
    puts "eco apply: $cell_name has no room for $bigger, left as it is"
    continue
  }
  incr freed_fill [free_fill $inst 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  puts "eco apply: $cell_name upsized to $bigger"
}

# Find the cell that the last insert_buffer made
# insert_buffer appends a number to the name it is given, so the new cell is
# found as the one cell that the database did not hold before.
set known_cells {}
foreach inst [$block getInsts] {
  dict set known_cells [$inst getName] 1
}
proc last_inserted {} {
  global block known_cells
  set made {}
  foreach inst [$block getInsts] {
    if {![dict exists $known_cells [$inst getName]]} {
      dict set known_cells [$inst getName] 1
      lappend made [$inst getName]
    }
  }
  if {[llength $made] != 1} {
    error "eco apply: insert_buffer made [llength $made] cells: $made"
  }
  return [lindex $made 0]
}

# Buffer the drivers of the slow buffers
# The new buffer stands beside the driver, a port or a cell that can't grow,
# and takes every load of its net.
set moved 0
set slew_nets {}
dict for {cell_name slew} $moves {
  set inst [$block findInst $cell_name]
  set in_net [[$inst findITerm [dict get $slow_pins $cell_name]] getNet]
  set driver ""
  foreach bterm [$in_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      set driver [list $x $y]
    }
  }
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getLocation]
    }
  }
  if {$driver eq ""} {
    error "eco apply: no driver of $cell_name"
  }
  if {[dict exists $slew_nets [$in_net getName]]} {
    continue
  }
  dict set slew_nets [$in_net getName] 1
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  lassign $driver dx dy
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$flavour -load_pins [get_pins $loads] \
    -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
    -buffer_name eco_slew_$moved -net_name eco_slew_net_$moved
  lappend new_cells [last_inserted]
  dict set touched [$in_net getName] $in_net
  puts [format "eco apply: eco_slew_%d beside the driver of %s (%.1f ps of input slew)" $moved $cell_name $slew]
  incr moved
}

# Put the faster delay cells where the swapped ones stood
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach swap $swaps {
  lassign $swap cell_name replacement loads x y
  insert_buffer -buffer_cell $replacement -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_swap_$index -net_name eco_swap_net_$index
  lappend new_cells [last_inserted]
  puts "eco apply: $replacement in place of $cell_name"
  incr index
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  } else {
    dict unset touched $name
  }
}

# Insert the delay cells beside their pins
set index 0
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
  lappend new_cells [last_inserted]
  puts "eco apply: $cell before $pin"
  incr index
}

# Put each new cell on a run of fill cells near where insert_buffer left it
# The cells around stay where they are, so the new cell takes the nearest
# row span made of fill alone, and that fill goes. The gaps are filled again
# after routing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_rows {}
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] eq "CORE_SPACER"} {
    set box [$other getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $other]
  }
}
dict for {y spans} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $spans]
}
set destroyed {}
proc place_on_fill {inst} {
  global fill_rows row_height freed_fill
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set y [expr {$y / $row_height * $row_height}]
  set best ""
  set best_cost Inf
  for {set step -6} {$step <= 6} {incr step} {
    set row_y [expr {$y + $step * $row_height}]
    if {![dict exists $fill_rows $row_y]} {
      continue
    }
    set spans [dict get $fill_rows $row_y]
    set count [llength $spans]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $spans $first 0]
      set cost [expr {abs($start - $x) + abs($row_y - $y)}]
      if {$cost >= $best_cost} {
        continue
      }
      set end [lindex $spans $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $spans [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $spans $last 1]
      }
      if {$end - $start >= $width} {
        set best [list $row_y $first $last $start]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco apply: no run of fill near [$inst getName]"
  }
  lassign $best row_y first last start
  set spans [dict get $fill_rows $row_y]
  set orient [[lindex $spans $first 2] getOrient]
  foreach span [lrange $spans $first $last] {
    dict set ::destroyed [lindex $span 2] 1
    odb::dbInst_destroy [lindex $span 2]
    incr freed_fill
  }
  dict set fill_rows $row_y [lreplace $spans $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus LOCKED
}

foreach cell_name $new_cells {
  set inst [$block findInst $cell_name]

  if {$inst eq "NULL"} {
    error "eco apply: no new cell $cell_name in the database"
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  place_on_fill $inst
  lappend unlocked $inst
}
foreach inst $unlocked {
  if {![dict exists $destroyed $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# A call that ends with violations is followed by up to two more, once the
# nets of the violations have lost their wires
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  puts "eco apply: call $call of the router left $violations violations"
  if {!$violations} {
    break
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched $name $net
    }
  }
}
if {$violations} {
  error "eco apply: $violations routing violations after the ECO, see eco_route_drc.rpt"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas]
puts "eco apply: [dict size $strip] hold cells out, [dict size $upsize] buffers upsized, $moved slew buffers and $index delay cells placed and routed, $freed_fill fill cells taken out, [llength [dict keys $touched]] nets routed again, $antennas antenna violations"
write_db $::env(ECO_RESULT)
