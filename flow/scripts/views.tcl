# Timing and layout views of one corner

# Only the one corner's libraries are read. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set results $::env(RESULTS_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Drop the input drivers from the constraints
# A driving cell would be counted into every arc of the view.
set source [open $::env(PROJECT_ROOT)/constraints/ure_partition_func.sdc]
set constraints [open $views/ure_partition_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/ure_partition_$corner.sdc
set_propagated_clock [all_clocks]

# Record the insertion delay
# The top balances its clock domains to this latency at the registers.
set latency [open $views/clock_latency_$corner.txt w]
puts $latency [format "%s %.1f ps" $corner [mean_clock_arrival clk]]
close $latency

# Write the views
write_timing_model -library_name ure_partition_$corner $views/ure_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ure_partition.lef

  # Clip the pin layer's obstruction to the outline
  # The bloated obstructions reach 23 nm below the outline, across the foot
  # of every M5 pin on the south edge, so a router above finds no way into
  # any pin. On M5 they are clipped to the outline. On the other layers the
  # bloat stays: it keeps the top's wires a spacing away from the
  # partition's metal at its edge, which the deck's corner-to-corner rules
  # need (clipped on every layer, the top's sign-off found an M3.S.6 marker
  # where a top wire ended 25 nm below u_part0's corner).
  set input [open $views/ure_partition.lef]
  set lef [read $input]
  close $input
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    error "views: no SIZE in $views/ure_partition.lef"
  }
  set output [open $views/ure_partition.lef w]
  set in_obstructions 0
  set layer ""
  set clipped 0
  foreach line [split [string trimright $lef \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && $layer eq "M5"
              && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      if {$box ne [list $x1 $y1 $x2 $y2]} {
        incr clipped
        set line "$head[join $box { }]$tail"
      }
    }
    puts $output $line
  }
  close $output
  puts "views: $clipped M5 obstructions clipped to the $width x $height um outline"
}
puts "views: $corner written to $views, clock latency [format %.1f [mean_clock_arrival clk]] ps"
