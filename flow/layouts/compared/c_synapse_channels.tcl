# ------------------------------------------------------------------
# c_synapse_channels.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# As b, with the west column's spare height moved into the two synapse channels. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/c_synapse_channels; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {5 40 45 10}
dict set macro_columns west weight {0 2 2 1}
set place_density 0.30
set face_strip_width 40.0
