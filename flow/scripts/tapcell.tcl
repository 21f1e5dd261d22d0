# Taps stand 25 um apart in every row, so no cell lies farther than the kit's 30 um from one along either well.
# Rows stop the macros' halo short of their edges.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
