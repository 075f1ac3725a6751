# ------------------------------------------------------------------
# fix.tcl  Slew and antenna repair on the routed layout
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/6_route.odb
source flow/setup.tcl
source flow/reports.tcl

set reports $pnr_dir/reports

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set ::clock_tree_built 1
read_sdc $sdc_file

# ==================================================================
# Sign-off parasitics
# ==================================================================

# Sign-off extracts with the PDK's own rules (max RC at the slow
# corner, min at the fast one) and these cut resistances in ohms. The
# database keeps its own resistances, so they are put back after.
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cut_resistances  {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc extract_signoff {name} {
    set tech  [ord::get_db_tech]
    set saved {}
    foreach {layer ohms} $::cut_resistances {
        lappend saved $layer [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach {corner model} {slow max fast min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::extraction_rules.$model.calibre
        write_spef $::pnr_dir/${name}_$corner.spef
    }
    foreach {layer ohms} $saved {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::pnr_dir/${name}_$corner.spef
    }
}

extract_signoff 6_route

# ==================================================================
# Slew
# ==================================================================

# Repair aims below the SDC's limit of 0.5 ns, because on the same
# parasitics sign-off's timer read 0.518 ns where this one read 0.50.
# The rounds aim 10 ps lower than the stage's own bar, because the
# extraction of the finished layout read a pin at 0.4501 ns that the
# last round had passed (Record 8).
set slew_limit 0.45
set slew_aim   0.44

proc slew_violators {{limit ""}} {
    if {$limit eq ""} {
        set limit $::slew_limit
    }
    set_max_transition $limit [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc touch_nets {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
        }
    }
}

# Next drive strength of the same cell (nand2_1 -> nand2_2), or ""
proc stronger_master {master} {
    if {![regexp {^(.+_)([0-9]+)$} [$master getName] -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {[string first $stem $name] != 0 || ![string is integer -strict [string range $name [string length $stem] end]]} {
                continue
            }
            set size [string range $name [string length $stem] end]
            set excluded [expr {$size <= $drive}]
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded && ($best eq "" || $size < $best_drive)} {
                set best       $candidate
                set best_drive $size
            }
        }
    }
    return $best
}

set resized     {}
set inserted    {}
set diodes      {}
set diode_count 0
set touched     {}

# A driver that has no stronger size gets a buffer halfway along the
# wire, since the old parasitics stay on the net until it is routed
# and extracted again.
set slew_buffer sky130_fd_sc_hd__buf_8

proc repair_slew {pin_name} {
    set iterm  [$::block findITerm $pin_name]
    set driver [net_driver [$iterm getNet]]
    set output [$iterm isOutputSignal]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
        set inst   [$driver getInst]
        set master [stronger_master [$inst getMaster]]
        if {$master ne ""} {
            if {![dict exists $::resized [$inst getName]]} {
                dict set ::resized [$inst getName] [[$inst getMaster] getName]
            }
            replace_cell [$inst getName] [$master getName]
            touch_nets $inst
            return
        }
    }
    # A driver's own pin over the limit gets a buffer beside it that
    # takes the whole net
    lassign [center [$iterm getInst]] x y
    if {$output} {
        set buffer [insert_buffer -buffer_cell $::slew_buffer -net [get_nets [[$iterm getNet] getName]] \
                        -location [list [microns $x] [microns $y]] -buffer_name slew_fix -net_name slew_fix]
    } else {
        if {$driver ne ""} {
            lassign [center [$driver getInst]] driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        set buffer [insert_buffer -buffer_cell $::slew_buffer -load_pins [get_pins $pin_name] \
                        -location [list [microns $x] [microns $y]] -buffer_name slew_fix -net_name slew_fix]
    }
    if {$buffer eq ""} {
        error "no buffer could be put on $pin_name, whose net holds a kept cell"
    }
    if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
    }
    set inst [$::block findInst $name]
    dict set ::inserted $name $::slew_buffer
    touch_nets $inst
}

# ==================================================================
# Antennas
# ==================================================================

# The router's own check credits a driver's diffusion to a gate that
# only a higher layer joins to it, and sign-off's check does not.
# OpenROAD's check of the routed DEF (antenna.tcl) therefore lists
# the ratios near their limits, and each listed gate gets a diode.
set diode_master [[ord::get_db] findMaster $diode_cell]

proc add_diode {net_name pin_name count} {
    set net   [$::block findNet $net_name]
    set iterm [$::block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
        error "antenna list names $net_name at $pin_name, which the database lacks"
    }
    # A kept net, as of the reset trees, takes its diodes too. Beside the
    # gate in its own row, on the side of its pin, so that the
    # router joins the diode on the gate's own metal. One a row away was
    # joined over met2, and the check then gave the gate's met1 no credit
    # for it. A macro pin's diodes go to the pin, and legalization takes
    # them to the nearest row.
    set gate  [$iterm getInst]
    set box   [$gate getBBox]
    set width [$::diode_master getWidth]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [center $gate] pin_x pin_y
    }
    for {set index 0} {$index < $count} {incr index} {
        set diode [odb::dbInst_create $::block $::diode_master fix_diode_[incr ::diode_count]]
        set kept  [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $net setDoNotTouch $kept
        if {[[$gate getMaster] isBlock]} {
            $diode setLocation $pin_x $pin_y
        } elseif {2 * $pin_x < [$box xMin] + [$box xMax]} {
            $diode setOrient [$gate getOrient]
            $diode setLocation [expr {[$box xMin] - ($index + 1) * $width}] [$box yMin]
        } else {
            $diode setOrient [$gate getOrient]
            $diode setLocation [expr {[$box xMax] + $index * $width}] [$box yMin]
        }
        $diode setPlacementStatus PLACED
        dict lappend ::diodes $pin_name [$diode getName]
    }
    dict set ::touched $net_name 1
}

# A gate whose limit already counts diffusion, as on long met4 wires to
# the SRAM inputs, gains 174 on its side-area limit for each diode
# (400 per um2 of diffusion, 0.4347 um2 a diode), so it gets enough
# diodes to bring the ratio under the repair margin.
proc diodes_needed {ratio limit} {
    if {$limit <= $::antenna_plain_limit} {
        return 1
    }
    set target [expr {$ratio / (1.0 - $::antenna_margin / 100.0)}]
    return [expr {max(1, min($::antenna_diode_cap, int(ceil(($target - $limit) / $::antenna_diode_gain))))}]
}

set antenna_pins {}
set table [open $reports/6_route_antenna_near.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] net_name pin_name layer ratio limit
    dict set antenna_pins $pin_name [list $net_name [diodes_needed $ratio $limit]]
}
close $table

# ==================================================================
# Cells that break npc.2
# ==================================================================

# A flipped and2_0 has an npc edge 0.16 um inside its side, and an
# abutting buf_1 or o21ai_0 then breaks npc.2 (six places on one
# layout). and2_1 has the same footprint and pins, so each and2_0 is
# swapped in place in the first round.
set npc_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
set swap_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $npc_swaps [[$inst getMaster] getName]]} {
        lappend swap_cells $inst
    }
}

# ==================================================================
# Repair rounds
# ==================================================================

# Nets whose wires a change took off, routed again among the others
# inside an incremental global route
proc route_again {net_names} {
    foreach net_name $net_names {
        set wire [[$::block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route_checked $::reports/7_congestion.rpt $::reports/7_fix_congestion.txt \
        $::reports/6_congestion_accepted.rpt -end_incremental

    detailed_route \
        -output_drc           $::reports/7_route_drc.rpt \
        -droute_end_iter      $::route_iterations \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1]
}

# Each round edits, legalizes and routes, and is then judged on a
# fresh extraction.
remove_fillers
file delete $reports/7_route_drc.rpt $reports/7_fix_congestion.txt

# The fix routes a few nets among finished wires, so every track is
# offered to the global router. With the routing stage's adjustments
# it read a few edges over capacity that still had free tracks.
foreach layer [dict keys $layer_adjustments] {
    set_global_routing_layer_adjustment $layer 0.0
}

for {set round 1} {$round <= 3} {incr round} {
    set violators [slew_violators $slew_aim]
    puts "round $round: [llength $violators] pins over $slew_aim ns, [dict size $antenna_pins] gates near an antenna limit"
    if {[llength $violators] == 0 && [dict size $antenna_pins] == 0 && [llength $swap_cells] == 0} {
        break
    }
    set before [dict keys $touched]
    set touched {}
    global_route -start_incremental

    foreach inst $swap_cells {
        set old_master [[$inst getMaster] getName]
        dict set resized [$inst getName] $old_master
        replace_cell [$inst getName] [dict get $npc_swaps $old_master]
        touch_nets $inst
    }
    set swap_cells {}

    foreach pin_name $violators {
        repair_slew $pin_name
    }
    dict for {pin_name entry} $antenna_pins {
        add_diode {*}[linsert $entry 1 $pin_name]
    }
    set antenna_pins {}

    # Only new and resized cells may move
    set moving [dict create]
    foreach name [concat [dict keys $resized] [dict keys $inserted] {*}[dict values $diodes]] {
        dict set moving $name 1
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

    route_again [dict keys $touched]

    foreach net_name $before {
        dict set touched $net_name 1
    }
    extract_signoff 7_fix
}

# ==================================================================
# Ring reset mend
# ==================================================================

# The two nets whose pins change are routed again among the finished
# wires, after the repair rounds, so that those rounds stay as the
# frozen layout made them.
source flow/ring_reset.tcl
global_route -start_incremental
set mended_nets [mend_ring_reset]
foreach net_name $mended_nets {
    dict set touched $net_name 1
}
route_again $mended_nets

# ==================================================================
# Fill and supplies
# ==================================================================

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# ==================================================================
# Checks and outputs
# ==================================================================

set antenna_count [check_antennas -report_file $reports/7_antenna.rpt]

set drc_count 0
if {[file exists $reports/7_route_drc.rpt]} {
    set channel   [open $reports/7_route_drc.rpt]
    set drc_count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}

write_stage 7_fix
write_def $pnr_dir/$design_top.def

extract_signoff 7_fix
set slew_count [llength [slew_violators]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_limits.rpt
report_stage_timing 7_fix {}

# ==================================================================
# Change report
# ==================================================================

set summary [open $reports/7_fix.rpt w]
puts $summary [format "%-8s %-40s %-28s %s" change instance "old cell" "new cell"]
dict for {name old} $resized {
    puts $summary [format "%-8s %-40s %-28s %s" resized $name $old [[[$block findInst $name] getMaster] getName]]
}
dict for {name cell} $inserted {
    puts $summary [format "%-8s %-40s %-28s %s" buffer $name - $cell]
}
dict for {pin names} $diodes {
    foreach name $names {
        puts $summary [format "%-8s %-40s %-28s %s at %s" diode $name - $diode_cell $pin]
    }
}
puts $summary ""
puts $summary "rerouted nets: [join [lsort [dict keys $touched]] { }]"
close $summary

puts [format "fix: %d cells resized, %d buffers and %d diodes added, %d nets rerouted in %d rounds" \
    [dict size $resized] [dict size $inserted] $diode_count [dict size $touched] [expr {$round - 1}]]
puts "fix: $slew_count pins over $slew_limit ns, $antenna_count antenna and $drc_count DRC violations"

if {$slew_count > 0 || $antenna_count > 0 || $drc_count > 0} {
    error "the fix leaves $slew_count slew, $antenna_count antenna and $drc_count DRC violations"
}
