# Tap cells

# Taps every 20 um keep each cell well inside the 30 um tap rule, also in the short rows beside the macros.
# Rows are cut back from the macros by the halo, which keeps cells out of it.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
