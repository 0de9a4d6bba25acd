# Static IR drop in shift mode

# Every flop output toggles half the time at the shift clock, each SRAM
# takes a fixed 0.2 mW, and the grid is fed where sign-off feeds it. The
# drop is linear in the load, so the drop at 1.25 times the load is the
# analysed drop times 1.25.
set level $::env(CHECK_LEVEL)
set report_file $::env(CHECK_REPORT)
set volts $::env(CHECK_SUPPLY_VOLTS)
set limit $::env(CHECK_IR_LIMIT)
set scale $::env(CHECK_LOAD_SCALE)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "ir shift: FAIL: $text"
}

# Refuse missing inputs
foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "ir shift: FAIL: $name names $path, which is missing"
      exit 1
    }
  }
}

if {[info exists ::env(CHECK_BLOCK_MW)] && ![string is double -strict $::env(CHECK_BLOCK_MW)]} {
  puts "ir shift: FAIL: no partition shift load, run the partition first"
  exit 1
}

# Read the layout and the typical cells
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "ir shift: $level, [llength [$block getInsts]] instances from [file tail $::env(CHECK_DEF)]"

# Set the layer resistances
# The platform gives M8 and M9 none, so the top's mesh layers take the
# extraction rules' values.
foreach script $::env(CHECK_RC_SCRIPTS) {
  source $script
}

# Take the parasitics, or estimate them from the placement
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
  puts "ir shift: no parasitics given, estimated from the placement"
}

# Toggle every flop output half the time at the shift clock
# The tester holds the functional inputs, and the scan inputs toggle like
# the flops.
set shift_clock [get_clocks $::env(CHECK_SHIFT_CLOCK)]
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock $shift_clock
set flops [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
if {![llength $flops]} {
  puts "ir shift: FAIL: no flops found"
  exit 1
}
set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity 0.5 -clock $shift_clock
puts "ir shift: [llength $flops] flop outputs toggle in half the cycles of $::env(CHECK_SHIFT_CLOCK)"

# Hold each SRAM and each partition at its fixed power
set fixed_mw 0.0
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(CHECK_SRAM_MW) * 1e-3}]
    set fixed_mw [expr {$fixed_mw + $::env(CHECK_SRAM_MW)}]
    incr srams
  } elseif {[info exists ::env(CHECK_BLOCK_MW)] && [[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(CHECK_BLOCK_MW) * 1e-3}]
    set fixed_mw [expr {$fixed_mw + $::env(CHECK_BLOCK_MW)}]
    puts "ir shift: [$inst getName] held at $::env(CHECK_BLOCK_MW) mW"
  }
}
puts "ir shift: $srams SRAMs at $::env(CHECK_SRAM_MW) mW each"

# Report the power of the load
# The SRAMs' and partitions' Liberty power, the Macro group, gives way to their fixed power.
with_output_to_variable power_text { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> held_total]} {
  puts "ir shift: FAIL: power report not understood"
  puts $power_text
  exit 1
}
set total [expr {$total - $held_total}]
set load_mw [expr {$total * 1e3 + $fixed_mw}]
puts [format "ir shift: cells %.3f mW, fixed %.3f mW, load %.3f mW" [expr {$total * 1e3}] $fixed_mw $load_mw]
puts "FIGURE ir_shift_${level}_load_mw [format %.3f $load_mw]"

# Feed points
# The partition is fed over its M6 supply pins, the top at the bumps.
set sources {}
if {[info exists ::env(CHECK_SOURCES)] && $::env(CHECK_SOURCES) ne ""} {
  set source_file [open $::env(CHECK_SOURCES)]
  set net ""
  while {[gets $source_file line] >= 0} {
    if {[regexp {sources\.(\w+)\s*=} $line -> net]} {
      continue
    }
    if {[regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
      if {$net eq ""} {
        puts "ir shift: FAIL: feed point before any net in $::env(CHECK_SOURCES)"
        exit 1
      }
      dict lappend sources $net [list $x $y]
    }
  }
  close $source_file
}

# Analyse each supply net
set report [open $report_file w]
puts $report "static IR drop of $level in shift mode at $scale times the load"
puts $report [format "load %.3f mW: cells %.3f mW, SRAMs and partitions %.3f mW" $load_mw [expr {$total * 1e3}] $fixed_mw]
foreach net $::env(CHECK_NETS) {
  set net_volts [expr {[string match *SS* $net] ? 0.0 : $volts}]
  set_pdnsim_net_voltage -net $net -voltage $net_volts
  set options {}
  if {[dict exists $sources $net]} {
    # One feed point a line: x and y in um, its size in um and its voltage,
    # separated by commas, as the grid analysis reads them
    set vsrc $::env(CHECK_WORK)/${level}_$net.vsrc
    set file [open $vsrc w]
    foreach point [dict get $sources $net] {
      puts $file "[lindex $point 0],[lindex $point 1],$::env(CHECK_SOURCE_SIZE),$net_volts"
    }
    close $file
    lappend options -vsrc $vsrc
    puts "ir shift: $net fed at [llength [dict get $sources $net]] points"
  } elseif {[dict size $sources]} {
    puts "ir shift: FAIL: no feed points for $net"
    exit 1
  }
  set voltage_file $::env(CHECK_WORK)/${level}_$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net {*}$options -voltage_file $voltage_file

  # Take the worst node from the voltage file
  set worst_volts ""
  set nodes 0
  set csv [open $voltage_file]
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      continue
    }
    incr nodes
    set drop [expr {abs($value - [expr {[string match *SS* $net] ? 0.0 : $volts}])}]
    if {$worst_volts eq "" || $drop > $worst_volts} {
      set worst_volts $drop
    }
  }
  close $csv
  if {!$nodes} {
    puts "ir shift: FAIL: no node voltages for $net in $voltage_file"
    exit 1
  }
  set percent [expr {abs($worst_volts) * $scale / $volts * 100.0}]
  set line [format "ir shift: %s %s: %.3f mV at the load, %.3f%% of %.2f V at %.2f times the load, limit %.2f%%" \
    $level $net [expr {abs($worst_volts) * 1e3}] $percent $volts $scale $limit]
  puts $line
  puts $report $line
  puts "FIGURE ir_shift_${level}_${net}_pct [format %.3f $percent]"
  if {$percent > $limit} {
    fail [format "%s drops %.3f%%, over %.2f%%" $net $percent $limit]
  }
}
close $report

# Judge
if {[llength $failures]} {
  puts "ir shift: $level FAIL, see $report_file"
  exit 1
}
puts "ir shift: $level PASS"
