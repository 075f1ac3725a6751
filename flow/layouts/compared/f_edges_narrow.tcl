# ------------------------------------------------------------------
# f_edges_narrow.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# As c, with width moved from the edge channels to the lane channel. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/f_edges_narrow; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {1 60 35 4}
dict set macro_columns west weight {0 2 2 1}
set place_density 0.30
set face_strip_width 40.0
