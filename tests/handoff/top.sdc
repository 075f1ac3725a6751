# ------------------------------------------------------------------
# top.sdc  Constraints of the read-back top
# ------------------------------------------------------------------

# CLK_PERIOD and the arrays REFERENCE_EARLY and REFERENCE_LATE, by
# clock, come from Tcl. The reference times are the clock arrival at
# the tile's budget register of that clock.

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk      -period $::CLK_PERIOD [get_ports clk]
create_clock -name ring_clk -period 50.0          [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]

# The tile's budgets count from its register nearest the mean clock
# arrival. A virtual clock of each direction carries that arrival as
# source latency. An output delay with a reference pin counts from
# the pin's late arrival for setup and its early arrival for hold,
# whereas a capturing clock takes its early latency for setup, so the
# output clocks have the two swapped.
foreach {clock prefix period} [list clk clk $::CLK_PERIOD ring_clk ring 50.0] {
    create_clock -name ${prefix}_inputs  -period $period
    create_clock -name ${prefix}_outputs -period $period
    set_clock_latency -source -early $::REFERENCE_EARLY($clock) [get_clocks ${prefix}_inputs]
    set_clock_latency -source -late  $::REFERENCE_LATE($clock)  [get_clocks ${prefix}_inputs]
    set_clock_latency -source -early $::REFERENCE_LATE($clock)  [get_clocks ${prefix}_outputs]
    set_clock_latency -source -late  $::REFERENCE_EARLY($clock) [get_clocks ${prefix}_outputs]
}

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==================================================================
# Drive and load
# ==================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {west_ready east_data* east_valid}]
set_load 0.010 [get_ports {ring_out_*}]

# ==================================================================
# Mesh ports
# ==================================================================

set mesh_budget  [expr {$::mesh_budget_share * $::CLK_PERIOD}]
set mesh_inputs  [get_ports {west_data* west_valid east_ready}]
set mesh_outputs [get_ports {west_ready east_data* east_valid}]

set_input_delay  -clock clk_inputs  -max $mesh_budget $mesh_inputs
set_input_delay  -clock clk_inputs  -min 0.0          $mesh_inputs
set_output_delay -clock clk_outputs -max $mesh_budget $mesh_outputs
set_output_delay -clock clk_outputs -min 0.0          $mesh_outputs

# ==================================================================
# Ring ports
# ==================================================================

set_input_delay  -clock ring_inputs  -max $::ring_budget [get_ports ring_in_*]
set_input_delay  -clock ring_inputs  -min 0.0            [get_ports ring_in_*]
set_output_delay -clock ring_outputs -max $::ring_budget [get_ports ring_out_*]
set_output_delay -clock ring_outputs -min 0.0            [get_ports ring_out_*]
