# ------------------------------------------------------------------
# e_south_channel.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# As d, with the south channel of the west column at its minimum. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/e_south_channel; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {2 55 33 10}
dict set macro_columns west weight {0 1 1 0}
set place_density 0.30
set face_strip_width 40.0
