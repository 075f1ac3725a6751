# ------------------------------------------------------------------
# cts.tcl  Clock trees, then setup and hold repair
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/4_scan.odb
source flow/setup.tcl
source flow/reports.tcl
source flow/reset_tree.tcl

set reports $pnr_dir/reports

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==================================================================
# Density caps
# ==================================================================

# Side of a macro on which its write data pins lie, or ""
proc write_face {inst} {
    set box   [$inst getBBox]
    set reach [dbu 1.0]
    foreach iterm [$inst getITerms] {
        if {![string match din0* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMax] >= [$box yMax] - $reach} {
            return north
        }
        if {[$pin yMin] <= [$box yMin] + $reach} {
            return south
        }
    }
    return ""
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Where two write faces meet across a channel, the channel gets a
# density cap.
set caps {}
foreach upper $macros {
    set top   [$upper getBBox]
    set lower ""
    foreach other $macros {
        set box [$other getBBox]
        if {[$box yMax] <= [$top yMin] && [$box xMax] > [$top xMin] && [$box xMin] < [$top xMax]
                && ($lower eq "" || [$box yMax] > [[$lower getBBox] yMax])} {
            set lower $other
        }
    }
    if {$lower eq "" || [write_face $upper] ne "south" || [write_face $lower] ne "north"} {
        continue
    }
    # The capture fences along both faces keep their own rows
    set bottom [$lower getBBox]
    set fence  [expr {$macro_halo + $capture_fence_depth}]
    set region [list \
        [microns [expr {max([$top xMin], [$bottom xMin])}]] [expr {[microns [$bottom yMax]] + $fence}] \
        [microns [expr {min([$top xMax], [$bottom xMax])}]] [expr {[microns [$top yMin]] - $fence}]]
    lappend caps [create_blockage -region $region -max_density $write_channel_density]
    puts "write channel [$upper getName] [$lower getName]: [format {%.1f %.1f %.1f %.1f} {*}$region]"
}

# The placer lines cells up along the west and east faces of the
# macros, and their nets then crowd met2 where that line meets the
# mouth of a channel. A strip beside each of these faces gets a cap.
set core_lx [microns [[$block getCoreArea] xMin]]
set core_ux [microns [[$block getCoreArea] xMax]]
foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[microns [$box xMin]] - $macro_halo}]
    set east [expr {[microns [$box xMax]] + $macro_halo}]
    foreach {from to} [list [expr {max($core_lx, $west - $face_strip_width)}] $west \
                            $east [expr {min($core_ux, $east + $face_strip_width)}]] {
        if {$to - $from >= 1.0} {
            lappend caps [create_blockage -region [list $from [microns [$box yMin]] $to [microns [$box yMax]]] \
                -max_density $face_strip_density]
        }
    }
}

# The channel crossings of the configuration, if any
foreach crossing [channel_crossings] {
    set region [lmap value $crossing {microns $value}]
    lappend caps [create_blockage -region $region -max_density $cross_density]
    puts "channel crossing cap $cross_density%: [format {%.1f %.1f %.1f %.1f} {*}$region]"
}

# The cells are placed again around the caps, which are then taken
# away, because the taps under them fail the placement check.
estimate_parasitics -placement
list_new_cells 5_placement {global_placement -timing_driven -incremental -density $place_density}
place_sram_clock_gates
detailed_placement
foreach cap $caps {
    odb::dbBlockage_destroy $cap
}

estimate_parasitics -placement
list_new_cells 5_design_early {repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length}
list_new_cells 5_setup_early {repair_timing -setup -skip_pin_swap}

# ==================================================================
# Clock trees
# ==================================================================

# The SRAM clock pins are sinks of the register tree and are balanced
# with the flops. Options that only the tool in use takes, such as the
# skew bound, come from its hook.
source tools/hooks/cts_options.tcl

# The SRAM port clock gates leave the tree until it is built, and are
# then joined to it where their SRAM pins meet the flops' mean
foreach {gate sram_pin} [sram_clock_gates] {
    [$gate findITerm CLK] disconnect
}

list_new_cells 5_clock_tree {
    clock_tree_synthesis \
        -buf_list $clock_buffers \
        -root_buf $clock_root_buffer \
        {*}$clock_tree_options
}

report_cts -out_file $reports/5_cts.rpt

# ==================================================================
# Root buffers
# ==================================================================

# Each root buffer moves to the core edge under its port, so that the
# root buffer drives the long wire from the north edge and the port's
# outside driver only a short one.
set core_top [[$block getCoreArea] yMax]
foreach clock_name {clk ring_clk} {
    set port  [$block findBTerm $clock_name]
    set pin   [[lindex [$port getBPins] 0] getBBox]
    set roots [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
    if {[llength $roots] != 1} {
        error "$clock_name drives [llength $roots] cells, not one root buffer"
    }
    set root  [lindex $roots 0]
    set width [[$root getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {$core_top - $root_buffer_depth * [[$root getMaster] getHeight]}]
    $root setLocation $x $y
    puts [format "%-10s root buffer %s moved to %.1f %.1f" $clock_name [$root getName] [microns $x] [microns $y]]
}
detailed_placement

# ==================================================================
# Reset trees
# ==================================================================

# The buffers that repair strung along each reset net are replaced by
# a tree by placement, which every later repair leaves as it is.
set reset_trees {
    core {u_core_reset.reset_stage2_n*}
    ring {u_ring_reset.reset_stage2_n*}
}
list_new_cells 5_reset_tree {
    foreach {name pattern} $reset_trees {
        build_reset_tree $name $pattern
    }
}
detailed_placement

# ==================================================================
# Timing repair
# ==================================================================

# Port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
foreach {name pattern} $reset_trees {
    check_reset_tree $name $pattern
}

# ==================================================================
# SRAM port clock gates
# ==================================================================

# Each gate's clock pin is joined to the tree net whose arrival, with
# the gate's own delay, comes nearest the flops' mean at the slow
# corner. Distance to the net counts as tap_wire_cost per um, so that a
# near net wins among equals. The best few are tried in turn.
set gates [sram_clock_gates]
if {[llength $gates] > 0} {
    set times {}
    foreach pin [register_clock_pins clk] {
        lappend times [clock_arrival clk $pin slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock gates: flop mean %.3f ns at the slow corner" $mean]

    # Pins of the buffers that clk reaches through buffers alone, so
    # that no tap lies behind another clock gate
    set buffers {}
    foreach inst [$block getInsts] {
        if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
            continue
        }
        set driver $inst
        set port   ""
        while {$driver ne ""} {
            set net    [[$driver findITerm A] getNet]
            set driver ""
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {$port eq "clk"} {
            lassign [$inst getLocation] x y
            foreach pin {A X} {
                lappend buffers [list $x $y [clock_arrival clk [get_pins [$inst getName]/$pin] slow] \
                    [[$inst findITerm $pin] getNet]]
            }
        }
    }

    set gate_delay $gate_delay_estimate
    foreach {gate sram_pin} $gates {
        set gate_clock [$gate findITerm CLK]
        set sram_name  [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
        lassign [$gate getLocation] gate_x gate_y
        set taps {}
        foreach buffer_pin $buffers {
            lassign $buffer_pin x y arrival net
            set cost [expr {[microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] * $tap_wire_cost}]
            lappend taps [list [expr {abs($arrival + $gate_delay - $mean) + $cost}] $net $cost]
        }
        set best ""
        foreach tap [lrange [lsort -unique -real -index 0 $taps] 0 [expr {$tap_trials - 1}]] {
            set net [lindex $tap 1]
            $gate_clock disconnect
            $gate_clock connect $net
            estimate_parasitics -placement
            set offset [expr {[clock_arrival clk [get_pins $sram_name] slow] - $mean}]
            set score  [expr {abs($offset) + [lindex $tap 2]}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $offset $net]
            }
        }
        lassign $best score offset net
        $gate_clock disconnect
        $gate_clock connect $net
        estimate_parasitics -placement
        puts [format "clock gate %-44s on %-12s %+.3f ns to the flop mean" [$gate getName] [$net getName] $offset]
    }
}

list_new_cells 5_design {repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length}
list_new_cells 5_setup  {repair_timing -setup -skip_pin_swap}
list_new_cells 5_hold   {repair_timing -hold -hold_margin $hold_margin -skip_pin_swap}
detailed_placement
check_placement -verbose

global_connect
check_supplies

write_stage 5_cts

# ==================================================================
# Reports
# ==================================================================

report_clock_arrivals $reports/5_clock.rpt
report_reset_trees $reports/5_reset_tree.rpt $reset_trees
report_stage_timing 5_cts {estimate_parasitics -placement}
report_design_area > $reports/5_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_limits.rpt
