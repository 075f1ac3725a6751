# ------------------------------------------------------------------
# neuro_tile_lp.toml  Sign-off of the low-power derivative
# ------------------------------------------------------------------

include = "signoff/neuro_tile_lp.common.toml"
name    = "neuro_tile_lp"

# ==================================================================
# Goals
# ==================================================================

[[goal]]
figure = "period_ns"
max    = 12.658

# The 79 MHz revision draws 146.19 mW over the same window at 12.658 ns
# (make power-eco79-window on the revision of release 1.2, sources
# 7328cc5), and the derivative must save at least 12 mW of it.
[[goal]]
figure = "power_mw"
max    = 134.19

# ==================================================================
# Power over the spike window
# ==================================================================

# Power is taken over the spike window, from the first spike packet
# taken on the west port to the last barrier sent east (make
# workload-window), since the load over the ring before it selects
# hardly any SRAM port.
[power]
from_ns = 1422741.213
to_ns   = 1488360.285
