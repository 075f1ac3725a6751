# ------------------------------------------------------------------
# neuro_tile_lp_run.toml  Derivative power over the whole workload
# ------------------------------------------------------------------

# For the power check alone (make power-lp-run), beside the window of
# the derivative's sign-off
include = "signoff/neuro_tile_lp.common.toml"
name    = "neuro_tile_lp"
