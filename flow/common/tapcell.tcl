# Taps and row cuts

# Keep row pieces down to 6 um, so that the top's channels between slices
# hold rows. Every piece gets a tap at each end, since the tap is the endcap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 6
