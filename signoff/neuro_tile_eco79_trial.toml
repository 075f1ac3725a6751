# ------------------------------------------------------------------
# neuro_tile_eco79_trial.toml  Sign-off of the zero-weight trial
# ------------------------------------------------------------------

include = "signoff/neuro_tile_eco79.common.toml"
name    = "neuro_tile_eco79_trial"
design  = "build/trial/design.json"

# The trial's RTL is the patched copy, synthesized in its own folder.
# Its layout is the routed 79 MHz revision changed in metal alone.
[files]
synth = "build/trial/synth/neuro_tile.v"
def   = "build/eco_metal/neuro_tile_eco79_trial.def"
gds   = "build/neuro_tile_eco79_trial.gds"

# ==================================================================
# Changes against the revision
# ==================================================================

# The start is the routed DEF of the 79 MHz revision. Every cell stays
# where it is, fill included, and only the listed layers may change.
# The change is routed on met1 to met3. A wire joins a cell's pin on
# li1 through an mcon with its li1 enclosure, so li1 and mcon change
# where pins of spares and of the nets they read are reached anew, met1
# to met3 and their vias carry the new wires, and met4 and met5 with
# via3 and via4 stay as they are.
[frozen]
start  = "build/eco/neuro_tile_eco79.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3"]
reason = "The trial changes only wires and vias from li1 to met3, with every cell of the revision kept in its place"

[[goal]]
figure = "period_ns"
max    = 12.658
