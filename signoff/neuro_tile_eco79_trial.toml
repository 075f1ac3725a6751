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
# where it is, fill included. The layers listed stay as they are: the
# change is routed on met1 to met3, so via3, met4, via4 and met5 keep
# every wire and via of the revision. The change may touch the others,
# each for a reason of its own:
#   li1, mcon    every new contact to a cell pin is an mcon with its li1
#                enclosure, on the pins of the spares and of the nets
#                that the change reads
#   met1, via    the pin access of those contacts and the short wires
#   met2, via2   the wires across the rows
#   met3         the wires along the rows
[frozen]
start  = "build/eco/neuro_tile_eco79.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "The trial changes only wires and contacts from li1 to met3, with every cell of the revision kept in its place, so a stepping remakes the li1 to met3 masks alone"

[[goal]]
figure = "period_ns"
max    = 12.658
