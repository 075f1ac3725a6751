# ------------------------------------------------------------------
# d_lane_wider.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# As c, with width moved from the bank block to the lane channel. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/d_lane_wider; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {2 55 33 10}
dict set macro_columns west weight {0 2 2 1}
set place_density 0.30
set face_strip_width 40.0
