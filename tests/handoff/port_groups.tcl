# ------------------------------------------------------------------
# port_groups.tcl  Mesh port groups of the views read-back
# ------------------------------------------------------------------

# Budget of every mesh port, as a share of the clk period
set mesh_budget_share 0.45

set port_groups {
    west_inputs  {from {west_data* west_valid}}
    east_inputs  {from {east_ready}}
    west_outputs {to   {west_ready}}
    east_outputs {to   {east_data* east_valid}}
}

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
