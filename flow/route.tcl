# ------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/5_cts.odb
source flow/setup.tcl
source flow/reports.tcl

set reports $pnr_dir/reports

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Port budgets behind the tree, as the clock tree stage left them
set ::clock_tree_built 1
read_sdc $sdc_file

# ==================================================================
# Global route
# ==================================================================

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete $reports/6_route_congestion.txt
global_route_checked $reports/6_congestion.rpt $reports/6_route_congestion.txt "" -verbose
file delete $reports/6_congestion_accepted.rpt
if {[file exists $reports/6_congestion.rpt]} {
    file copy $reports/6_congestion.rpt $reports/6_congestion_accepted.rpt
}

# ==================================================================
# Repair on global routes
# ==================================================================

# The tree stage repaired with margins on placement estimates. Only a
# failure on global routes is repaired here, because every change is
# routed again incrementally and can bring back overflow at the
# mouths of the SRAM channels. Each kind of repair runs only where its
# own check fails. A slew miss is left to the fix stage, which buffers
# the pin itself on the sign-off extraction. Here repair_design took
# two SRAM mask pins at 0.55 ns as the cue to buffer 55 nets, which
# overflowed the mouth of the write channel (Record 8).
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set slew_count  [sta::max_slew_violation_count]
set limit_count [expr {[sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "global routes: setup %.3f ns, hold %.3f ns, %d slew and %d other limit violations" \
          $setup_slack $hold_slack $slew_count $limit_count]

if {$setup_slack < 0 || $hold_slack < 0 || $limit_count > 0} {
    global_route -start_incremental
    if {$limit_count > 0} {
        list_new_cells 6_design {repair_design}
    }
    if {$setup_slack < 0} {
        list_new_cells 6_setup {repair_timing -setup -skip_pin_swap}
    }
    if {$hold_slack < 0} {
        list_new_cells 6_hold {repair_timing -hold -skip_pin_swap}
    }
    detailed_placement
    global_route_checked $reports/6_congestion.rpt $reports/6_route_congestion.txt \
        $reports/6_congestion_accepted.rpt -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# ==================================================================
# Antennas
# ==================================================================

list_new_cells 6_antenna {repair_antennas $diode_cell -ratio_margin $antenna_margin}
check_antennas -report_file $reports/6_antenna_global.rpt

# ==================================================================
# Detailed route
# ==================================================================

list_new_cells 6_detail_route {
    detailed_route \
        -output_drc           $reports/6_route_drc.rpt \
        -droute_end_iter      $route_iterations \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1]
}

# ==================================================================
# Fill and supplies
# ==================================================================

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# ==================================================================
# Checks
# ==================================================================

set antenna_count [check_antennas -report_file $reports/6_antenna.rpt]

set channel   [open $reports/6_route_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $channel]]
close $channel

write_stage 6_route
write_def $pnr_dir/$design_top.def

# ==================================================================
# Reports
# ==================================================================

# Extraction drops the router's patches, so it runs after the writes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_route.spef
read_spef $pnr_dir/6_route.spef

report_clock_arrivals $reports/6_clock.rpt
report_stage_timing 6_route {}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.rpt
report_design_area > $reports/6_area.rpt

# The layout is written either way, so that a failed route can be
# looked at, but the stage fails.
if {$drc_count > 0 || $antenna_count > 0} {
    error "routing leaves $drc_count DRC and $antenna_count antenna violations"
}
