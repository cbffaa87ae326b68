# Well taps and row end caps
# Taps go in a checkerboard 25 um apart, so each row has one every 50 um, and
# the end caps are tap cells too. No cell centre is then more than 25 um from
# a tap in its own row, inside the kit's 30 um rule.
set tap_cell $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
