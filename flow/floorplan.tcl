# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, rows, taps and pins
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input ""
source flow/setup.tcl

set report [open $pnr_dir/reports/1_floorplan.rpt w]

# ==================================================================
# Outline
# ==================================================================

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set die       [$block getDieArea]
set core      [$block getCoreArea]
set core_lx   [microns [$core xMin]]
set core_ly   [microns [$core yMin]]
set core_ux   [microns [$core xMax]]
set core_uy   [microns [$core yMax]]
set core_size [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

puts $report [format "%-28s %12.2f x %.2f um" "die" [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
puts $report [format "%-28s %12.2f x %.2f um" "core" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $report [format "%-28s %s" "settings" $layout_file]
puts $report [format "%-28s %s" "pin order" $pin_order_file]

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

# Pin order: pin, edge, layer, order along the edge, position in um
set channel [open $pin_order_file]
set pin_lines [split [read $channel] "\n"]
close $channel

set pin_order [dict create west {} east {} north {}]
set listed    {}
foreach line $pin_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 5} {
        error "$pin_order_file: \"$line\" is not pin, edge, layer, order and position"
    }
    lassign $line name edge layer order position
    if {$edge ni [dict keys $pin_order]} {
        error "$pin_order_file: $name on the $edge edge"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "$pin_order_file: no port $name"
    }
    if {$name in $listed} {
        error "$pin_order_file: $name is listed twice"
    }
    lappend listed $name
    if {[dbu [on_track $layer $position]] != [dbu $position]} {
        error "$pin_order_file: $name at $position um is off the $layer tracks"
    }
    dict lappend pin_order $edge [list $name $layer $order $position]
}

# Orders count along each edge in the direction of the positions
dict for {edge pins} $pin_order {
    set count 0
    set last  ""
    foreach pin [lsort -real -index 3 $pins] {
        lassign $pin name layer order position
        incr count
        if {$position == $last} {
            error "$pin_order_file: $name shares its position on the $edge edge"
        }
        if {$order != $count} {
            error "$pin_order_file: $name is number $order on the $edge edge, where its position makes it $count"
        }
        set last $position
        switch $edge {
            west  {set location [list [microns [$die xMin]] $position]; set size [list $pin_depth 0.3]}
            east  {set location [list [microns [$die xMax]] $position]; set size [list $pin_depth 0.3]}
            north {set location [list $position [microns [$die yMax]]]; set size [list 0.3 $pin_depth]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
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
set utilization [expr {$used_area / $core_size}]

puts $report ""
puts $report [format "%-28s %12.1f um2" "cells, taps and macros" $used_area]
puts $report [format "%-28s %12.1f um2" "core" $core_size]
puts $report [format "%-28s %12.2f %%" "starting utilization" [expr {100 * $utilization}]]
close $report

if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error [format "starting utilization %.2f%% misses the target of %.1f%% by more than %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

write_stage 1_floorplan
