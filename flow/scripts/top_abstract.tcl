# Partition abstract for the top

# Copy the routed partition's views
# Usage: tclsh top_abstract.tcl VIEW_DIR ABSTRACT_DIR
lassign $argv source target
file mkdir $target
foreach corner {slow typical fast} {
  file copy -force $source/ure_partition_$corner.lib $source/clock_latency_$corner.txt $target
}

# Clip the obstructions to the outline
# The view's obstructions reach 23 nm below the outline, across the foot of
# every pin on the south edge, so the router finds no way into any pin. The
# layout has no metal of the partition outside its outline.
set input [open $source/ure_partition.lef]
set lef [read $input]
close $input
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
  error "top_abstract: no SIZE in $source/ure_partition.lef"
}
set output [open $target/ure_partition.lef w]
set in_obstructions 0
set clipped 0
foreach line [split [string trimright $lef \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {$box ne [list $x1 $y1 $x2 $y2]} {
      incr clipped
      set line "$head[join $box { }]$tail"
    }
  }
  puts $output $line
}
close $output
puts "top_abstract: views of $source copied to $target, $clipped obstructions clipped to $width x $height um"
