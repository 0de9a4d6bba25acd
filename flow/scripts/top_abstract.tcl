# Partition abstract for the top

# Copy the routed partition's views
# Usage: tclsh top_abstract.tcl VIEW_DIR ABSTRACT_DIR
lassign $argv source target
file mkdir $target
foreach corner {slow typical fast} {
  file copy -force $source/ure_partition_$corner.lib $source/clock_latency_$corner.txt $target
}

# Check that the pin layer's obstructions lie inside the outline
# The partition's views clip them there. One that reaches below the outline
# would cover the foot of the M5 pins on the south edge, so the router would
# find no way into them. The other layers keep their bloat, a spacing beyond
# the outline.
set input [open $source/ure_partition.lef]
set lef [read $input]
close $input
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
  error "top_abstract: no SIZE in $source/ure_partition.lef"
}
set in_obstructions 0
set layer ""
set rectangles 0
foreach line [split $lef \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obstructions && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)\s*;} $line -> x1 y1 x2 y2]} {
    incr rectangles
    if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
      error "top_abstract: M5 obstruction $x1 $y1 $x2 $y2 leaves the $width x $height um outline"
    }
  }
}
if {!$rectangles} {
  error "top_abstract: no M5 obstructions in $source/ure_partition.lef"
}
file copy -force $source/ure_partition.lef $target
puts "top_abstract: views of $source copied to $target, $rectangles M5 obstructions inside $width x $height um"
