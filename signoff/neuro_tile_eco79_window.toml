# ------------------------------------------------------------------
# neuro_tile_eco79_window.toml  Revision power over the spike window
# ------------------------------------------------------------------

include = "signoff/neuro_tile_eco79.toml"

# The workload's spike window at 12.658 ns, from the first spike packet
# taken on the west port to the last barrier sent east (make
# workload-window)
[power]
from_ns = 1422741.213
to_ns   = 1488360.285
