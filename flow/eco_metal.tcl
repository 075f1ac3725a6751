# ------------------------------------------------------------------
# eco_metal.tcl  Metal-only change of the revision with its spares
# ------------------------------------------------------------------

source flow/config.tcl
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
    set eco_dir $::env(ECO_DIR)
}
set stage_input $eco_dir/eco.odb
source flow/setup.tcl

set trial_dir   $::env(TRIAL_DIR)
set cut_file    $::env(TRIAL_CUTS)
set spare_file  $eco_dir/reports/spare_cells.tsv
set period      12.658
set reports     $trial_dir/reports
file mkdir $reports

set ::clock_tree_built 1
set ::CLK_PERIOD $period
read_sdc $sdc_file

# ==================================================================
# Sign-off parasitics
# ==================================================================

source flow/extraction.tcl

# ==================================================================
# Change
# ==================================================================

# Spare kinds by the names of the cut table
set kind_names {INV inv NAND2 nand2 NOR2 nor2 NAND4 nand4 AOI21 a21oi OAI21 o21ai MUX2 mux2 XOR2 xor2}

set lanes {}
set gates [dict create]
set cuts  [dict create]
set channel [open $cut_file]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "lane"} {
        continue
    }
    if {[lindex $fields 1] eq "cut" && [llength $fields] == 4} {
        lassign $fields lane - net pin
        dict lappend cuts $lane [list $net $pin]
    } elseif {[llength $fields] == 5 && [string is integer -strict [lindex $fields 1]]
              && [dict exists $kind_names [lindex $fields 2]]} {
        lassign $fields lane step kind pin net
        dict set gates $lane $step kind [dict get $kind_names $kind]
        dict set gates $lane $step pins $pin $net
    } else {
        error "eco_metal: cannot read the cut line '$line'"
    }
    if {$lane ni $lanes} {
        lappend lanes $lane
    }
}
close $channel

# Spares by name: kind, cluster and place
set spares [dict create]
set channel [open $spare_file]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match cluster* $line]} {
        continue
    }
    lassign [split $line "\t"] cluster name master x y
    if {![regexp {^spare_c[0-9]+_(.*)$} $name -> kind] || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "eco_metal: cannot read the spare line '$line'"
    }
    dict set spares $name [list [regsub {^diode[0-9]+$} $kind diode] $cluster $x $y]
}
close $channel

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_place {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Each gate takes the nearest free spare of its kind to the pins that
# it joins: the drivers of the nets it reads (or the spare of an earlier
# step) and, for the last step, the sinks it takes over
set chosen    [dict create]
set distances [dict create]
set taken     {}
foreach lane $lanes {
    set steps [lsort -integer [dict keys [dict get $gates $lane]]]
    foreach step $steps {
        set gate   [dict get $gates $lane $step]
        set points {}
        dict for {pin net_name} [dict get $gate pins] {
            if {$pin in {Y X}} {
                continue
            }
            if {[regexp "^trial_lane${lane}_step(\[0-9\]+)\$" $net_name -> earlier]} {
                lappend points [lrange [dict get $spares [dict get $chosen $lane $earlier]] 2 3]
                continue
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco_metal: lane $lane step $step reads $net_name, which the layout does not hold"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [pin_place $iterm]
                }
            }
        }
        if {$step == [lindex $steps end]} {
            foreach cut [dict get $cuts $lane] {
                lappend points [pin_place [$block findITerm [lindex $cut 1]]]
            }
        }
        lassign [mean_place $points] centre_x centre_y
        set best ""
        dict for {name spare} $spares {
            lassign $spare kind cluster x y
            if {$kind ne [dict get $gate kind] || $name in $taken} {
                continue
            }
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco_metal: no free spare of kind [dict get $gate kind] for lane $lane step $step"
        }
        lappend taken $best
        dict set chosen $lane $step $best
        dict set distances $best $best_distance
        puts [format "lane %s step %s: %s, %.0f um from the mean of its pins at (%.1f, %.1f)" \
            $lane $step $best $best_distance $centre_x $centre_y]
    }
}

# Timing before, on the revision's own extraction
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/eco_$corner.spef
}

proc lane_paths {label} {
    set rows {}
    foreach lane $::lanes {
        foreach cut [dict get $::cuts $lane] {
            set pin  [lindex $cut 1]
            set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -sort_by_slack] 0]
            lappend rows [list $label $lane $pin [get_full_name [get_property $path endpoint]] \
                [format "%.3f" [get_property $path slack]]]
        }
        dict for {step gate} [dict get $::gates $lane] {
            dict for {pin net_name} [dict get $gate pins] {
                set net [$::block findNet $net_name]
                if {$pin eq "Y" || $pin eq "X" || $net eq "NULL" || [string match trial_* $net_name]} {
                    continue
                }
                set path [lindex [find_timing_paths -through [get_nets $net_name] -path_delay max -corner slow -sort_by_slack] 0]
                lappend rows [list $label $lane $net_name [get_full_name [get_property $path endpoint]] \
                    [format "%.3f" [get_property $path slack]]]
            }
        }
    }
    return $rows
}

set before_rows [lane_paths before]
set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $places
}
set start_places [cell_places]

# Edits, with the nets whose pins change rerouted by the incremental
# global route. A net that loses a pin keeps no wire to it.
global_route -start_incremental
set cleared [dict create]
set used    {}
foreach lane $lanes {
    set last ""
    dict for {step gate} [dict get $gates $lane] {
        set name [dict get $chosen $lane $step]
        set inst [$block findInst $name]
        lappend used [list $lane $step [lindex [dict get $spares $name] 1] $name [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set cleared [[$iterm getNet] getName] 1
                $iterm disconnect
            }
        }
        dict for {pin net_name} [dict get $gate pins] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            [$inst findITerm $pin] connect $net
            if {$pin in {Y X}} {
                set last $net
            }
        }
    }
    foreach cut [dict get $cuts $lane] {
        lassign $cut net_name pin_name
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            error "eco_metal: $pin_name is not on $net_name"
        }
        $iterm disconnect
        $iterm connect $last
        dict set cleared $net_name 1
    }
}
foreach net_name [dict keys $cleared] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The new wiring keeps to met1 to met3, so that a stepping remakes the
# masks up to met3 and no higher
set change_layers met1-met3
set changed_nets {}
foreach lane $lanes {
    dict for {step gate} [dict get $gates $lane] {
        lappend changed_nets {*}[dict values [dict get $gate pins]]
    }
}
lappend changed_nets {*}[dict keys $cleared]
set_net_routing -layers $change_layers [get_nets [lsort -unique $changed_nets]]
global_route -end_incremental -allow_congestion

# Antennas are cured by bridges on upper layers alone, and a spare
# diode of the lane's cluster where one is left
set drc_report $reports/route_drc.rpt
proc route_change {} {
    detailed_route \
        -output_drc           $::drc_report \
        -droute_end_iter      $::route_iterations \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -bridge_antennas
}
route_change

set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set diodes_used   {}
for {set pass 1} {$antenna_count > 0 && $pass <= 2} {incr pass} {
    set channel [open $reports/antenna.rpt]
    set text [read $channel]
    close $channel
    foreach net_name [lsort -unique [regexp -all -inline -line {^\s*Net:\s+\S+} $text]] {
        set net_name [lindex $net_name end]
        set lane ""
        foreach candidate $lanes {
            if {[string match trial_lane${candidate}_* $net_name]} {
                set lane $candidate
            }
        }
        if {$lane eq ""} {
            error "eco_metal: antenna violation on $net_name, which the change does not route"
        }
        regexp {_step([0-9]+)$} $net_name -> step
        lassign [dict get $spares [dict get $chosen $lane $step]] - cluster
        set diode ""
        foreach index {0 1} {
            set name spare_${cluster}_diode$index
            if {[dict exists $spares $name] && $name ni $diodes_used} {
                set diode $name
                break
            }
        }
        if {$diode eq ""} {
            error "eco_metal: cluster $cluster has no spare diode left for $net_name"
        }
        lappend diodes_used $diode
        set iterm [[$block findInst $diode] findITerm DIODE]
        dict set cleared [[$iterm getNet] getName] 1
        set tie_wire [[$iterm getNet] getWire]
        if {$tie_wire ne "NULL"} {
            odb::dbWire_destroy $tie_wire
        }
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
        lappend used [list $lane diode $cluster $diode sky130_fd_sc_hd__diode_2]
    }
    route_change
    set antenna_count [check_antennas -report_file $reports/antenna.rpt]
}
set drc_total [regexp -all -line {^violation type:} [read [open $drc_report]]]

# ==================================================================
# Checks and outputs
# ==================================================================

if {[cell_places] ne $start_places} {
    error "eco_metal: a cell was added, removed, resized or moved"
}
if {$drc_total > 0 || $antenna_count > 0} {
    error "eco_metal: $drc_total DRC and $antenna_count antenna violations remain"
}

write_db  $trial_dir/trial.odb
write_def $trial_dir/neuro_tile_eco79_trial.def
write_verilog -remove_cells [list $tap_master] $trial_dir/trial.v

extract_signoff trial $trial_dir
set after_rows  [lane_paths after]
set after_setup [worst_slack -max]
set after_hold  [worst_slack -min]

set table [open $reports/trial_paths.tsv w]
puts $table "# Generated by flow/eco_metal.tcl from $stage_input and $cut_file, do not edit"
puts $table "# worst setup path at the slow corner at $period ns through each cut pin and each net that the change reads"
puts $table [join {lane through endpoint slack_before slack_after} "\t"]
foreach before $before_rows after $after_rows {
    lassign $before - lane through endpoint slack_before
    lassign $after - - - endpoint_after slack_after
    puts $table [join [list $lane $through $endpoint_after $slack_before $slack_after] "\t"]
}
close $table

set table [open $reports/trial_spares.tsv w]
puts $table "# Generated by flow/eco_metal.tcl from $spare_file, do not edit"
puts $table "# distance: from the spare to the mean of the pins that it joins, in um"
puts $table [join {lane step cluster instance cell distance_um} "\t"]
foreach row $used {
    lassign $row lane step cluster name master
    set distance -
    if {[dict exists $distances $name]} {
        set distance [format "%.0f" [dict get $distances $name]]
    }
    puts $table [join [list $lane $step $cluster $name $master $distance] "\t"]
}
close $table

puts [format "eco_metal: %d spares used, worst setup %.3f ns before and %.3f after, hold %.3f and %.3f, %d DRC, %d antenna" \
    [llength $used] $before_setup $after_setup $before_hold $after_hold $drc_total $antenna_count]
