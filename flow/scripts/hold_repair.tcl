# Hold repair with slow cells

# Hold cells need delay, not drive, so they are RVT buffers and delay cells.
# Repair otherwise keeps to the flavour of the design, and the delay cells
# are barred elsewhere for congestion, so both bars are lifted for it alone.
proc repair_hold_with_rvt {{margin ""}} {
  if {$margin eq ""} {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
  set_dont_use $fast_buffers
  unset_dont_use $delay_cells
  set_opt_config -keep_sizing_vt 0
  repair_timing -hold -hold_margin $margin -verbose
  set_opt_config -keep_sizing_vt 1
  unset_dont_use $fast_buffers
  set_dont_use $delay_cells
}

# Return hold buffers to RVT
# Setup repair may resize a hold buffer to a faster flavour. The same size in
# RVT has the same footprint, so the swap needs no legalization, and the hold
# repair that follows sees the slower cell.
proc restore_hold_rvt {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB).*_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    regsub {_(L|SL)$} $master {_R} slow_name
    set slow [[ord::get_db] findMaster $slow_name]
    if {$slow ne "NULL"} {
      $inst swapMaster $slow
      incr swapped
    }
  }
  puts "hold repair: $swapped hold buffers returned to RVT"
}
