# ------------------------------------------------------------------
# eco.tcl  Timing ECO of the routed base (79 MHz revision, 95 MHz grade)
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/7_fix.odb
source flow/setup.tcl
source flow/reports.tcl

set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
    set eco_dir $::env(ECO_DIR)
}
set reports $eco_dir/reports
file mkdir $reports

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set ::clock_tree_built 1

# ==================================================================
# Settings
# ==================================================================

# Name and period of the configuration, the share of the base's
# instances that all rounds together may change, in percent, the most
# rounds, and the setup margin that repair aims at. The make rules set
# the name and period of each configuration, and change the limit and
# rounds only to show that a round stops. The margin covers the
# difference between this extraction and sign-off's, up to 40 ps
# kinder here on the base.
set eco_name     eco79
set eco_period   12.658
set change_limit 4.0
set round_limit  3
set setup_margin 0.05
foreach {variable name} {eco_name ECO_NAME eco_period ECO_PERIOD change_limit ECO_CHANGE_LIMIT round_limit ECO_ROUNDS
                         setup_margin ECO_SETUP_MARGIN} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}

# Slew is judged at the fix stage's bar, below the SDC's 0.5 ns,
# because sign-off's timer read 0.518 ns on parasitics where this one
# read 0.50.
set slew_limit 0.45

# Tap, fill and decap cells are not counted, nor compared
set uncounted_masters {__(fill|decap|tapvpwrvgnd)_[0-9]+$}

# ==================================================================
# Sign-off parasitics
# ==================================================================

source flow/extraction.tcl

# ==================================================================
# Modes
# ==================================================================

# read_sdc adds to the constraints in force, so the case analysis of
# shift mode is taken off before func is read again.
set loaded_mode func

proc load_mode {mode period} {
    if {$mode eq "func" && $::loaded_mode eq "shift"} {
        unset_case_analysis [get_ports {scan_en rst_n ring_rst_n}]
    }
    set ::TILE_MODE  $mode
    set ::CLK_PERIOD $period
    read_sdc $::sdc_file
    set_max_transition $::slew_limit [current_design]
    set ::loaded_mode $mode
}

# Slacks and limit violations of one database at both periods in func
# and in shift, whose period does not follow CLK_PERIOD. Only the
# configuration's period decides whether timing is met: setup at the
# margin, hold at zero.
proc measure {label} {
    extract_signoff [string map {" " _} $label] $::eco_dir
    set rows {}
    set met  1
    foreach {mode period} [list func $::repair_period func $::eco_period shift $::eco_period] {
        load_mode $mode $period
        set row [list $label $mode [get_property [get_clocks clk] period] \
                     [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
                     [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
                     [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
        lappend rows $row
        if {$period == $::eco_period} {
            lassign $row - - - setup_slow setup_fast hold_slow hold_fast slews caps
            if {min($setup_slow, $setup_fast) < $::setup_margin || min($hold_slow, $hold_fast) < 0
                || $slews > 0 || $caps > 0} {
                set met 0
            }
        }
    }
    load_mode func $::eco_period
    return [list $rows $met]
}

# ==================================================================
# Instances and their changes
# ==================================================================

# Every counted instance by name: master, origin and the net on each
# signal pin
proc layout_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp $::uncounted_masters $master]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list $master $x $y $pins]
    }
    return $cells
}

proc location {x y} {
    return [format "%.3f,%.3f" [microns $x] [microns $y]]
}

# Rows of added, removed, resized and moved instances, the instances
# whose pins joined other nets, and every net on either side of them
proc layout_changes {before after} {
    set rows    {}
    set rewired {}
    set nets    [dict create]
    dict for {name old} $before {
        lassign $old old_master old_x old_y old_pins
        if {![dict exists $after $name]} {
            lappend rows [list $name removed $old_master - [location $old_x $old_y] -]
            foreach net [dict values $old_pins] {
                dict set nets $net 1
            }
            continue
        }
        lassign [dict get $after $name] new_master new_x new_y new_pins
        set touched 0
        if {$new_master ne $old_master} {
            lappend rows [list $name resized $old_master $new_master [location $old_x $old_y] [location $new_x $new_y]]
            set touched 1
        }
        if {$new_x != $old_x || $new_y != $old_y} {
            lappend rows [list $name moved $old_master $new_master [location $old_x $old_y] [location $new_x $new_y]]
            set touched 1
        }
        if {$new_pins ne $old_pins} {
            lappend rewired $name
            set touched 1
        }
        if {$touched} {
            foreach net [concat [dict values $old_pins] [dict values $new_pins]] {
                dict set nets $net 1
            }
        }
    }
    dict for {name new} $after {
        if {![dict exists $before $name]} {
            lassign $new new_master new_x new_y new_pins
            lappend rows [list $name added - $new_master - [location $new_x $new_y]]
            foreach net [dict values $new_pins] {
                dict set nets $net 1
            }
        }
    }
    return [dict create rows $rows rewired $rewired nets [dict keys $nets]]
}

# Changes of all kinds together: an instance that is resized and moved
# counts twice
proc change_count {changes} {
    return [llength [dict get $changes rows]]
}

proc touched_instances {changes} {
    set names [dict create]
    foreach row [dict get $changes rows] {
        dict set names [lindex $row 0] 1
    }
    return [dict size $names]
}

# The worst setup path at the slow corner through each output of the
# changed cells, right after repair: its class (as in the flow's
# worst-path report), endpoint and slack
set path_classes [dict create]

proc path_class {start end} {
    set start_cell [file dirname $start]
    set end_cell   [file dirname $end]
    if {$end_cell eq "."} {
        return to_output
    } elseif {[dict exists $::protected_cells $end_cell] && [dict get $::protected_cells $end_cell] eq "macro"} {
        return to_sram
    } elseif {[regexp {dlclkp_[0-9]+$} [[[$::block findInst $end_cell] getMaster] getName]]} {
        return to_clock_gate
    } elseif {$start_cell eq "."} {
        return from_input
    } elseif {[dict exists $::protected_cells $start_cell] && [dict get $::protected_cells $start_cell] eq "macro"} {
        return from_sram
    }
    return reg_to_reg
}

proc classify_paths {names} {
    foreach name $names {
        if {[$::block findInst $name] eq "NULL"} {
            continue
        }
        set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
        set path    ""
        if {[llength $outputs] > 0} {
            set path [lindex [find_timing_paths -through $outputs -path_delay max -corner slow -sort_by_slack] 0]
        }
        if {$path eq ""} {
            dict set ::path_classes $name [list none - -]
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        dict set ::path_classes $name [list [path_class $start $end] $end [format "%.3f" [get_property $path slack]]]
    }
}

proc write_change_list {round changes} {
    set table [open $::reports/round_${round}_changes.tsv w]
    puts $table "# Generated by the $::eco_name ECO stage (flow/eco.tcl) from $::stage_input, do not edit"
    puts $table "# path: the worst setup path at the slow corner through the cell's outputs right after repair"
    puts $table [join {round instance action old_master new_master old_location new_location path_class path_end path_slack} "\t"]
    foreach row [dict get $changes rows] {
        set path [list - - -]
        if {[dict exists $::path_classes [lindex $row 0]]} {
            set path [dict get $::path_classes [lindex $row 0]]
        }
        puts $table [join [concat $round $row $path] "\t"]
    }
    close $table
}

# ==================================================================
# Protected cells and nets
# ==================================================================

# Clock network from the clock ports through buffers, inverters and
# clock gates, which ends at register and macro clock pins
set protected_nets  [dict create]
set protected_cells [dict create]
set pending {}
foreach port {clk ring_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $protected_nets [$net getName]]} {
        continue
    }
    dict set protected_nets [$net getName] clock
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs  {}
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL"} {
                continue
            }
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            } elseif {[$pin isOutputSignal]} {
                lappend outputs [$pin getNet]
            }
        }
        set gate [regexp {dlclkp_[0-9]+$} [[$inst getMaster] getName]]
        if {($gate && [[$iterm getMTerm] getName] eq "CLK") || ([llength $inputs] == 1 && [llength $outputs] == 1)} {
            dict set protected_cells [$inst getName] clock
            lappend pending {*}$outputs
        }
    }
}

# Registers, macros, every clkbuf and the nets that clkbufs drive
set sequential_masters [dict create]

proc is_sequential {master_name} {
    if {![dict exists $::sequential_masters $master_name]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        dict set ::sequential_masters $master_name \
            [expr {$cell ne "" && [get_property $cell is_sequential]}]
    }
    return [dict get $::sequential_masters $master_name]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict set protected_cells [$inst getName] macro
    } elseif {[regexp {__clkbuf_[0-9]+$} $name]} {
        dict set protected_cells [$inst getName] clock
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set protected_nets [[$iterm getNet] getName] clock
            }
        }
    } elseif {![regexp $uncounted_masters $name] && [is_sequential $name]} {
        dict set protected_cells [$inst getName] register
    }
}

# Marks set here are taken off again, so that the database keeps only
# the base's own.
set marked {}

proc protect {} {
    dict for {name kind} $::protected_cells {
        set inst [$::block findInst $name]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::marked $inst
        }
    }
    dict for {name kind} $::protected_nets {
        set net [$::block findNet $name]
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::marked $net
        }
    }
}

proc release {} {
    foreach object $::marked {
        $object setDoNotTouch 0
    }
    set ::marked {}
}

# Port shapes
proc pin_shapes {} {
    set shapes {}
    foreach bterm [$::block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}

# ==================================================================
# Checks of a round
# ==================================================================

# A round stops, before its database is written, where all rounds
# together would pass the change limit, or where it adds a register,
# changes a protected cell, joins a cell to a clock net or moves a pin.
proc check_round {round changes} {
    set after [layout_snapshot]
    set total [layout_changes $::base_cells $after]
    set count [change_count $total]
    if {$count > $::limit_count} {
        write_change_list $round $changes
        error [format "eco: round %d would change the layout %d times, over the limit of %d (%.2f%% of %d base instances)" \
                   $round $count $::limit_count $::change_limit $::base_count]
    }
    foreach row [dict get $total rows] {
        lassign $row name action - new_master
        if {$action eq "added" && [is_sequential $new_master]} {
            error "eco: round $round adds the register $name ($new_master)"
        }
        if {$action ne "added" && [dict exists $::protected_cells $name]} {
            error "eco: round $round has $action the [dict get $::protected_cells $name] cell $name"
        }
    }
    foreach name [dict get $total rewired] {
        if {[dict exists $::protected_cells $name]} {
            error "eco: round $round joins the [dict get $::protected_cells $name] cell $name to other nets"
        }
    }
    foreach row [dict get $total rows] {
        lassign $row name action
        if {$action ne "added"} {
            continue
        }
        foreach net [dict values [lindex [dict get $after $name] 3]] {
            if {[dict exists $::protected_nets $net]} {
                error "eco: round $round joins the new cell $name to the clock net $net"
            }
        }
    }
    if {[pin_shapes] ne $::base_pins} {
        error "eco: round $round changes a pin"
    }
    return $count
}

# ==================================================================
# Summary
# ==================================================================

set figures    {}
set round_rows {}
set notes      {}

proc write_summary {} {
    set summary [open $::reports/eco_summary.rpt w]
    puts $summary "Generated by the $::eco_name ECO stage (flow/eco.tcl) from $::stage_input, do not edit"
    puts $summary "ECO of $::stage_input at $::eco_period ns, on sign-off extraction (slow max RC, fast min RC)"
    puts $summary "Base instances: $::base_count, all but tap, fill and decap; limit $::change_limit% or $::limit_count changes of all kinds together"
    puts $summary "Setup is repaired to a margin of $::setup_margin ns, hold to 0."
    puts $summary "Shift mode times both clocks at 40 ns at either period."
    puts $summary ""
    puts $summary [format "%-10s %-6s %7s %11s %11s %10s %10s %6s %5s" \
        database mode period "setup slow" "setup fast" "hold slow" "hold fast" slews caps]
    foreach row $::figures {
        puts $summary [format "%-10s %-6s %7.3f %11.3f %11.3f %10.3f %10.3f %6d %5d" {*}$row]
    }
    puts $summary ""
    puts $summary [format "%-5s %5s %7s %7s %5s %7s %6s %6s %5s %7s  %s" \
        round added removed resized moved changes share nets drc antenna result]
    foreach row $::round_rows {
        puts $summary [format "%-5s %5s %7s %7s %5s %7s %6s %6s %5s %7s  %s" {*}$row]
    }
    if {[llength $::notes] > 0} {
        puts $summary ""
        puts $summary [join $::notes "\n"]
    }
    close $summary
}

proc count_actions {changes} {
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    foreach row [dict get $changes rows] {
        dict incr counts [lindex $row 1]
    }
    return [dict values $counts]
}

proc drc_count {report_file} {
    if {![file exists $report_file]} {
        error "eco: the router wrote no report $report_file"
    }
    set channel [open $report_file]
    set count   [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# ==================================================================
# Rounds
# ==================================================================

set base_cells  [layout_snapshot]
set base_count  [dict size $base_cells]
set limit_count [expr {int(floor($base_count * $change_limit / 100.0))}]
set base_pins   [pin_shapes]
set changed     0

# A few nets are routed among finished wires, so every track is
# offered to the global router.
foreach layer [dict keys $layer_adjustments] {
    set_global_routing_layer_adjustment $layer 0.0
}

try {
    for {set round 1} {$round <= $round_limit + 1} {incr round} {
        set label [expr {$round == 1 ? "base" : "round [expr {$round - 1}]"}]
        lassign [measure $label] rows met
        lappend figures {*}$rows

        if {$met} {
            set empty [dict create rows {} rewired {} nets {}]
            write_change_list $round $empty
            lappend round_rows [list $round 0 0 0 0 0 0.00% 0 - - "timing met at $eco_period ns, nothing changed"]
            puts "round $round: timing met at $eco_period ns on the sign-off extraction, nothing changed"
            break
        }
        if {$round > $round_limit} {
            error "eco: timing still fails at $eco_period ns after $round_limit rounds"
        }
        puts "round $round: timing fails at $eco_period ns, repairing"

        # Repair
        set before [layout_snapshot]
        if {!$changed} {
            remove_fillers
        }
        set changed 1
        global_route -start_incremental
        protect
        foreach mode {func shift} {
            load_mode $mode $eco_period
            if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
                repair_design
            }
            if {[worst_slack -max] < $setup_margin} {
                repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_remap -skip_last_gasp -copy_registers off
            }
            if {[worst_slack -min] < 0} {
                repair_timing -hold -skip_pin_swap -skip_remap -hold_missed_only -copy_registers off
            }
        }
        release
        load_mode func $eco_period
        set repaired [layout_changes $before [layout_snapshot]]
        check_round $round $repaired
        classify_paths [lsort -unique [lmap row [dict get $repaired rows] {lindex $row 0}]]

        # Only new, resized and moved cells are legalized
        set changes [layout_changes $before [layout_snapshot]]
        set moving  [dict create]
        foreach row [dict get $changes rows] {
            dict set moving [lindex $row 0] 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_round $round [layout_changes $before [layout_snapshot]]

        # Incremental routing of the nets whose pins changed or moved
        set changes [layout_changes $before [layout_snapshot]]
        foreach name [dict get $changes nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route_checked $reports/round_${round}_congestion.rpt $reports/round_${round}_congestion.txt \
            $pnr_dir/reports/6_congestion_accepted.rpt -end_incremental

        set drc_report $reports/round_${round}_drc.rpt
        detailed_route \
            -output_drc           $drc_report \
            -droute_end_iter      $route_iterations \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer    [lindex [split $signal_layers -] 1]

        # Rerouted long nets can break antenna rules again
        set antenna_count [check_antennas -report_file $reports/round_${round}_antenna.rpt]
        for {set pass 1} {$antenna_count > 0 && $pass <= 3} {incr pass} {
            repair_antennas $diode_cell -ratio_margin $antenna_margin
            detailed_route \
                -output_drc           $drc_report \
                -droute_end_iter      $route_iterations \
                -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                -top_routing_layer    [lindex [split $signal_layers -] 1]
            set antenna_count [check_antennas -report_file $reports/round_${round}_antenna.rpt]
        }
        set drc_total [drc_count $drc_report]

        set changes [layout_changes $before [layout_snapshot]]
        set count   [check_round $round $changes]
        write_change_list $round $changes
        write_db $eco_dir/round_$round.odb
        write_def $eco_dir/round_$round.def
        lappend round_rows [list $round {*}[count_actions $changes] [change_count $changes] \
            [format "%.2f%%" [expr {100.0 * [change_count $changes] / $base_count}]] [llength [dict get $changes nets]] \
            $drc_total $antenna_count "repaired, $count changes since the base"]
        if {$drc_total > 0 || $antenna_count > 0} {
            error "eco: round $round leaves $drc_total DRC and $antenna_count antenna violations"
        }
    }
} on error {message options} {
    lappend notes "stopped: $message"
    write_summary
    return -options $options $message
}

# ==================================================================
# Spare cells
# ==================================================================

# Only the 79 MHz revision takes spare clusters, after its rounds
if {[info exists ::env(ECO_SPARE_PLAN)] && $::env(ECO_SPARE_PLAN) ne ""} {
    try {
        source flow/spares.tcl
    } on error {message options} {
        lappend notes "stopped: $message"
        write_summary
        return -options $options $message
    }
}

# ==================================================================
# Fill, supplies and outputs
# ==================================================================

if {$changed} {
    filler_placement $fill_cells
    global_connect
    check_supplies
    check_placement -verbose
}

set antenna_total [check_antennas -report_file $reports/eco_antenna.rpt]
set final         [layout_changes $base_cells [layout_snapshot]]
lappend notes [format "since the base: %d added, %d removed, %d resized, %d moved, %d changes of %d allowed; %d antenna violations" \
    {*}[count_actions $final] [change_count $final] $limit_count $antenna_total]
write_summary
if {$antenna_total > 0} {
    error "eco: $antenna_total antenna violations remain"
}

write_db  $eco_dir/eco.odb
write_def $eco_dir/${design_top}_${eco_name}.def
write_verilog -remove_cells [list $tap_master] $eco_dir/eco.v

# The extraction of the last state measured, for the hand-off views
foreach corner {slow fast} {
    file copy -force $eco_dir/[string map {" " _} $label]_$corner.spef $eco_dir/eco_$corner.spef
}

report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 -fields {slew cap fanout} \
    > $reports/eco_timing_$eco_period.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 -fields {slew cap fanout} \
    >> $reports/eco_timing_$eco_period.rpt

puts [format "eco: %d rounds, %d changes (%d instances) of %d allowed, base %d instances" [llength $round_rows] \
    [change_count $final] [touched_instances $final] $limit_count $base_count]
