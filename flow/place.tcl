# ------------------------------------------------------------------
# place.tcl  First global placement, timing driven
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/2_pdn.odb
source flow/setup.tcl

# ==================================================================
# Channel mouths
# ==================================================================

# Soft blockages where a channel between two macros of a column opens
# onto the channel beside the column. The placer otherwise fills the
# mouths and global routing overflows there.
if {$mouth_blockage > 0} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach upper $macros {
        set lower ""
        foreach other $macros {
            if {[$other yMax] <= [$upper yMin] && [$other xMax] > [$upper xMin] && [$other xMin] < [$upper xMax]
                    && ($lower eq "" || [$other yMax] > [$lower yMax])} {
                set lower $other
            }
        }
        if {$lower eq ""} {
            continue
        }
        set left  [expr {max([$lower xMin], [$upper xMin])}]
        set right [expr {min([$lower xMax], [$upper xMax])}]
        set depth [dbu $mouth_blockage]
        foreach {from to} [list $left [expr {$left + $depth}] [expr {$right - $depth}] $right] {
            set blockage [odb::dbBlockage_create $block $from [$lower yMax] $to [$upper yMin]]
            $blockage setSoft
        }
    }
}

# ==================================================================
# Read data capture
# ==================================================================

# The registers that take an SRAM's dout0 stand in a fence along the
# face that carries it, as the floorplan asks (capture within about
# 100 um of the pins). Left to the placer, the accumulator banks'
# configuration capture registers sat west of the centre column, and
# both their inputs and their outputs crossed the west mouth of the
# write channel, which then overflowed (Record 8).
set fence_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box       [$inst getBBox]
    set registers {}
    set pin_left  ""
    set pin_right ""
    set face      south
    foreach iterm [$inst getITerms] {
        if {![string match dout0* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMax] >= [$box yMax] - [dbu 1.0]} {
            set face north
        }
        set pin_left  [expr {$pin_left eq "" ? [$pin xMin] : min($pin_left, [$pin xMin])}]
        set pin_right [expr {$pin_right eq "" ? [$pin xMax] : max($pin_right, [$pin xMax])}]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[$sink isInputSignal] && [$sink_inst findITerm CLK] ne "NULL"} {
                lappend registers $sink_inst
            }
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    set halo  [dbu $macro_halo]
    set depth [dbu $capture_fence_depth]
    if {$face eq "north"} {
        set bottom [expr {[$box yMax] + $halo}]
    } else {
        set bottom [expr {[$box yMin] - $halo - $depth}]
    }
    set name   capture_[string map {. _} [$inst getName]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $pin_left $bottom $pin_right [expr {$bottom + $depth}]
    set group  [odb::dbGroup_create $region $name]
    foreach register [lsort -unique $registers] {
        $group addInst $register
    }
    incr fence_count
    puts [format "capture fence %-40s %2d registers, %s face" [$inst getName] [llength [lsort -unique $registers]] $face]
}

# ==================================================================
# Global placement
# ==================================================================

# Density caps where the channels of two macro columns cross, taken
# away after placement, as the taps under them fail the check
set crossing_caps {}
foreach crossing [channel_crossings] {
    set region [lmap value $crossing {microns $value}]
    lappend crossing_caps [create_blockage -region $region -max_density $cross_density]
    puts "channel crossing cap $cross_density%: [format {%.1f %.1f %.1f %.1f} {*}$region]"
}

global_placement -timing_driven -skip_io -density $place_density
foreach cap $crossing_caps {
    odb::dbBlockage_destroy $cap
}

# ==================================================================
# SRAM port clock gates
# ==================================================================

place_sram_clock_gates

# ==================================================================
# Tie cells
# ==================================================================

# Synthesis shares one tie cell among loads all over the tile, and the
# long net breaks the slew limit. Each load gets its own tie cell
# beside it, legalized with the rest after scan stitching.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/HI
repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/LO
global_connect
report_design_area

write_stage 3_place
