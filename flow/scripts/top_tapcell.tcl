# Top tap and end cells

# Drop the rows of the channels between partitions
# No partition pin faces a channel, and pieces that narrow would get no
# tap. Pieces at least one channel wide are kept, the west column's too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TOP_CHANNEL)
