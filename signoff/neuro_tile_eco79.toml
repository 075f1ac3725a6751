# ------------------------------------------------------------------
# neuro_tile_eco79.toml  Sign-off of the 79 MHz timing ECO
# ------------------------------------------------------------------

include = "signoff/neuro_tile_eco79.common.toml"
name    = "neuro_tile_eco79"
design  = "design.json"

# The revision keeps the synthesized netlist of the base, and its
# layout comes from the base's routed database by the ECO stage.
[vars]
eco_dir  = "build/eco"
gds_file = "build/neuro_tile_eco79.gds"

[files]
synth = "build/synth/neuro_tile.v"
def   = "$eco_dir/neuro_tile_eco79.def"
gds   = "$gds_file"

# ==================================================================
# Changes against the base
# ==================================================================

# The start is the DEF of the routed base, which the ECO stage keeps.
# The check's database reader is older than the flow's and cannot read
# the routed base's .odb (schema revision 0.139 against its 0.129).
# The spare clusters need no except entry. Their outputs are open, so
# the logic comparison sees no change in them, and the check fails an
# except = ["spare*"] as matching no change.
[frozen]
start  = "$eco_dir/base.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "The revision may only resize, buffer, add inverter pairs, clone gates and move standard cells of the base, and adds spare cells named spare_* whose inputs are tied low and whose outputs are open, for later fixes in metal"

[[goal]]
figure = "period_ns"
max    = 12.658

# All changes together are bounded at 4% of the base's 42,746
# instances other than tap, fill and decap cells (the nine macros
# included) in build/pnr/7_fix.odb of the frozen base, 1,709 cells.
# Each kind alone is held to the same bound, and so is their sum.
[[goal]]
figure = "cells_added"
max    = 1709

[[goal]]
figure = "cells_removed"
max    = 1709

[[goal]]
figure = "cells_resized"
max    = 1709

[[goal]]
figure = "cells_moved"
max    = 1709

[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 1709

# ==================================================================
# Hand-off views
# ==================================================================

# The text views are committed by make views-commit and must equal the
# views that the build writes again

[[rebuilt]]
committed = "views/eco79/*.lef"
built     = "$eco_dir/views/*.lef"

[[rebuilt]]
committed = "views/eco79/*.lib"
built     = "$eco_dir/views/*.lib"

[[rebuilt]]
committed = "views/eco79/*.sdc"
built     = "$eco_dir/views/*.sdc"

[[rebuilt]]
committed = "views/eco79/*.txt"
built     = "$eco_dir/views/*.txt"

# The ECO's change list of each round and its figures
[[rebuilt]]
committed = "views/eco79/round_*_changes.tsv"
built     = "$eco_dir/reports/round_*_changes.tsv"

[[rebuilt]]
committed = "views/eco79/spare_cells.tsv"
built     = "$eco_dir/reports/spare_cells.tsv"

[[rebuilt]]
committed = "views/eco79/eco_summary.rpt"
built     = "$eco_dir/reports/eco_summary.rpt"
