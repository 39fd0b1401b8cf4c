# Rows around the SRAMs and well taps

# Rows in the gaps between SRAMs are short but hold the buffers for the macro
# pins, so they are kept, and every row segment gets a tap at each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.5 \
  -halo_width_y 0.54 \
  -row_min_width 1.0
