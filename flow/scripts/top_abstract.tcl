# Partition abstract for the top

# Read one corner's libraries only
# With both corners loaded the fast view takes the slow clock-to-output,
# which hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(SRAM_LIB)] {
  read_liberty $library
}
read_db $::env(ABSTRACT_SOURCE)

# Drop the input drivers from the constraints
# A driving cell would be counted into every arc of the view.
set source [open $::env(PARTITION_SDC)]
set constraints [open $::env(ABSTRACT_DIR)/ure_partition_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(ABSTRACT_DIR)/ure_partition_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ure_partition_$corner $::env(ABSTRACT_DIR)/ure_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ure_partition.lef
}
puts "top_abstract: $corner view of $::env(ABSTRACT_SOURCE) written to $::env(ABSTRACT_DIR)"
