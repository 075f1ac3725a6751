# ------------------------------------------------------------------
# neuro_tile_lp.common.toml  Design, layout and checks of the derivative
# ------------------------------------------------------------------

include = "signoff/neuro_tile.limits.toml"
design  = "design_lp.json"

# The derivative is built from the same RTL with its SRAM port clocks
# gated, in build folders of its own
[vars]
lp_dir   = "build/lp"
pnr_dir  = "build/lp/pnr"
gds_file = "build/neuro_tile_lp.gds"

[files]
synth = "$lp_dir/synth/neuro_tile.v"
def   = "$pnr_dir/neuro_tile.def"
gds   = "$gds_file"

# ==================================================================
# Modes
# ==================================================================

# CLK_PERIOD sets clk in func mode, and shift mode keeps 40 ns on both clocks
[[mode]]
name = "func"
sdc  = ["constraints/neuro_tile.sdc"]
vars = { TILE_MODE = "func", CLK_PERIOD = "12.658" }

[[mode]]
name = "shift"
sdc  = ["constraints/neuro_tile.sdc"]
vars = { TILE_MODE = "shift", CLK_PERIOD = "12.658" }

# ==================================================================
# SRAM macros
# ==================================================================

# Run-time LEF copies with a gate area on every input, so that the
# router repairs antennas on the nets into the macros. The kit has a
# typical Liberty view only, and the slow and fast views are estimated
# from it by the standard cells' scaling between corners.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$lp_dir/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { slow = "$lp_dir/synth/views/corners/sky130_sram_1kbyte_1rw1r_32x256_8_slow.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$lp_dir/synth/views/corners/sky130_sram_1kbyte_1rw1r_32x256_8_fast.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$lp_dir/synth/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { slow = "$lp_dir/synth/views/corners/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$lp_dir/synth/views/corners/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib" }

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
# the core at 12.658 ns.
workload = "test=workload +ring_period_ns=50 +period_ns=12.658"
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
committed = "views/lp/*.lef"
built     = "$pnr_dir/views/*.lef"

[[rebuilt]]
committed = "views/lp/*.lib"
built     = "$pnr_dir/views/*.lib"

[[rebuilt]]
committed = "views/lp/*.sdc"
built     = "$pnr_dir/views/*.sdc"

[[rebuilt]]
committed = "views/lp/*.txt"
built     = "$pnr_dir/views/*.txt"
