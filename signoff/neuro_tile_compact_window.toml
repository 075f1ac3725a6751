# ------------------------------------------------------------------
# neuro_tile_compact_window.toml  Compact tile power over the spike window
# ------------------------------------------------------------------

# For the power check alone (make power-compact-window), beside the
# whole run of the compact's sign-off. The compact runs the base's
# netlist at 12.658 ns, as the 79 MHz revision does, so the workload's
# spike window is the revision's: from the first spike packet taken on
# the west port to the last barrier sent east (make workload-window).
include = "signoff/neuro_tile_compact.toml"

[power]
from_ns = 1422741.213
to_ns   = 1488360.285
