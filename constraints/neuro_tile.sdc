# ------------------------------------------------------------------
# neuro_tile.sdc  Timing constraints of the core tile
# ------------------------------------------------------------------

# TILE_MODE (func or shift) and CLK_PERIOD come from Tcl or the
# environment. CLK_PERIOD is 12.658 for the 79 MHz revision and 10.526
# for the 95 MHz grade.
set tile_mode func
if {[info exists ::TILE_MODE]} {
    set tile_mode $::TILE_MODE
} elseif {[info exists ::env(TILE_MODE)]} {
    set tile_mode $::env(TILE_MODE)
}
if {$tile_mode ni {func shift}} {
    error "neuro_tile.sdc: TILE_MODE must be func or shift, not $tile_mode"
}

set clk_period 13.157
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
set ring_period 50.0

# Both clock ports carry the 25 MHz shift clock in shift mode
if {$tile_mode eq "shift"} {
    set clk_period  40.0
    set ring_period 40.0
}

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM's slow and fast Liberty views are estimates scaled from its
# typical view, so the macros keep twice the derate of the standard
# cells as the margin of the estimate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ==================================================================
# Shift mode
# ==================================================================

if {$tile_mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]

    # The reset synchronizers are outside the chains, and the tester
    # holds both resets inactive while it shifts.
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# ==================================================================
# Drive, load and transition
# ==================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.020 [get_ports {west_ready east_data* east_valid}]
set_load 0.010 [get_ports {ring_out_* scan_out*}]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell
# meets. The timer takes no limit on pins, so this one is set on the
# whole design. It is the SRAM view's own default for its other inputs.
set_max_transition 0.50 [current_design]

# ==================================================================
# Port budgets
# ==================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ------------------------------------------------------------------
# Mesh ports on clk, 45% of the period
# ------------------------------------------------------------------

set mesh_budget  [expr {0.45 * $clk_period}]
set mesh_inputs  [get_ports {west_data* west_valid east_ready}]
set mesh_outputs [get_ports {west_ready east_data* east_valid}]

set_input_delay  {*}$core_reference -max $mesh_budget $mesh_inputs
set_input_delay  {*}$core_reference -min 0.0          $mesh_inputs
set_output_delay {*}$core_reference -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_reference -min 0.0          $mesh_outputs

# ------------------------------------------------------------------
# Ring ports on ring_clk, 20 ns in both modes
# ------------------------------------------------------------------

set_input_delay  {*}$ring_reference -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_reference -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0.0  [get_ports ring_out_*]

# ------------------------------------------------------------------
# Scan ports, chains 0 to 6 on clk and chain 7 on ring_clk
# ------------------------------------------------------------------

set core_scan_budget [expr {0.45 * $clk_period}]
set ring_scan_budget [expr {0.45 * $ring_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_reference -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_reference -min 0.0               $core_scan_in
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0.0               $core_scan_out

set_input_delay  {*}$ring_reference -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_reference -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0               [get_ports {scan_out[7]}]

# ==================================================================
# Asynchronous inputs and clock crossings
# ==================================================================

# The bound is the same at every clk period. At the 95 MHz grade's
# 10.526 ns it is longer than one core cycle, and still safe: the core
# takes a command word only after its request has passed the two-stage
# synchronizer, so two core cycles (21.05 ns) pass between the word's
# launch and its capture, and a word that settles within 12.658 ns is
# stable by then. The response word is taken after the acknowledge has
# passed two ring_clk cycles (100 ns), and the resets and scan_en are
# released or moved through synchronizers or with the clocks stopped.
set crossing_bound 12.658

if {$tile_mode eq "func"} {
    # rst_n and ring_rst_n are each sampled by a two-stage synchronizer
    # in both directions, so only their arrival is bounded.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    # No hold check on the resets, which belong to no clock
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

    # scan_en moves only while the test clocks are stopped between
    # shift and capture, so it is bounded like an asynchronous input.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
    # No hold check on scan_en, which belongs to no clock
    set_false_path -hold -from [get_ports scan_en]
}

# clk and ring_clk are asynchronous. Every path between them ends on a
# two-stage synchronizer or on a command or response word that is held
# stable while its request or acknowledge crosses, so only the delay
# of the path is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
