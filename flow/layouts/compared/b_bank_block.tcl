# ------------------------------------------------------------------
# b_bank_block.tcl  Compared arrangement of the compact tile
# ------------------------------------------------------------------

# Narrower lane channel and a wide channel inside the bank block. Sourced in place of the compact's settings by
# PNR_LAYOUT=compared/b_bank_block; the settings that the arrangements
# vary are all set here.

source flow/layouts/neuro_tile_compact.tcl

set channel_weight {10 35 45 10}
dict set macro_columns west weight {0 1 1 2}
set place_density 0.30
set face_strip_width 40.0
