# ------------------------------------------------------------------
# port_groups.tcl  Port groups of the views read-back
# ------------------------------------------------------------------

# Budget of every mesh port, as a share of the clk period, and of the
# ring ports in ns on ring_clk
set mesh_budget_share 0.45
set ring_budget       20.0

# Group, the clock whose budget register the group counts from, the
# direction and the ports
set port_groups {
    west_inputs  {clk      from {west_data* west_valid}}
    east_inputs  {clk      from {east_ready}}
    west_outputs {clk      to   {west_ready}}
    east_outputs {clk      to   {east_data* east_valid}}
    ring_inputs  {ring_clk from {ring_in_*}}
    ring_outputs {ring_clk to   {ring_out_*}}
}

# Clocks whose budget register both sides must name
set reference_clocks {clk ring_clk}

# Worst slack of the paths from or to a group, over all path groups
proc group_slack {direction ports delay} {
    set worst ""
    foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay path $direction $ports"
    }
    return $worst
}
