# Functional ECO on the routed top: new logic and its placement

source $::env(TOP_SCRIPTS)/eco_netlist.tcl
interp recursionlimit {} 100000
set db [ord::get_db]

# Read the routed top, the netlists and the cell functions
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_read_functions [lsearch -all -inline $::env(SLOW_LIB_FILES) *asap7sc7p5t_*]
set new [eco_read_netlist $::env(ECO_NETLIST)]
set old [eco_read_netlist $::env(ECO_RELEASE_NETLIST)]
puts "eco apply: [dict size [dict get $new cells]] cells in the new netlist, [dict size [dict get $old cells]] in the released one"

# Read the released chains
set chains {}
set input [open $::env(ECO_CHAINS)]
while {[gets $input line] >= 0} {
  if {![regexp {^([0-9]+) (\S+)$} $line -> port name]} {
    error "eco apply: unparsed line in $::env(ECO_CHAINS): $line"
  }
  dict lappend chains $port $name
}
close $input

# Take the slave's reset from its new flag
# The flag takes the place of the synchronizer's second stage, whose output
# gave the reset at the opposite polarity. The stage is renamed, and each
# buffer on its output becomes an inverter of the same size, so that the
# slave's reset logic keeps its cells and wires.
set flag_old u_ahb_slave.u_reset_sync.stage2
set flag_new u_ahb_slave.reset_hold
set flag_cell ""
dict for {cell entry} [dict get $new cells] {
  if {[eco_register_base $cell] eq $flag_new} {
    set flag_cell $cell
  }
}
set flag_inst ""
foreach inst [$block getInsts] {
  if {[eco_register_base [string map {\\ ""} [$inst getName]]] eq $flag_old
      && [string match DFF* [[$inst getMaster] getName]]} {
    set flag_inst $inst
  }
}
if {$flag_cell eq "" || $flag_inst eq ""} {
  error "eco apply: no $flag_new in the new netlist or no $flag_old in the database"
}
set swapped {}
foreach iterm [[[$flag_inst findITerm QN] getNet] getITerms] {
  set load [$iterm getInst]
  if {$load eq $flag_inst} {
    continue
  }
  set master [[$load getMaster] getName]
  if {![regexp {^BUFx([0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    error "eco apply: $flag_old drives [$load getName], a $master, where a buffer was expected"
  }
  set inverter INVx${drive}_ASAP7_75t_$flavor
  $load swapMaster [$db findMaster $inverter]
  dict set swapped [$load getName] [list $master $inverter]
  puts "eco apply: [$load getName] on the flag's output is now a $inverter"
}
set flag_old_name [$flag_inst getName]
$flag_inst rename [string map {[ \\[ ] \\]} $flag_cell]
puts "eco apply: $flag_old_name renamed [$flag_inst getName]"

# Index the registers by name without suffix
proc registers_of {netlist} {
  set registers {}
  dict for {cell entry} [dict get $netlist cells] {
    if {[regexp {^(DFF|SDF)} [lindex $entry 0]]} {
      dict set registers [eco_register_base $cell] $cell
    }
  }
  return $registers
}
set new_registers [registers_of $new]
set old_registers [registers_of $old]
set placed_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set placed_registers [eco_register_base [string map {\\ ""} [$inst getName]]] $inst
  }
}

# Find the new and removed registers
set added {}
set removed {}
foreach base [dict keys $new_registers] {
  if {$base eq $flag_new} {
    continue
  } elseif {![dict exists $old_registers $base]} {
    lappend added $base
  } elseif {![dict exists $placed_registers $base]} {
    error "eco apply: register $base of the new netlist is not in the database"
  }
}
foreach base [dict keys $old_registers] {
  if {$base eq $flag_old} {
    continue
  } elseif {![dict exists $new_registers $base]} {
    if {![dict exists $placed_registers $base]} {
      error "eco apply: removed register $base is not in the database"
    }
    lappend removed $base
  }
}

# Find the registers whose kind of flop changed
# A plain flop of the new netlist is a scan flop in the database, or the
# same plain flop where scan left it alone. Any other kind, such as a flop
# with an asynchronous reset, has no scan twin and replaces the database's
# flop under its name.
proc flop_kind {master} {
  regsub {x[0-9]+.*$} $master {} kind
  return $kind
}
set retyped {}
foreach base [dict keys $new_registers] {
  if {$base in $added || $base eq $flag_new} {
    continue
  }
  set kind [flop_kind [lindex [dict get $new cells [dict get $new_registers $base]] 0]]
  set placed_kind [flop_kind [[[dict get $placed_registers $base] getMaster] getName]]
  if {$placed_kind ne $kind && !($kind eq "DFFHQN" && $placed_kind eq "SDFH")} {
    lappend retyped $base
  }
}
puts "eco apply: [llength $added] new registers: [join $added {, }]"
puts "eco apply: [llength $removed] removed registers: [join $removed {, }]"
puts "eco apply: [llength $retyped] registers of another kind: [join $retyped {, }]"

# Find the cone ends whose function changed
# The top chains' scan outputs are stitched in the layout and left out.
set layout [eco_database_netlist $block]
foreach port [dict keys $chains] {
  dict unset layout outputs "scan_out\[$port\]"
  dict unset new outputs "scan_out\[$port\]"
}
lassign [eco_compare layout new 4] changed only_layout only_new
foreach end $only_layout {
  if {[lindex [split $end /] 0] ni $removed} {
    error "eco apply: $end is in the database only, but its register is not removed"
  }
}
foreach end $only_new {
  if {[lindex [split $end /] 0] ni [concat $added $retyped]} {
    error "eco apply: $end is in the new netlist only, but its register is not new"
  }
}
puts "eco apply: [llength $changed] cone ends changed: [join $changed {, }]"

# Create the new registers as scan flops
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}
set new_cells {}
set new_registers_placed {}
foreach base $added {
  set cell [dict get $new_registers $base]
  set master [lindex [dict get $new cells $cell] 0]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    set master SDFHx${drive}_ASAP7_75t_$flavor
  } else {
    puts "eco apply: WARNING: new register $cell is a $master, which has no scan twin, and stays off the chains"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $cell]]
  dict set placed_registers $base $inst
  dict set new_cells [$inst getName] $inst
  lappend new_registers_placed $inst
  puts "eco apply: [$inst getName] created as $master"
}

# Copy a net's cone from the new netlist, back to registers and ports
set index 0
set touched {}
proc realize {net} {
  global new realized placed_registers block db index new_cells touched
  if {[info exists realized($net)]} {
    return $realized($net)
  }
  if {[dict exists $new drivers $net]} {
    lassign [dict get $new drivers $net] cell pin
    lassign [dict get $new cells $cell] master pins
    if {[eco_is_boundary $master]} {
      set base [eco_register_base $cell]
      if {[dict exists $placed_registers $base]} {
        set inst [dict get $placed_registers $base]
      } else {
        set inst [$block findInst [database_name $cell]]
      }
      if {$inst eq "NULL"} {
        error "eco apply: no $cell in the database for the cone of $net"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco_logic_net_$index]
        incr index
      }
      set result [$iterm getNet]
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_logic_$index]
      set result [odb::dbNet_create $block eco_logic_net_$index]
      incr index
      dict set new_cells [$inst getName] $inst
      [$inst findITerm $pin] connect $result
      dict for {input input_net} $pins {
        if {[eco_pin_direction $master $input] ne "OUTPUT"} {
          set source [realize $input_net]
          [$inst findITerm $input] connect $source
          dict set touched [$source getName] 1
        }
      }
    }
  } elseif {[dict exists $new inputs $net]} {
    set bterm [$block findBTerm [dict get $new inputs $net]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco apply: no port [dict get $new inputs $net] in the database"
    }
    set result [$bterm getNet]

    # Keep the port's own buffer between the port and the new cone
    foreach iterm [$result getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        set result [[$buffer findITerm Y] getNet]
        break
      }
    }
  } else {
    error "eco apply: $net has no driver in the new netlist"
  }
  dict set touched [$result getName] 1
  set realized($net) $result
  return $result
}

# Take a flop out of its chain
# The next flop's scan input, or the scan output at the chain's end, takes
# the net of the flop's scan input, as if the flop had never been stitched.
set freed {}
proc unstitch {inst} {
  global chains block freed touched
  set name [$inst getName]
  set next ""
  set end ""
  dict for {port members} $chains {
    set position [lsearch -exact $members $name]
    if {$position >= 0} {
      set next [lindex $members [expr {$position + 1}]]
      set end $port
      dict set chains $port [lreplace $members $position $position]
    }
  }
  if {$end eq ""} {
    return
  }
  set scan_input [[$inst findITerm SI] getNet]
  if {$next ne ""} {
    set next_iterm [[$block findInst $next] findITerm SI]
    dict set freed [[$next_iterm getNet] getName] 1
    dict set touched [[$next_iterm getNet] getName] 1
    $next_iterm disconnect
    $next_iterm connect $scan_input
  } else {
    set output [$block findBTerm "scan_out\[$end\]"]
    dict set freed [[$output getNet] getName] 1
    dict set touched [[$output getNet] getName] 1
    $output disconnect
    $output connect $scan_input
  }
  dict set touched [$scan_input getName] 1
  puts "eco apply: $name taken out of chain $end"
}

# Put a scan multiplexer in front of a flop with no scan twin
# The flop keeps its place in its chain: the multiplexer takes the chain's
# link and the scan enable, and the flop's functional cone goes to its
# first input. A flop that was on no chain gets its link when the chains
# are stitched.
set scan_muxes {}
proc add_scan_mux {inst scan_input scan_enable} {
  global block db index new_cells scan_muxes touched freed
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] eco_scan_mux_$index]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco_scan_inverter_$index]
  set enable_low [odb::dbNet_create $block eco_scan_net_$index]
  set output [odb::dbNet_create $block eco_scan_mux_net_$index]
  incr index
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_low
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B2] connect $scan_enable
  if {$scan_input ne "NULL"} {
    [$mux findITerm B1] connect $scan_input
    dict set touched [$scan_input getName] 1
  }
  [$mux findITerm Y] connect $output
  set data [$inst findITerm D]
  if {[$data getNet] ne "NULL"} {
    dict set freed [[$data getNet] getName] 1
    dict set touched [[$data getNet] getName] 1
    $data disconnect
  }
  $data connect $output
  foreach net [list $enable_low $output $scan_enable] {
    dict set touched [$net getName] 1
  }
  dict set new_cells [$mux getName] $mux
  dict set new_cells [$inverter getName] $inverter
  dict set scan_muxes [$inst getName] $mux
  puts "eco apply: [$mux getName] in front of [$inst getName]"
}

# Replace the flops whose kind changed, under their names
# Clock and output keep their nets, every input takes the new cone, and the
# scan multiplexer keeps the flop on its chain.
set retyped_cells {}
foreach base $retyped {
  set inst [dict get $placed_registers $base]
  set name [$inst getName]
  set master [lindex [dict get $new cells [dict get $new_registers $base]] 0]
  if {![string match DFFASRHQN* $master]} {
    error "eco apply: $name becomes a $master, for which this ECO has no scan plan"
  }
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set scan_input [[$inst findITerm SI] getNet]
  set scan_enable [[$inst findITerm SE] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set freed [$net getName] 1
      dict set touched [$net getName] 1
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set group [$inst getGroup]
  dict set retyped_cells $name [list [[$inst getMaster] getName] $master $x $y]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN] connect $output
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict set placed_registers $base $inst
  dict set new_cells $name $inst
  dict for {end net} [eco_cone_ends new] {
    if {[string match $base/* $end] && $end ni $changed && $end ni $only_new} {
      lappend changed $end
    }
  }
  add_scan_mux $inst $scan_input $scan_enable
  puts "eco apply: $name replaced by a $master behind a scan multiplexer"
}

# The flag joins a chain behind a scan multiplexer of its own
# It takes the scan enable of the nearest scan flop of the slave.
set nearest ""
set nearest_distance Inf
lassign [$flag_inst getLocation] fx fy
foreach inst [$block getInsts] {
  if {[string match u_ahb_slave.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {abs($x - $fx) + abs($y - $fy) < $nearest_distance} {
      set nearest_distance [expr {abs($x - $fx) + abs($y - $fy)}]
      set nearest $inst
    }
  }
}
add_scan_mux $flag_inst NULL [[$nearest findITerm SE] getNet]
dict for {end net} [eco_cone_ends new] {
  if {[string match $flag_new/* $end] && $end ni $changed && $end ni $only_new} {
    lappend changed $end
  }
}

# Connect each changed or new cone end to its copied cone
# An output port takes the new cone in place of its net.
set new_ends [eco_cone_ends new]
foreach end [concat $changed $only_new] {
  if {[regexp {^port:(.*)$} $end -> port]} {
    set bterm [$block findBTerm $port]
    set source [realize [dict get $new_ends $end]]

    # Keep the port's own buffer, which takes the new cone at its input
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      dict set freed [[$input getNet] getName] 1
      dict set touched [[$input getNet] getName] 1
      $input disconnect
      $input connect $source
      puts "eco apply: output $port driven by the new cone through [$driver getName]"
      continue
    }
    dict set freed [[$bterm getNet] getName] 1
    dict set touched [[$bterm getNet] getName] 1
    $bterm disconnect
    $bterm connect $source
    puts "eco apply: output $port driven by the new cone"
    continue
  }
  regexp {^(.*)/([^/]+)$} $end -> owner pin
  if {[dict exists $placed_registers $owner]} {
    set inst [dict get $placed_registers $owner]
  } else {
    set inst [$block findInst [database_name $owner]]
  }
  set iterm [$inst findITerm $pin]
  if {$pin eq "D" && [dict exists $scan_muxes [$inst getName]]} {
    set iterm [[dict get $scan_muxes [$inst getName]] findITerm A1]
  }
  set source [realize [dict get $new_ends $end]]
  if {[$iterm getNet] ne "NULL"} {
    dict set freed [[$iterm getNet] getName] 1
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $source
}

# Remove the removed registers, closing their chain around them
set removed_cells {}
foreach base $removed {
  set inst [dict get $placed_registers $base]
  set name [$inst getName]
  unstitch $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set freed [$net getName] 1
      dict set touched [$net getName] 1
    }
  }
  lassign [$inst getLocation] x y
  dict set removed_cells $name [list [[$inst getMaster] getName] $x $y]
  odb::dbInst_destroy $inst
}

# Sweep the cells left without loads, until none is left
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set work [dict keys $freed]
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
      continue
    }
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
        lappend work [[$input getNet] getName]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lassign [$inst getLocation] x y
    if {[dict exists $new_cells [$inst getName]]} {
      dict unset new_cells [$inst getName]
    } else {
      dict set removed_cells [$inst getName] [list [$master getName] $x $y]
    }
    odb::dbInst_destroy $inst
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco apply: [dict size $new_cells] cells added, [dict size $removed_cells] removed"

# Check the drivers of every touched net
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [has_loads $net]} {
    error "eco apply: net $name has $drivers drivers"
  }
}

# Aim each new cell amid the cells it connects to
# Clock, scan and wide nets don't pull, and new cells that meet only new
# cells settle between their neighbours over the rounds. A crossing into a
# synchronizer's first stage pulls neither end, so that the first stage
# stays beside its second and each side keeps to its own domain. The slave's
# registers keep to its fence, and other cells out of it.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set fence [$block findGroup ahb_slave]
set fence_box ""
if {$fence ne "NULL"} {
  set fence_box [lindex [[$fence getRegion] getBoundaries] 0]
}
# Keep the slave's new logic in its fence above the south strip, whose
# buses leave no room for it: packed into the strip beside the fence, a cone
# of 145 cells left the router 90 to 130 violations there.
set fenced {}
set strip_top [expr {27 * [$block getDbUnitsPerMicron]}]
proc clamp {name x y} {
  global fence_box fenced
  if {$fence_box eq ""} {
    return [list $x $y]
  }
  if {[string match u_ahb_slave.* $name] || [dict exists $fenced $name]} {
    list [expr {min($x, [$fence_box xMax] - 700)}] [expr {max($y, $::strip_top)}]
  } else {
    list [expr {max($x, [$fence_box xMax] + 700)}] $y
  }
}
set targets {}
set links {}
dict for {name inst} $new_cells {
  if {[dict exists $retyped_cells $name]} {
    continue
  }
  set nets {}
  set slave_pull 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {CLK SE SI}
        || [llength [$net getITerms]] > 40 || ($pin eq "D" && [string match *.stage1* $name])} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ([[$other getMTerm] getName] eq "D" && [string match *.stage1* [$other_inst getName]])} {
        continue
      }
      if {[dict exists $new_cells [$other_inst getName]] && ![dict exists $retyped_cells [$other_inst getName]]} {
        lappend points [list new [$other_inst getName]]
      } else {
        lappend points [list fixed [center $other_inst]]
        if {$fence ne "NULL" && [$other_inst getGroup] eq $fence} {
          incr slave_pull
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list fixed [list $x $y]]
        if {[string match ahb_* [$bterm getName]] || [$bterm getName] eq "fabric_rst_n"} {
          incr slave_pull
        }
      }
    }
    if {[llength $points]} {
      lappend nets $points
    }
  }
  dict set links $name $nets

  # Keep a new cell that meets the slave's registers or ports in its fence
  if {$fence ne "NULL" && $slave_pull > 0 && [$inst getGroup] eq "NULL"} {
    $fence addInst $inst
    dict set fenced $name 1
  }
  dict set targets $name [list [expr {[[$block getDieArea] xMax] / 2.0}] [expr {[[$block getDieArea] yMax] / 2.0}]]
}

# Fence the rest of the slave's new cones with them
# A new cell that meets only new cells joins the fence when one of them has,
# unless it also meets the maintenance controller's new cells.
set growing 1
while {$growing && $fence ne "NULL"} {
  set growing 0
  dict for {name nets} $links {
    if {[dict exists $fenced $name]} {
      continue
    }
    set join 0
    set refuse 0
    foreach points $nets {
      foreach point $points {
        lassign $point kind where
        if {$kind ne "new"} {
          continue
        }
        if {[dict exists $fenced $where]} {
          set join 1
        } elseif {[string match u_maintenance.* $where]} {
          set refuse 1
        }
      }
    }
    if {$join && !$refuse} {
      $fence addInst [dict get $new_cells $name]
      dict set fenced $name 1
      set growing 1
    }
  }
}
puts "eco apply: [dict size $fenced] new cells join the slave's fence"
for {set round 0} {$round < 50} {incr round} {
  set next {}
  dict for {name nets} $links {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach points $nets {
      foreach point $points {
        lassign $point kind where
        lassign [expr {$kind eq "new" ? [dict get $targets $where] : $where}] x y
        set sx [expr {$sx + $x / [llength $points]}]
        set sy [expr {$sy + $y / [llength $points]}]
      }
      incr count
    }
    if {$count} {
      dict set next $name [clamp $name [expr {$sx / $count}] [expr {$sy / $count}]]
    } else {
      dict set next $name [dict get $targets $name]
    }
  }
  set targets $next
}

# Keep each scan multiplexer and its inverter beside the flop it feeds
# Pulled by the chain's previous flop alone, one landed 70 um from its flop.
# Beside a flop in the south strip they may take the strip's rows, as the
# flop does, where the rest of the slave's new logic may not.
set strip_allowed {}
dict for {name mux} $scan_muxes {
  set flop [$block findInst $name]
  set spot [center $flop]
  regsub {^eco_scan_mux_} [$mux getName] eco_scan_inverter_ inverter
  foreach cell [list [$mux getName] $inverter] {
    if {[dict exists $targets $cell]} {
      dict set targets $cell $spot
      dict set strip_allowed $cell 1
    }
  }
}

# Buffer the outputs of the retyped flops
# The asynchronous flop has no stronger size than x1, and the synchronized
# reset that it drives reaches the slave's control registers and the new
# cones: a buffer beside it takes all of that net's loads.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
proc position {inst} {
  global targets
  if {[dict exists $targets [$inst getName]]} {
    return [dict get $targets [$inst getName]]
  }
  center $inst
}
set tapped 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_name [$driver getName]
  set retyped_driver [dict exists $retyped_cells $driver_name]
  if {!$retyped_driver} {
    continue
  }
  set moved_loads {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lappend moved_loads $iterm
  }
  if {$loads < 3} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_logic_$index]
  set output [odb::dbNet_create $block eco_logic_net_$index]
  incr index
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  dict set new_cells [$buffer getName] $buffer
  dict set targets [$buffer getName] [clamp [$buffer getName] {*}[position $driver]]
  dict set touched [$output getName] 1
  incr tapped
  puts "eco apply: [$buffer getName] beside $driver_name takes [llength $moved_loads] of its $loads loads"
}

# Buffer the long wires of the new logic
# A load more than 75 um from its driver, on a net that the ECO drives or
# a new cell that it feeds, gets a chain of buffers on the straight line
# between them, one each 75 um. The crossings into the synchronizers span
# the die, from the slave's column to the maintenance controller.
set reach [expr {75 * $dbu}]
set buffered 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set new_driver [dict exists $new_cells [$driver getName]]
  lassign [position $driver] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || (!$new_driver && ![dict exists $new_cells [$inst getName]])} {
      continue
    }
    lassign [position $inst] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set fx 0.0
  set fy 0.0
  foreach iterm $far {
    lassign [position [$iterm getInst]] lx ly
    set fx [expr {$fx + $lx / [llength $far]}]
    set fy [expr {$fy + $ly / [llength $far]}]
  }
  set count [expr {int(ceil((abs($fx - $dx) + abs($fy - $dy)) / $reach))}]
  set source $net
  for {set step 1} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $buffer_master eco_logic_$index]
    set output [odb::dbNet_create $block eco_logic_net_$index]
    incr index
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    dict set new_cells [$buffer getName] $buffer
    dict set targets [$buffer getName] [clamp [$buffer getName] \
      [expr {$dx + ($fx - $dx) * $step / $count}] [expr {$dy + ($fy - $dy) * $step / $count}]]
    dict set touched [$output getName] 1
    set source $output
    incr buffered
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $source
  }
  puts [format "eco apply: %d buffers from %s to %d loads %.0f um away" [expr {$count - 1}] [$driver getName] \
    [llength $far] [expr {(abs($fx - $dx) + abs($fy - $dy)) / $dbu}]]
}

# Fence the new slave registers
foreach inst $new_registers_placed {
  if {[string match u_ahb_slave.* [$inst getName]]} {
    if {$fence eq "NULL"} {
      error "eco apply: no fence ahb_slave for [$inst getName]"
    }
    $fence addInst $inst
  }
}

# Collect the occupied spans of each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set occupied {}
set spacers {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "spacers" : "occupied"}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    dict lappend $kind $y [list [$box xMin] [$box xMax] $inst [$inst getName]]
  }
}
proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 1
    }
  }
  return 0
}

# Keep each retyped flop at its origin, taking out the fill that its wider
# master now covers
# One that would overlap a neighbour there, or reach past its fence, is
# placed like a new cell, on the nearest free sites.
set freed_fill {}
set relocated {}
dict for {name entry} $retyped_cells {
  set inst [dict get $new_cells $name]
  set box [$inst getBBox]
  set y [$box yMin]
  set outside [expr {[$inst getGroup] ne "NULL" && [$box xMax] > [$fence_box xMax]}]
  if {$outside || [overlaps [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] [$box xMin] [$box xMax]]} {
    dict set targets $name [center $inst]
    dict set relocated $name 1
    dict set strip_allowed $name 1
    puts "eco apply: $name as a [lindex $entry 1] does not fit at its origin and is placed beside it"
    continue
  }
  foreach span [expr {[dict exists $spacers $y] ? [dict get $spacers $y] : {}}] {
    lassign $span x0 x1 spacer spacer_name
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && ![dict exists $freed_fill $spacer_name]} {
      lassign [$spacer getLocation] fx fy
      dict set freed_fill $spacer_name [list [[$spacer getMaster] getName] $fx $fy]
      odb::dbInst_destroy $spacer
    }
  }
  dict lappend occupied $y [list [$box xMin] [$box xMax] $inst]
  puts "eco apply: $name kept at its origin [$inst getLocation]"
}

# Put each new cell on the nearest free sites, taking out only the fill there
# A new cell keeps a free site on either side, and each new cell already
# within 6 um costs a site 3 um more. Packed into the gaps beside the
# slave's fence, a cone of 140 cells left the router 155 violations.
set placed_new {}
set crowd_reach [expr {6 * $dbu}]
set crowd_cost [expr {3 * $dbu}]
proc crowding {x y} {
  global placed_new crowd_reach crowd_cost
  set cost 0
  foreach point $placed_new {
    if {abs([lindex $point 0] - $x) < $crowd_reach && abs([lindex $point 1] - $y) < $crowd_reach} {
      incr cost $crowd_cost
    }
  }
  return $cost
}
set site_width 54
set row_height 270
set locations {}
foreach name [lsort [dict keys $targets]] {
  set inst [dict get $new_cells $name]
  set width [[$inst getMaster] getWidth]
  lassign [dict get $targets $name] tx ty
  set tx [expr {$tx - $width / 2.0}]
  set xmin_allowed -Inf
  set xmax_allowed Inf
  if {[$inst getGroup] ne "NULL"} {
    set xmax_allowed [expr {[$fence_box xMax] - $width}]
    set tx [expr {min($tx, $xmax_allowed)}]
  } elseif {$fence_box ne ""} {
    set xmin_allowed [$fence_box xMax]
    set tx [expr {max($tx, $xmin_allowed)}]
  }
  set best ""
  set best_cost Inf
  dict for {y segments} $rows {
    if {[$inst getGroup] ne "NULL" && $y < $strip_top && ![dict exists $strip_allowed $name]} {
      continue
    }
    set dy [expr {abs($y + $row_height / 2.0 - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach segment $segments {
      lassign $segment x0 x1 row
      set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
      set start [expr {$x0 + round(($tx - $x0) / $site_width) * $site_width}]
      for {set step 0} {$step < 4000} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          set cost [expr {abs($x - $tx) + $dy}]
          if {$cost >= $best_cost || $x < $x0 || $x + $width > $x1 || $x > $xmax_allowed || $x < $xmin_allowed} {
            continue
          }
          if {![overlaps $spans [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
            set cost [expr {$cost + [crowding $x $y]}]
            if {$cost < $best_cost} {
              set best [list $x $y $row]
              set best_cost $cost
            }
          }
        }
        if {$step * $site_width > $best_cost} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco apply: no free sites near the target of $name"
  }
  lassign $best x y row
  foreach span [expr {[dict exists $spacers $y] ? [dict get $spacers $y] : {}}] {
    lassign $span x0 x1 spacer spacer_name
    if {$x0 < $x + $width && $x1 > $x && ![dict exists $freed_fill $spacer_name]} {
      lassign [$spacer getLocation] fx fy
      dict set freed_fill [$spacer getName] [list [[$spacer getMaster] getName] $fx $fy]
      odb::dbInst_destroy $spacer
    }
  }
  dict lappend occupied $y [list $x [expr {$x + $width}] $inst]
  lappend placed_new [list $x $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set locations $name [list $x $y]
  puts [format "eco apply: %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take clock and scan enable from the nearest flop of the module and clock
foreach inst $new_registers_placed {
  set cell [string map {\\ ""} [$inst getName]]
  set clock [dict get [lindex [dict get $new cells $cell] 1] CLK]
  set module [lindex [split $cell .] 0]
  set nearest ""
  set distance Inf
  lassign [$inst getLocation] x y
  foreach load [dict get $new loads $clock] {
    lassign $load other pin
    set base [eco_register_base $other]
    if {$pin ne "CLK" || [lindex [split $other .] 0] ne $module || $base in $added
        || ![dict exists $placed_registers $base]} {
      continue
    }
    set candidate [dict get $placed_registers $base]
    if {[$candidate findITerm SE] eq "NULL"} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    if {abs($cx - $x) + abs($cy - $y) < $distance} {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      set nearest $candidate
    }
  }
  if {$nearest eq ""} {
    error "eco apply: no flop of $module on the clock of $cell"
  }
  foreach pin {CLK SE} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set net [[$nearest findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
  }
  puts [format "eco apply: %s clocked by %s beside %s, %.1f um away" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [$nearest getName] [expr {double($distance) / $dbu}]]
}

# Legalize the new cells with every other cell locked
set unlocked {}
set before {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]]} {
    continue
  }
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name]} {
    if {[$inst getLocation] ne [dict get $locations $name]} {
      puts "eco apply: $name legalized from [dict get $locations $name] to [$inst getLocation]"
    }
  } elseif {[$inst getLocation] ne [dict get $before $name]} {
    dict set moved $name [list [dict get $before $name] [$inst getLocation]]
  }
}
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# List the new cells' connections
dict for {name inst} $new_cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts "eco apply: $name [[$inst getMaster] getName] [join $pins]"
}

# Check the changed netlist against the new one
# Every cone end must now give the new netlist's function.
set layout [eco_database_netlist $block]
foreach port [dict keys $chains] {
  dict unset layout outputs "scan_out\[$port\]"
}
lassign [eco_compare layout new 8] changed only_layout only_new
if {[llength $changed] || [llength $only_layout] || [llength $only_new]} {
  error "eco apply: the database still differs from the new netlist: $changed / $only_layout / $only_new"
}
puts "eco apply: every cone end of the database equals the new netlist's, 8 x 1024 random patterns"

# Write the database and the list of changes
write_db $::env(ECO_RESULT)
set output [open $::env(ECO_CHANGES) w]
dict for {name inst} $new_cells {
  if {[dict exists $retyped_cells $name]} {
    puts $output "retyped $name [lrange [dict get $retyped_cells $name] 0 1] [$inst getLocation]"
  } else {
    puts $output "added $name [[$inst getMaster] getName] [$inst getLocation]"
  }
}
dict for {name entry} $removed_cells {
  puts $output "removed $name $entry"
}
dict for {name entry} $swapped {
  puts $output "swapped $name $entry"
}
puts $output "renamed $flag_old_name [$flag_inst getName]"
dict for {name mux} $scan_muxes {
  puts $output "muxed $name [$mux getName]"
}
dict for {name entry} $freed_fill {
  puts $output "fill $name $entry"
}
dict for {name entry} $moved {
  puts $output "moved $name $entry"
}
foreach name [lsort [dict keys $touched]] {
  puts $output "net $name"
}
close $output
puts "eco apply: [dict size $new_cells] cells added, [dict size $removed_cells] removed,\
  [dict size $moved] others moved, [dict size $freed_fill] fill cells taken out, [dict size $touched] nets touched"
