# ------------------------------------------------------------------
# neuro_tile_eco95.toml  Sign-off of the 95 MHz speed grade
# ------------------------------------------------------------------

include = "signoff/neuro_tile.limits.toml"
name    = "neuro_tile_eco95"
design  = "design.json"

# The grade keeps the synthesized netlist of the base, and its layout
# comes from the base's routed database by the ECO stage at 10.526 ns.
# A round's layout is judged with -D def_file=build/eco95/round_N.def.
[vars]
eco_dir  = "build/eco95"
def_file = "build/eco95/neuro_tile_eco95.def"
gds_file = "build/neuro_tile_eco95.gds"

[files]
synth = "build/synth/neuro_tile.v"
def   = "$def_file"
gds   = "$gds_file"

# ==================================================================
# Modes
# ==================================================================

# CLK_PERIOD sets clk in func mode, and shift mode keeps 40 ns on both clocks
[[mode]]
name = "func"
sdc  = ["constraints/neuro_tile.sdc"]
vars = { TILE_MODE = "func", CLK_PERIOD = "10.526" }

[[mode]]
name = "shift"
sdc  = ["constraints/neuro_tile.sdc"]
vars = { TILE_MODE = "shift", CLK_PERIOD = "10.526" }

# ==================================================================
# Changes against the base
# ==================================================================

# The start is the DEF of the routed base, which the ECO stage keeps.
# The check's database reader is older than the flow's and cannot read
# the routed base's .odb (schema revision 0.139 against its 0.129).
[frozen]
start  = "$eco_dir/base.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "The grade may only resize, buffer, add inverter pairs, clone gates and move standard cells of the base"

[[goal]]
figure = "period_ns"
max    = 10.526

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
# SRAM macros
# ==================================================================

# Run-time LEF copies with a gate area on every input, so that the
# router repairs antennas on the nets into the macros. The kit has a
# typical Liberty view only, and the slow and fast views are estimated
# from it by the standard cells' scaling between corners.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { slow = "build/synth/views/corners/sky130_sram_1kbyte_1rw1r_32x256_8_slow.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/synth/views/corners/sky130_sram_1kbyte_1rw1r_32x256_8_fast.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/synth/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { slow = "build/synth/views/corners/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/synth/views/corners/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib" }

[[timing.macro_pin]]
name   = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, which no cell meets. The SDC limit of 0.5 ns on the design applies."

# ==================================================================
# Clock crossings
# ==================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req"]
reason = "Request from the ring stage, taken by a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.ack", "u_config.core_alive"]
reason = "Acknowledge and core state from the core, taken by two-stage synchronizers on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.command_write", "u_ring.command_target", "u_ring.command_addr", "u_ring.command_range", "u_ring.command_wdata"]
reason = "Command word, held stable while the request is up and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.response_status", "u_config.response_rdata"]
reason = "Response word, held stable while the acknowledge is up and taken only after the synchronized acknowledge"

# Resets are taken in both directions by their own synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "External resets, sampled in both directions by the reset synchronizers u_core_reset and u_ring_reset"

[[crossing]]
scheme = "static"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "Both resets are held inactive by case analysis while the chains shift"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["func"]
reason = "Scan enable changes only while the test clocks are stopped between shift and capture"

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "unread_input"
names  = [
    "west_data[8]", "west_data[9]", "west_data[10]", "west_data[11]", "west_data[12]", "west_data[13]",
    "west_data[14]", "west_data[15]", "west_data[16]", "west_data[17]", "west_data[18]", "west_data[19]",
    "west_data[20]", "west_data[21]", "west_data[22]", "west_data[23]", "west_data[24]", "west_data[25]",
    "west_data[26]", "west_data[27]", "west_data[28]", "west_data[29]",
]
reason = "Bits 29 to 8 of a west packet carry no field that the tile reads, in spikes and barriers alike"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# ==================================================================
# Power
# ==================================================================

# The chip grid joins the tile on its met5 straps, one feed point per
# rail every 500 um, six on each edge: VPWR on its straps at
# y = 2050.88 and 38.08 um, VGND at 2037.28 and 24.48 um.
[power]
# The workload loads its memories with a fast ring clock, which the
# power run may not use, so it runs the ring at its 50 ns period and
# the core at the grade's.
workload = "test=workload +ring_period_ns=50 +period_ns=10.526"
sources.VPWR = [
    ["met5",  200.00,  2050.88],
    ["met5",  700.00,  2050.88],
    ["met5", 1200.00,  2050.88],
    ["met5", 1700.00,  2050.88],
    ["met5", 2200.00,  2050.88],
    ["met5", 2700.00,  2050.88],
    ["met5",  200.00,    38.08],
    ["met5",  700.00,    38.08],
    ["met5", 1200.00,    38.08],
    ["met5", 1700.00,    38.08],
    ["met5", 2200.00,    38.08],
    ["met5", 2700.00,    38.08],
]
sources.VGND = [
    ["met5",  200.00,  2037.28],
    ["met5",  700.00,  2037.28],
    ["met5", 1200.00,  2037.28],
    ["met5", 1700.00,  2037.28],
    ["met5", 2200.00,  2037.28],
    ["met5", 2700.00,  2037.28],
    ["met5",  200.00,    24.48],
    ["met5",  700.00,    24.48],
    ["met5", 1200.00,    24.48],
    ["met5", 1700.00,    24.48],
    ["met5", 2200.00,    24.48],
    ["met5", 2700.00,    24.48],
]

# ==================================================================
# Coverage
# ==================================================================

[[coverage.exclude]]
module = "nt_ring_stage"
text   = ["default: ;"]
reason = "byte_count is set to 1 by a command header and consuming ends at byte 3 of a read or byte 7 of a write, so the count is never 0 while a byte is consumed"

# ==================================================================
# Hand-off views
# ==================================================================

# The text views are committed by make views-commit and must equal the
# views that the build writes again

[[rebuilt]]
committed = "views/eco95/*.lef"
built     = "$eco_dir/views/*.lef"

[[rebuilt]]
committed = "views/eco95/*.lib"
built     = "$eco_dir/views/*.lib"

[[rebuilt]]
committed = "views/eco95/*.sdc"
built     = "$eco_dir/views/*.sdc"

[[rebuilt]]
committed = "views/eco95/*.txt"
built     = "$eco_dir/views/*.txt"

# The ECO's change list of each round and its figures
[[rebuilt]]
committed = "views/eco95/round_*_changes.tsv"
built     = "$eco_dir/reports/round_*_changes.tsv"

[[rebuilt]]
committed = "views/eco95/eco_summary.rpt"
built     = "$eco_dir/reports/eco_summary.rpt"
