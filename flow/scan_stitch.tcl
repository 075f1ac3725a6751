# ------------------------------------------------------------------
# scan_stitch.tcl  Chains by location, then placement and repair
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/3_place.odb
source flow/setup.tcl

set stitch_report [open $pnr_dir/reports/4_scan_chains.rpt w]

# ==================================================================
# Scan flops by clock
# ==================================================================

set by_clock [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend by_clock [clock_root [clock_pin $inst]] $inst
    }
}
foreach clock [dict keys $by_clock] {
    if {![dict exists $scan_chains $clock]} {
        error "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
    }
}

# ==================================================================
# Stitching
# ==================================================================

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block $name]
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL"} {
        set q [$inst findITerm Q_N]
    }
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block "[$inst getName].scan_out"]
    }
    return [$q getNet]
}

# Order a slice from the scan input by taking the nearest flop each time
proc nearest_order {flops start} {
    set left {}
    foreach inst $flops {
        lappend left $inst {*}[centre_of $inst]
    }
    lassign $start x y
    set order {}
    while {[llength $left] > 0} {
        set best -1
        set best_distance inf
        for {set i 0} {$i < [llength $left]} {incr i 3} {
            set distance [expr {abs([lindex $left [expr {$i + 1}]] - $x) + abs([lindex $left [expr {$i + 2}]] - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lrange $left $best [expr {$best + 2}]] inst x y
        lappend order $inst
        set left [lreplace $left $best [expr {$best + 2}]]
    }
    return $order
}

# Logic that fed a scan output while the chain was open, removed
# back to the first net that still has another load
proc prune_open_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                return
            }
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        prune_open_driver $input
    }
}

# ==================================================================
# Chains
# ==================================================================

# Each clock's flops are cut into slices of equal count from west to
# east, which matches the order of the scan pins on the north edge.
puts $stitch_report [format "%-6s %-10s %6s %12s" chain clock flops "length um"]
set chain 0
foreach {clock count} $scan_chains {
    set flops [lsort -integer -index 1 [lmap inst [dict get $by_clock $clock] {list $inst [lindex [centre_of $inst] 0]}]]
    set total [llength $flops]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first  [expr {$slice * $total / $count}]
        set last   [expr {($slice + 1) * $total / $count - 1}]
        set pin    [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set start  [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set order  [nearest_order [lmap item [lrange $flops $first $last] {lindex $item 0}] $start]

        set net    [port_net "scan_in\[$chain\]"]
        set length 0
        set where  $start
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net    [output_net $inst]
            set here   [centre_of $inst]
            set length [expr {$length + abs([lindex $here 0] - [lindex $where 0]) + abs([lindex $here 1] - [lindex $where 1])}]
            set where  $here
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set open_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$open_net ne "NULL"} {
            prune_open_driver $open_net
        }

        puts $stitch_report [format "%-6d %-10s %6d %12.0f" $chain $clock [llength $order] [microns $length]]
        incr chain
    }
}
close $stitch_report

# Every scan input now has a driver
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "[$inst getName] is in no chain"
    }
}

# ==================================================================
# Placement and repair
# ==================================================================

# The ports get buffers of their own, and scan_en its buffer tree
# from repair_design. The buffers of the two reset pins, which drive a
# synchronizer's first flop alone, are kept from later repair. Repair
# once swapped the one on rst_n for a slew buffer that the tree stage's
# placement then removed, and sign-off found the port on logic.
buffer_ports -inputs -outputs
foreach port {rst_n ring_rst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

global_placement -timing_driven -skip_io -incremental -density $place_density
estimate_parasitics -placement
repair_design

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Pins and logic stay as synthesis left them, which keeps the
# equivalence check with the RTL short. Only failing paths are
# repaired here, since the tree stage repairs again with the clocks
# built. A full repair with every path met once resized 12,800 cells
# and added 4,000 buffers for margin alone, and the extra wire
# overflowed global routing (Record 8).
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -few_cells
detailed_placement
check_placement -verbose

global_connect
check_supplies

write_stage 4_scan

# ==================================================================
# Reports
# ==================================================================

set reports $pnr_dir/reports
report_design_area > $reports/4_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_limits.rpt

# Buffer tree of scan_en: levels and the largest fanout on each
set tree_report [open $reports/4_scan_enable.rpt w]
set level_nets  [list [[$block findBTerm scan_en] getNet]]
set level       0
while {[llength $level_nets] > 0} {
    set next_nets {}
    set widest    0
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(buf|clkbuf|inv)_} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts $tree_report [format "level %2d  nets %5d  largest fanout %5d" $level [llength $level_nets] $widest]
    set level_nets $next_nets
    incr level
}
close $tree_report

# Slow corner at each period of interest, the worst paths and the
# worst of each group of registers
set summary [open $reports/4_timing_summary.rpt w]
puts $summary [format "%-8s %-18s %9s  %s" period group slack endpoint]
foreach period $report_periods {
    set ::CLK_PERIOD $period
    read_sdc $sdc_file
    estimate_parasitics -placement
    set timing_report $reports/4_timing_$period.rpt
    report_worst_slack -max -digits 3  > $timing_report
    report_tns -digits 3              >> $timing_report
    report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
        -fields {slew cap fanout}     >> $timing_report
    dict for {group pattern} $path_reports {
        set data  [get_pins $pattern/D]
        set ends  [find_timing_paths -to $data -path_delay max -sort_by_slack]
        set worst [lindex $ends 0]
        puts $summary [format "%-8s %-18s %9.3f  %s" $period $group [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
        report_checks -to $data -path_delay max -corner slow -digits 3 \
            -fields {slew cap fanout} > $reports/4_timing_${period}_$group.rpt
    }
}
close $summary

# Congestion estimate with the routing stage's layer adjustments
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/4_congestion.rpt
