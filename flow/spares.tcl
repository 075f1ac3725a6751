# ------------------------------------------------------------------
# spares.tcl  Spare cell clusters of the ECO stage
# ------------------------------------------------------------------

# Sourced by eco.tcl after its timing rounds, with ECO_SPARE_PLAN
# naming the cluster plan of scripts/spare_plan.py.

set spare_plan  $::env(ECO_SPARE_PLAN)
set spare_share 2.0
set spare_limit [expr {int(floor($base_count * $spare_share / 100.0))}]

# Kinds and drives of one cluster, by class. The strong clusters stand
# in the lane and scatter channel.
set spare_kinds {
    inv   {normal sky130_fd_sc_hd__inv_1    strong sky130_fd_sc_hd__inv_4}
    nand2 {normal sky130_fd_sc_hd__nand2_1  strong sky130_fd_sc_hd__nand2_2}
    nor2  {normal sky130_fd_sc_hd__nor2_1   strong sky130_fd_sc_hd__nor2_2}
    nand4 {normal sky130_fd_sc_hd__nand4_1  strong sky130_fd_sc_hd__nand4_2}
    a21oi {normal sky130_fd_sc_hd__a21oi_1  strong sky130_fd_sc_hd__a21oi_2}
    o21ai {normal sky130_fd_sc_hd__o21ai_1  strong sky130_fd_sc_hd__o21ai_2}
    mux2  {normal sky130_fd_sc_hd__mux2_1   strong sky130_fd_sc_hd__mux2_2}
    xor2  {normal sky130_fd_sc_hd__xor2_1   strong sky130_fd_sc_hd__xor2_2}
}
set spare_logic [llength [dict keys $spare_kinds]]

# ==================================================================
# Plan
# ==================================================================

if {![file isfile $spare_plan]} {
    error "spares: the plan $spare_plan is missing"
}
set clusters {}
set channel [open $spare_plan]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "cluster"} {
        continue
    }
    lassign $fields cluster x y class cells
    if {[llength $fields] != 5 || ![regexp {^c[0-9]+$} $cluster] || $class ni {normal strong}
        || ![string is double -strict $x] || ![string is double -strict $y] || ![string is integer -strict $cells]} {
        error "spares: cannot read the plan line '$line'"
    }
    set diodes [expr {$cells - $spare_logic - 1}]
    if {$diodes < 1 || $diodes > 2} {
        error "spares: cluster $cluster has $cells cells, not $spare_logic spares, one or two diodes and a tie"
    }
    lappend clusters [list $cluster $x $y $class $diodes]
}
close $channel
if {[llength $clusters] == 0} {
    error "spares: the plan $spare_plan holds no cluster"
}

set spare_total 0
foreach cluster $clusters {
    incr spare_total [expr {$spare_logic + [lindex $cluster 4] + 1}]
}
if {$spare_total > $spare_limit} {
    error "spares: the plan asks for $spare_total cells, over $spare_limit ($spare_share% of $base_count base instances)"
}

# ==================================================================
# Cells
# ==================================================================

set before_spares [layout_snapshot]
if {!$changed} {
    remove_fillers
}
set changed 1
global_route -start_incremental

proc new_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name"
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set spare_cells {}
foreach cluster $clusters {
    lassign $cluster name x y class diodes
    set tie [new_cell spare_${name}_tie $tie_cell $x $y]
    set low [odb::dbNet_create $block spare_${name}_tie_lo]
    [$tie findITerm LO] connect $low
    set members {}
    dict for {kind masters} $spare_kinds {
        lappend members $kind [dict get $masters $class]
    }
    for {set index 0} {$index < $diodes} {incr index} {
        lappend members diode$index $diode_cell
    }
    foreach {kind master} $members {
        set inst [new_cell spare_${name}_$kind $master $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend spare_cells [list $name [$inst getName] $master [$tie getName]]
    }
    lappend spare_cells [list $name [$tie getName] $tie_cell [$tie getName]]
}

# Only the spares are legalized, into the sites that fill held
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Checks
# ==================================================================

set spare_changes [layout_changes $before_spares [layout_snapshot]]
foreach row [dict get $spare_changes rows] {
    lassign $row name action
    if {$action ne "added"} {
        error "spares: the spare step has $action the start cell $name"
    }
    if {![string match spare_* $name]} {
        error "spares: the spare step added $name, which is no spare"
    }
}
if {[llength [dict get $spare_changes rewired]] > 0} {
    error "spares: the spare step joins [lindex [dict get $spare_changes rewired] 0] to other nets"
}
set spare_count [change_count $spare_changes]
if {$spare_count != $spare_total} {
    error "spares: $spare_count spare cells placed, the plan asks for $spare_total"
}
set total_changes [check_round spares $spare_changes]

# Distance of each spare from its cluster's point in the plan
set spread 0.0
foreach cluster $clusters {
    lassign $cluster name x y
    foreach inst [$block getInsts] {
        if {[string match spare_${name}_* [$inst getName]]} {
            lassign [$inst getLocation] cell_x cell_y
            set spread [expr {max($spread, abs([microns $cell_x] - $x) + abs([microns $cell_y] - $y))}]
        }
    }
}
puts [format "spares: %d clusters, %d cells, at most %.1f um from their planned points" \
    [llength $clusters] $spare_count $spread]

# ==================================================================
# Tie nets
# ==================================================================

global_route_checked $reports/spares_congestion.rpt $reports/spares_congestion.txt \
    $pnr_dir/reports/6_congestion_accepted.rpt -end_incremental

set drc_report $reports/spares_drc.rpt
proc route_spares {} {
    detailed_route \
        -output_drc           $::drc_report \
        -droute_end_iter      $::route_iterations \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1]
}
route_spares

set antenna_count [check_antennas -report_file $reports/spares_antenna.rpt]
for {set pass 1} {$antenna_count > 0 && $pass <= 3} {incr pass} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    route_spares
    set antenna_count [check_antennas -report_file $reports/spares_antenna.rpt]
}
set drc_total [drc_count $drc_report]

set spare_changes [layout_changes $before_spares [layout_snapshot]]
set total_changes [check_round spares $spare_changes]
lappend round_rows [list spares {*}[count_actions $spare_changes] [change_count $spare_changes] \
    [format "%.2f%%" [expr {100.0 * [change_count $spare_changes] / $base_count}]] [llength [dict get $spare_changes nets]] \
    $drc_total $antenna_count "[llength $clusters] spare clusters, $total_changes changes since the base"]
if {$drc_total > 0 || $antenna_count > 0} {
    error "spares: $drc_total DRC and $antenna_count antenna violations remain"
}

# ==================================================================
# Spare list
# ==================================================================

set table [open $reports/spare_cells.tsv w]
puts $table "# Generated by the $eco_name ECO stage (flow/spares.tcl) from $spare_plan, do not edit"
puts $table "# location: lower-left corner of the cell in um, and its orientation"
puts $table [join {cluster instance cell x_um y_um orientation tie_cell tie_net} "\t"]
foreach row $spare_cells {
    lassign $row cluster name master tie
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $table [join [list $cluster $name $master [format "%.3f" [microns $x]] [format "%.3f" [microns $y]] \
        [$inst getOrient] $tie spare_${cluster}_tie_lo] "\t"]
}
close $table

# Timing with the tie nets in the extraction
set label spares
lassign [measure $label] rows met
lappend figures {*}$rows
if {!$met} {
    error "spares: timing fails at $eco_period ns with the spares in place"
}
