# Synthesis of one level

# Read settings from the make include
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]
puts "synthesis: $top into $netlist"

# Read the slow libraries, LVT first, macros last
read_liberty {*}$::env(SYNTH_LIBS)

# Bar cells that scan, routing or the threshold mix can't take
# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins. RVT is
# left to hold repair in layout, so LVT is the main flavour and SLVT goes
# where the clock needs it.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Keep every register so the netlist follows the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates even where an enable looks constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $::env(SYNTH_STAGES)

# Report area, timing and the threshold mix
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_netlist -flat $netlist

# Count the threshold mix of the netlist
# SLVT is held to at most 35% of the cells.
set counts {L 0 R 0 SL 0}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+\S+_ASAP7_75t_(L|R|SL)\s} $line -> flavor]} {
    dict incr counts $flavor
  }
}
close $file
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set mix [format "threshold mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
puts "synthesis: $mix"
set file [open $reports/synth_threshold_mix.rpt w]
puts $file $mix
close $file
