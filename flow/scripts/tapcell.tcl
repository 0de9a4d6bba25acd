# Taps and end caps

# ASAP7 needs a tap within 30 um along both wells of every cell. The SRAM band
# has no rows, so every row runs the full width and gets its taps.
set tap $::env(TAP_CELL_NAME)
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width 14
