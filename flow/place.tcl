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
# Global placement
# ==================================================================

global_placement -timing_driven -skip_io -density $place_density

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
