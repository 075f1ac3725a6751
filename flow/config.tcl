# ------------------------------------------------------------------
# config.tcl  Layout settings of the core tile by stage
# ------------------------------------------------------------------

# ==================================================================
# Design and inputs
# ==================================================================

set design_top   neuro_tile
set pnr_dir      build/pnr
set netlist_file build/synth/neuro_tile.v
set sdc_file     build/synth/neuro_tile.sdc
set sram_views   build/synth/views

# The make rules may point a run at other inputs
foreach {variable name} {pnr_dir PNR_DIR netlist_file PNR_NETLIST sdc_file PNR_SDC sram_views PNR_SRAM_VIEWS} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

set thread_count 4

# ==================================================================
# Kit
# ==================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# The SRAM views are the run-time copies that synthesis also reads:
# Liberty without the 0.04 ns pin limit, LEF with input gate areas.
# The slow and fast Liberty views are estimated from the typical one.
set liberty_files [dict create \
    slow [list $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib] \
    fast [list $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]]

# The stages that built the frozen base, floorplan to fix, time the
# macros on the typical view at both corners as they did at its freeze,
# and their make rules set PNR_SRAM_TIMING to typical. On the corner
# views the scan stage's repair places one more cell, and the layout
# would no longer be the frozen base.
set sram_timing corner
if {[info exists ::env(PNR_SRAM_TIMING)]} {
    set sram_timing $::env(PNR_SRAM_TIMING)
}
foreach sram $sram_masters {
    switch $sram_timing {
        corner {
            dict lappend liberty_files slow $sram_views/${sram}_slow.lib
            dict lappend liberty_files fast $sram_views/${sram}_fast.lib
        }
        typical {
            dict lappend liberty_files slow $sram_views/$sram.lib
            dict lappend liberty_files fast $sram_views/$sram.lib
        }
        default {
            error "PNR_SRAM_TIMING is '$sram_timing', not corner or typical"
        }
    }
}

set tie_cell       sky130_fd_sc_hd__conb_1
set tie_separation 5.0

set site_name    unithd
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

set dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell
}

# ==================================================================
# Timing
# ==================================================================

# The base is repaired at its own period, and the 79 MHz revision is
# reached later by an ECO on the routed base. Reports cover both
# periods.
set repair_period  13.157
set report_periods {13.157 12.658}

# A derivative closed at another period is repaired at it
if {[info exists ::env(PNR_REPAIR_PERIOD)] && $::env(PNR_REPAIR_PERIOD) ne ""} {
    set repair_period $::env(PNR_REPAIR_PERIOD)
}
set tile_mode      func

# ==================================================================
# Floorplan
# ==================================================================

# The outline, core, starting utilization, macro grid, channel shares,
# pin file and placement density of each configuration stand in its
# own settings file, sourced at the end of this file.

set utilization_tolerance 0.005

# Placeable channel beside every macro face that carries pins, and
# the keep-out ring that the rows lose around each macro
set channel_min 60.0
set macro_halo  6.0
set flush_limit 14.0

# SRAM top edges sit this far above a multiple of the pitch, where
# columns of these macros were seen to route.
set sram_row_pitch  6.9
set sram_top_offset 0.8

# ==================================================================
# Pins
# ==================================================================

# The layout's settings name the pin order file (pin_order_file)
set pin_depth      1.0

# ==================================================================
# Scan
# ==================================================================

# Chains per clock, numbered in this order from scan_in[0]
set scan_chains {clk 7 ring_clk 1}

# Reset synchronizer flops stay plain and out of every chain
set scan_keep_plain {u_core_reset* u_ring_reset*}

# ==================================================================
# Power grid
# ==================================================================

set power_net  VPWR
set ground_net VGND

set rail_width  0.48
set met4_width  1.60
set met4_pitch  27.60
set met5_width  1.60
set met5_pitch  27.20

# ==================================================================
# Placement
# ==================================================================

set mouth_blockage 30.0

# Density cap, in percent, where the channels of two neighbouring
# macro columns cross (cross_columns names them, none in the base),
# reaching cross_reach um into the channels on both sides
set cross_columns {}
set cross_density 0
set cross_reach   30.0

# Depth of the fence for the dout0 capture registers along each face,
# five rows. At three, the scan flops and their resizing left the
# fence of the 1 kbyte macros too few sites.
set capture_fence_depth 13.6

# Cell density caps, in percent, set before the clock tree. In a
# channel where the write ports of two SRAMs face each other, the
# placer otherwise puts both banks' update logic, and every input of
# that logic then enters the channel through its mouths. Beside the
# west and east faces of each macro it lines cells up in a narrow
# band whose wires crowd met2 at the channel mouths.
set write_channel_density 5
set face_strip_width      40.0
set face_strip_density    20

# ==================================================================
# Clock tree
# ==================================================================

set clock_buffers {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew    0.15

# SRAM port clock gates of a derivative are joined to the built tree.
# A gate and its short net to the SRAM pin take about 0.35 ns at the
# slow corner. A tap 100 um away counts as 10 ps off the mean.
set gate_delay_estimate 0.35
set tap_wire_cost       0.0001
set tap_trials          10

# Rows between the core's north edge and each clock's root buffer
set root_buffer_depth 2

# Hold slack kept at the fast corner after the clock tree, and the
# route stage repairs only what then fails. Extraction took 0.07 ns
# off the tree stage's hold. At 0.20 ns, 2,041 of the 2,221 hold
# buffers sat on shift paths between flops of different clock leaves
# and served only the margin (Record 9).
set hold_margin 0.10

# Share of each slew and capacitance limit, in percent, that repair
# keeps in hand, and the longest wire it leaves without a buffer.
# Sign-off extracts more load than the estimates. A net that crossed
# the centre column in a channel, 1.1 mm of met2 and met3 from one
# inv_16, met the limit here and reached 0.59 ns at sign-off.
set limit_margin    20
set max_wire_length 600

# ==================================================================
# Reset trees
# ==================================================================

# Each reset is a buffer tree built after the clock trees. A leaf
# buffer takes up to reset_leaf_pins loads in a box of at most
# reset_leaf_span um half perimeter. Each level above takes up to
# reset_tree_fanout buffers in a box twice as large, and links that
# together exceed reset_tree_wire get repeaters.
set reset_leaf_buffer sky130_fd_sc_hd__buf_12
set reset_leaf_pins   20
set reset_leaf_span   300.0
set reset_tree_buffer sky130_fd_sc_hd__buf_16
set reset_tree_fanout 4
set reset_tree_wire   600.0

# The gates that the core reset drives at the SRAM selects and mesh
# outputs start from their own buffer beside the synchronizer, and
# repair buffers their net as any timed path.
set reset_gate_buffer   sky130_fd_sc_hd__buf_8
set reset_gate_inverter sky130_fd_sc_hd__inv_4

# Latest arrival at a reset load from its synchronizer's clock pin at
# the slow corner on placement estimates, 6.65 ns when first built.
set reset_tree_bound  7.5

# The derivative's placement gave its first tree 7.61 ns, with 4.93 ns
# of recovery slack at 12.658 ns, so its bound is 8.5 ns.
if {[info exists ::env(PNR_RESET_TREE_BOUND)] && $::env(PNR_RESET_TREE_BOUND) ne ""} {
    set reset_tree_bound $::env(PNR_RESET_TREE_BOUND)
}

# ==================================================================
# Routing
# ==================================================================

set signal_layers met1-met5
set clock_layers  met3-met5

# Share of each layer held back from global routing; the placement
# stage uses it for its congestion estimate too. The rows hold about
# a tenth of their area in cells, so pin access takes little of met1
# and met2. Holding back 0.45 and 0.35 there left the channel mouths
# between stacked SRAMs without enough horizontal tracks, and 0.20 on
# met2 still left a few vertical edges over at their corners.
set layer_adjustments {
    met1 0.15
    met2 0.10
    met3 0.10
    met4 0.10
    met5 0.10
}

# Antenna ratios are repaired to this many percent below the limit.
# A gate whose limit is above the plain one already counts diffusion,
# and each further diode raises its side-area limit by 174, up to a
# cap of diodes for one gate.
set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30
set antenna_plain_limit 400.0
set antenna_diode_gain  174.0
set antenna_diode_cap   10

# The router gives up after this many iterations, with the violations
# left in its report
set route_iterations 64

set fill_cells {
    sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8
}

# ==================================================================
# Reports
# ==================================================================

# Registers whose data inputs end the paths reported on their own:
# the accumulator loop closes on the bank sum registers, and the
# scatter accept and advance logic ends in the queues, the lanes and
# the fetch.
set path_reports {
    accumulator_loop {u_integrate.u_bank*.sum\[*}
    scatter_queues   {u_integrate.u_scatter.*}
    unpack_lanes     {u_integrate.g_lane*}
    synapse_fetch    {u_integrate.u_fetch.*}
}

# ==================================================================
# Settings of the configuration
# ==================================================================

# flow/layouts/NAME.tcl holds the outline, core, starting utilization,
# macro grid, channel shares, pin file and placement density of one
# configuration, and may set any of the settings above again.
# PNR_LAYOUT names it, and the base's is the default.
set layout_name neuro_tile
if {[info exists ::env(PNR_LAYOUT)] && $::env(PNR_LAYOUT) ne ""} {
    set layout_name $::env(PNR_LAYOUT)
}
set layout_file flow/layouts/$layout_name.tcl
if {![file exists $layout_file]} {
    error "PNR_LAYOUT is '$layout_name', and $layout_file does not exist"
}
source $layout_file

# A make rule tries the floorplan on another core to show the
# utilization check failing
if {[info exists ::env(PNR_CORE_AREA)]} {
    set core_area $::env(PNR_CORE_AREA)
}
