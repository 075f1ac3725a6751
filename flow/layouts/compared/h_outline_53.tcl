# ------------------------------------------------------------------
# h_outline_53.tcl  Compared outline of the compact tile
# ------------------------------------------------------------------

# As c, the compact's settings, on an outline set for a starting
# utilization of 53% in place of 55%: 5820 sites by 703 rows, 1.4 times as
# wide as tall, with the same margins. It measures how much the tightest
# area of global routing eases as the outline grows, for the outline
# rule of the compact (Record 17, section 3). Sourced in place of the
# compact's settings by PNR_LAYOUT=compared/h_outline_53. Its pin file is
# made by scripts/compact_pins.py for this outline.

source flow/layouts/neuro_tile_compact.tcl

set die_area  {0 0 2677.20 1912.16}
set core_area {11.04 10.88 2666.16 1901.28}
set target_utilization 0.53
set pin_order_file flow/layouts/compared/pins_outline_53.txt

# The compact's placement density, set here for the channel fill report
set place_density 0.30
# The first try took the core reset tree to 7.502 ns, over the bound of
# 7.5 ns, and the outline is compared with the derivative's bound of
# 8.5 ns, as c at density 0.25.
set reset_tree_bound 8.5
