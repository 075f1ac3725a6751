# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, rows, taps and pins
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input ""
source flow/setup.tcl

set report [open $pnr_dir/reports/1_floorplan.rpt w]

# ==================================================================
# Core size
# ==================================================================

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap_width  [microns [[[ord::get_db] findMaster $tap_master] getWidth]]

# Cell area as it stands after the scan swap, and the macro area with
# the halo that the rows lose
set cell_area    0.0
set macro_area   0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area   [expr {$macro_area + $width * $height}]
        set blocked_area [expr {$blocked_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set width [microns [$twin getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# Taps stand in a checkerboard, one for every two tap distances of a
# row, so they take a fixed share of the row area.
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $blocked_area) / ($target_utilization - $tap_share)}]

# Die of the given aspect ratio around a core of that area, with
# margins on whole sites and rows: (r h - 2 mx)(h - 2 my) = core area,
# solved for the die height h
set r  $aspect_ratio
set mx [expr {ceil($core_margin / $site_width) * $site_width}]
set my [expr {ceil($core_margin / $row_height) * $row_height}]
set b  [expr {2.0 * ($mx + $r * $my)}]
set die_estimate [expr {($b + sqrt($b * $b - 4.0 * $r * (4.0 * $mx * $my - $core_area))) / (2.0 * $r)}]
set core_height  [expr {round(($die_estimate - 2.0 * $my) / $row_height) * $row_height}]
set core_width   [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width    [expr {$core_width + 2.0 * $mx}]
set die_height   [expr {$core_height + 2.0 * $my}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]] \
    -site      $site_name

source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core      [$block getCoreArea]
set core_lx   [microns [$core xMin]]
set core_ly   [microns [$core yMin]]
set core_ux   [microns [$core xMax]]
set core_uy   [microns [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

puts $report [format "%-28s %12.1f um2" "cells after scan swap" $cell_area]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12.4f" "tap share of rows" $tap_share]
puts $report [format "%-28s %12.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.1f x %.1f um" "core" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# ==================================================================
# Macro columns
# ==================================================================

proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Spare length shared by weight after each gap gets its minimum
proc share_gaps {length minimums weights} {
    set spare [expr {$length - [tcl::mathop::+ {*}$minimums]}]
    if {$spare < 0} {
        error "floorplan: [format %.1f [expr {-$spare}]] um short of the minimum channels"
    }
    set total [tcl::mathop::+ {*}$weights]
    set gaps  {}
    foreach minimum $minimums weight $weights {
        lappend gaps [expr {$minimum + ($total > 0 ? $spare * $weight / $total : $spare / [llength $weights])}]
    }
    return $gaps
}

set column_names  [dict keys $macro_columns]
set column_widths {}
foreach column $column_names {
    set widest 0.0
    foreach {name orient} [dict get $macro_columns $column macros] {
        set widest [expr {max($widest, [microns [[[find_macro $name] getMaster] getWidth]])}]
    }
    lappend column_widths $widest
}

# Vertical channels between the columns and at the core edges
set outer_gap [expr {$channel_min + $macro_halo}]
set inner_gap [expr {$channel_min + 2 * $macro_halo}]
set minimums  [concat $outer_gap [lrepeat [expr {[llength $column_names] - 1}] $inner_gap] $outer_gap]
set spare     [expr {$core_ux - $core_lx - [tcl::mathop::+ {*}$column_widths]}]
set x_gaps    [share_gaps $spare $minimums $channel_weight]

set column_x [expr {$core_lx + [lindex $x_gaps 0]}]
foreach column $column_names column_width $column_widths x_gap [lrange $x_gaps 1 end] {
    set macros [dict get $macro_columns $column macros]
    set align  [dict get $macro_columns $column align]

    set heights {}
    foreach {name orient} $macros {
        lappend heights [microns [[[find_macro $name] getMaster] getHeight]]
    }
    set count    [llength $heights]
    set minimums [concat $outer_gap [lrepeat [expr {$count - 1}] $inner_gap] $outer_gap]
    set spare    [expr {$core_uy - $core_ly - [tcl::mathop::+ {*}$heights]}]

    # Channels along the column from north to south. Each top edge
    # moves down onto the SRAM pitch, and what that costs the last
    # channel is taken from the spare length until it fits.
    set reserve 0.0
    while {true} {
        set y_gaps [share_gaps [expr {$spare - $reserve}] $minimums [dict get $macro_columns $column weight]]
        set tops   {}
        set edge   $core_uy
        foreach height $heights gap [lrange $y_gaps 0 end-1] {
            set top  [expr {floor(($edge - $gap - $sram_top_offset) / $sram_row_pitch + 1e-9) * $sram_row_pitch + $sram_top_offset}]
            set edge [expr {$top - $height}]
            lappend tops $top
        }
        set shortfall [expr {$outer_gap - ($edge - $core_ly)}]
        if {$shortfall <= 1e-6} {
            break
        }
        set reserve [expr {$reserve + $shortfall}]
    }

    foreach {name orient} $macros top $tops height $heights {
        set inst  [find_macro $name]
        set width [microns [[$inst getMaster] getWidth]]
        switch $align {
            west   {set x $column_x}
            east   {set x [expr {$column_x + $column_width - $width}]}
            centre {set x [expr {$column_x + ($column_width - $width) / 2}]}
        }
        set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu [expr {$top - $height}]]
        $inst setPlacementStatus FIRM
    }
    set column_x [expr {$column_x + $column_width + $x_gap}]
}

# ==================================================================
# Channels beside the macros
# ==================================================================

# Faces of a placed macro that carry signal pins
proc pin_faces {inst} {
    set box   [$inst getBBox]
    set reach [dbu 1.0]
    set faces {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        foreach face {north south east west} hit [list \
                [expr {[$pin yMax] >= [$box yMax] - $reach}] \
                [expr {[$pin yMin] <= [$box yMin] + $reach}] \
                [expr {[$pin xMax] >= [$box xMax] - $reach}] \
                [expr {[$pin xMin] <= [$box xMin] + $reach}]] {
            if {$hit && $face ni $faces} {
                lappend faces $face
            }
        }
    }
    return $faces
}

# Distance from a face to the next macro or to the core edge, and
# the rectangle between them
proc face_gap {inst face macros} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    set core [$::block getCoreArea]
    switch $face {
        north {set edge [$core yMax]}
        south {set edge [$core yMin]}
        east  {set edge [$core xMax]}
        west  {set edge [$core xMin]}
    }
    set next core
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set o [$other getBBox]
        set across [expr {$face in {north south}
            ? [$o xMax] > $lx && [$o xMin] < $ux
            : [$o yMax] > $ly && [$o yMin] < $uy}]
        if {!$across} {
            continue
        }
        switch $face {
            north {if {[$o yMin] >= $uy && [$o yMin] < $edge} {set edge [$o yMin]; set next macro}}
            south {if {[$o yMax] <= $ly && [$o yMax] > $edge} {set edge [$o yMax]; set next macro}}
            east  {if {[$o xMin] >= $ux && [$o xMin] < $edge} {set edge [$o xMin]; set next macro}}
            west  {if {[$o xMax] <= $lx && [$o xMax] > $edge} {set edge [$o xMax]; set next macro}}
        }
    }
    switch $face {
        north {set area [list $lx $uy $ux $edge]; set gap [expr {$edge - $uy}]}
        south {set area [list $lx $edge $ux $ly]; set gap [expr {$ly - $edge}]}
        east  {set area [list $ux $ly $edge $uy]; set gap [expr {$edge - $ux}]}
        west  {set area [list $edge $ly $lx $uy]; set gap [expr {$lx - $edge}]}
    }
    return [list [microns $gap] $next $area]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# A face with pins needs a placeable channel. A face without pins is
# flush with its neighbour, or leaves rows wide enough for taps, or
# its gap is blocked.
puts $report ""
puts $report [format "%-40s %-6s %-6s %10s" macro face pins placeable]
foreach inst $macros {
    set faces [pin_faces $inst]
    foreach face {north south east west} {
        lassign [face_gap $inst $face $macros] gap next area
        set halos     [expr {$next eq "macro" ? 2 : 1}]
        set placeable [expr {$gap - $halos * $macro_halo}]
        set pins      [expr {$face in $faces ? "yes" : "no"}]
        puts $report [format "%-40s %-6s %-6s %10.1f" [$inst getName] $face $pins $placeable]
        if {$pins eq "yes" && $placeable < $channel_min} {
            error "[$inst getName]: $face face has pins and a channel of [format %.1f $placeable] um"
        }
        if {$pins eq "no" && $gap > 0 && $placeable < $flush_limit} {
            set region [lmap value $area {microns $value}]
            create_blockage -region $region
            puts $report "  blocked [format {%.1f %.1f %.1f %.1f} {*}$region]"
        }
    }
}

# ==================================================================
# Rows and taps
# ==================================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ==================================================================
# Pins
# ==================================================================

# Track coordinate nearest a position, on the layer's preferred grid
proc on_track {layer_name position} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set start [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $start}]
    return [microns [expr {$start + round(([dbu $position] - $start) / double($pitch)) * $pitch}]]
}

proc track_pitch {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [microns [$layer getPitch]]
}

# Ports named or matched by the patterns, in bus order
proc ports_of {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {$name eq $pattern || [string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# One group of pins, centred on a position along an edge
set pin_spans {}
proc place_pin_group {names edge layer centre} {
    set pitch [expr {$::pin_pitch_tracks * [track_pitch $layer]}]
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set last  [expr {$centre + ([llength $names] - 1) * $pitch / 2.0}]
    foreach {other_edge low high} $::pin_spans {
        if {$other_edge eq $edge && $first - $pitch < $high && $last + $pitch > $low} {
            error "pins [lindex $names 0] overlap another group on the $edge edge"
        }
    }
    lappend ::pin_spans $edge $first $last
    set die [$::block getDieArea]
    set position $first
    foreach name $names {
        set along    [on_track $layer $position]
        set position [expr {$position + $pitch}]
        switch $edge {
            west  {set location [list [microns [$die xMin]] $along]; set size [list $::pin_depth 0.3]}
            east  {set location [list [microns [$die xMax]] $along]; set size [list $::pin_depth 0.3]}
            north {set location [list $along [microns [$die yMax]]]; set size [list 0.3 $::pin_depth]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

set die_mid_y [expr {[microns [[$block getDieArea] yMax]] / 2.0}]
set die_width [microns [[$block getDieArea] xMax]]

place_pin_group [ports_of {west_*}] west $mesh_pin_layer $die_mid_y
place_pin_group [ports_of {east_*}] east $mesh_pin_layer $die_mid_y
foreach {patterns fraction} $north_pin_groups {
    place_pin_group [ports_of $patterns] north $north_pin_layer [expr {$fraction * $die_width}]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "port [$bterm getName] has no place on the edge"
    }
}

# ==================================================================
# Scan swap
# ==================================================================

source flow/scan_swap.tcl

# ==================================================================
# Starting utilization
# ==================================================================

# Cells, taps and macros over the core, as sign-off counts it
set used_area 0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used_area / $core_area}]

puts $report ""
puts $report [format "%-28s %12.1f um2" "cells, taps and macros" $used_area]
puts $report [format "%-28s %12.1f um2" "core" $core_area]
puts $report [format "%-28s %12.2f %%" "starting utilization" [expr {100 * $utilization}]]
close $report

if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error "starting utilization [format %.2f [expr {100 * $utilization}]]% misses the target"
}

write_stage 1_floorplan
