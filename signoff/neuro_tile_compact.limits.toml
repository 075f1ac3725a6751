# ------------------------------------------------------------------
# neuro_tile_compact.limits.toml  Sign-off limits of the compact tile
# ------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.658

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.658
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Mesh ports, 45% of the period

[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Ring ports

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets and scan enable

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput

[[goal]]
figure = "bench_updates_per_cycle"
min = 2.5

[[goal]]
figure = "bench_sweep_cycles"
max = 279

# Outline at the starting utilization of 55%, within 0.5%

[[goal]]
figure = "die_area_um2"
min = 4.88e6
max = 4.97e6

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
