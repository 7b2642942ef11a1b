# TAP CELLS
# Every 25 um in alternate rows, so every cell is within 30 um of a
# tap along both its wells. Rows stop a halo short of each macro; end caps
# close each row segment, short ones beside macros included.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
