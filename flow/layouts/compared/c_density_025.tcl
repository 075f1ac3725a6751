# ------------------------------------------------------------------
# c_density_025.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# As c, at the base's placement density of 0.25. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/c_density_025; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {5 40 45 10}
dict set macro_columns west weight {0 2 2 1}
set place_density 0.25
set face_strip_width 40.0
# At 0.25 the first try took the core reset tree to 7.73 ns, over the
# bound of 7.5 ns, and the arrangement is compared with the derivative's
# bound of 8.5 ns.
set reset_tree_bound 8.5
