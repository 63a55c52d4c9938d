# Tap cells

# Macros sit flush with the core edges, so cutting the rows around them leaves
# no short row piece without a tap.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(LANE_MACRO_HALO) \
  -halo_width_y $::env(LANE_MACRO_HALO)
