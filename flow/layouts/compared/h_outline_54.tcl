# ------------------------------------------------------------------
# h_outline_54.tcl  Compared outline of the compact tile
# ------------------------------------------------------------------

# As c, the compact's settings, on an outline set for a starting
# utilization of 54% in place of 55%: 5770 sites by 697 rows, 1.4 times as
# wide as tall, with the same margins. It measures how much the tightest
# area of global routing eases as the outline grows, for the outline
# rule of the compact (Record 17, section 3). Sourced in place of the
# compact's settings by PNR_LAYOUT=compared/h_outline_54. Its pin file is
# made by scripts/compact_pins.py for this outline.

source flow/layouts/neuro_tile_compact.tcl

set die_area  {0 0 2654.20 1895.84}
set core_area {11.04 10.88 2643.16 1884.96}
set target_utilization 0.54
set pin_order_file flow/layouts/compared/pins_outline_54.txt

# The compact's placement density, set here for the channel fill report
set place_density 0.30
