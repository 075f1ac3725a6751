# ------------------------------------------------------------------
# a_lane_channel.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# Wide lane channel beside the west column (R40), the base's west column shares. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/a_lane_channel; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {10 70 10 10}
dict set macro_columns west weight {0 1 1 2}
set place_density 0.30
set face_strip_width 40.0
