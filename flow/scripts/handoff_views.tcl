# Top timing and layout views of one corner

# Read only this corner's libraries
# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set source $::env(VIEW_SOURCE)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $source/6_final.odb
read_spef $source/6_final.spef

# Drop the input drivers from the constraints
# A driving cell would be counted into every arc of the view.
set input [open $::env(VIEW_SDC)]
set constraints [open $views/ure_top_$corner.sdc w]
while {[gets $input line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $input

# Restate the idle scan inputs' setup exception with -from alone
# The view's writer leaves out exceptions with -to or -through, so the view
# would keep setup arcs from the scan inputs that the top's constraints take
# off, and they would miss by hundreds of picoseconds at the chip level. In
# functional mode a scan input reaches only the scan data pins of flops held
# on D, so -from alone takes off the same paths.
puts $constraints "set_false_path -setup -from \[get_ports {scan_in*}\]"
close $constraints
set ::clock_tree_built 1
read_sdc $views/ure_top_$corner.sdc
set_propagated_clock [all_clocks]

# Record the insertion delay of each functional clock
set latency [open $views/clock_latency_$corner.txt w]
foreach clock {core_clk fabric_clk} {
  puts $latency [format "%s %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
close $latency

# Put the generator's name on a view in place of the writer's first line
proc name_generator {file comment} {
  set input [open $file]
  set text [read $input]
  close $input
  if {[regexp {^(#|/\*)} $text]} {
    set text [string range $text [string first \n $text]+1 end]
  }
  set output [open $file w]
  puts -nonewline $output "$comment\n$text"
  close $output
}

# Write the timing view
set generator "flow/scripts/handoff_views.tcl (make top-views)"
write_timing_model -library_name ure_top_$corner $views/ure_top_$corner.lib
name_generator $views/ure_top_$corner.lib "/* ure_top, $corner corner: written by $generator */"

# Write the abstract once, with the pin layers' obstructions clipped
# The bloated obstructions reach past the outline, across the foot of every
# pin on M4 (west edge) and M5 (south edge), so a router at the chip level
# would find no way into them. They are clipped to the outline on those two
# layers. Elsewhere the bloat stays, to keep chip wires a spacing away from
# the top's own metal at its edge.
if {$corner eq "slow"} {
  set lef $views/ure_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set input [open $lef]
  set text [read $input]
  close $input
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "handoff views: no SIZE in $lef"
  }
  set pin_layers {M4 M5}
  set output [open $lef w]
  set in_obstructions 0
  set layer ""
  set clipped 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && $layer in $pin_layers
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
  name_generator $lef "# ure_top: written by $generator"
  puts "handoff views: $clipped M4 and M5 obstructions clipped to the $width x $height um outline"
}

puts "handoff views: $corner written to $views, core_clk latency [format %.1f [mean_clock_arrival core_clk]] ps"
