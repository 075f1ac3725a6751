# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a layout
# ------------------------------------------------------------------

# Runs from the repository root in OpenROAD. tools/pnr.mk names the
# DEF (CHECK_DEF), the stage it comes from (CHECK_STAGE, floorplan or
# placed) and, to show a failure, a port to move (CHECK_MOVE_PIN).

source flow/config.tcl

set def_file $::env(CHECK_DEF)
set stage    $::env(CHECK_STAGE)

# ==================================================================
# Targets
# ==================================================================

# Starting utilization of each configuration by the specification,
# independent of the flow's settings. The compact tile's compared
# arrangements share its figure.
set specified_utilization {neuro_tile 0.45 neuro_tile_compact 0.55 compared/* 0.55}
set target_utilization ""
foreach {pattern figure} $specified_utilization {
    if {[string match $pattern $::layout_name]} {
        set target_utilization $figure
        break
    }
}
if {$target_utilization eq ""} {
    puts "FAIL  no specified utilization for the layout $::layout_name"
    exit 1
}
set most_tolerance     0.01
set target_aspect      1.4
set least_channel      60.0
set target_layers      {met1 met2 met3 met4 met5}
set target_chains      {clk 7 ring_clk 1}
set target_cells       35000
set macro_names        {axon_map_ram synapse_ram0 synapse_ram1 accum_ram0 accum_ram1
                        accum_ram2 accum_ram3 state_ram0 state_ram1}
set read_pairs         {{accum_ram0 accum_ram1} {accum_ram2 accum_ram3}}

# ==================================================================
# Results
# ==================================================================

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "pass  %-34s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-34s %s" $name $detail]
    }
}

# ==================================================================
# Layout
# ==================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach sram $sram_masters {
    read_lef $sram_views/$sram.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

if {[info exists ::env(CHECK_MOVE_PIN)]} {
    set moved [$block findBTerm $::env(CHECK_MOVE_PIN)]
    set x     [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach bpin [$moved getBPins] {
        set box   [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {$x - 150}] [$die yMin] [expr {$x + 150}] [expr {[$die yMin] + 1000}]
    }
    puts "moved $::env(CHECK_MOVE_PIN) to the south edge"
}

# ==================================================================
# Settings of the flow
# ==================================================================

puts "info  layout settings                    $::layout_file, pins $::pin_order_file"
result "setting utilization" \
    [expr {abs($::target_utilization - $target_utilization) < 1e-9
           && $::utilization_tolerance <= $most_tolerance}] \
    "$::target_utilization within $::utilization_tolerance"
result "setting channel" [expr {$::channel_min >= $least_channel}] "$::channel_min um"

proc layer_range {range} {
    lassign [split $range -] low high
    set low_index  [lsearch $::target_layers $low]
    set high_index [lsearch $::target_layers $high]
    if {$low_index < 0 || $high_index < 0} {
        return {}
    }
    return [lrange $::target_layers $low_index $high_index]
}
result "setting signal layers" [expr {[layer_range $::signal_layers] eq $target_layers}] $::signal_layers
result "setting clock layers" [expr {[llength [layer_range $::clock_layers]] > 0}] $::clock_layers
result "setting chains" [expr {$::scan_chains eq $target_chains}] $::scan_chains

# ==================================================================
# Outline
# ==================================================================

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
result "outline aspect" [expr {abs($die_width / $die_height - $target_aspect) < 0.01}] \
    [format "%.1f x %.1f um, %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Die and core of the layout against the fixed figures of the flow
set outline [lmap box [list $die $core] {
    lmap edge {xMin yMin xMax yMax} {format %.2f [um [$box $edge]]}
}]
set fixed [lmap box [list $::die_area $::core_area] {
    lmap value $box {format %.2f $value}
}]
result "outline as set" [expr {$outline eq $fixed}] "die [lindex $outline 0], core [lindex $outline 1]"

set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / $core_area}]
    result "starting utilization" [expr {abs($utilization - $target_utilization) <= $::utilization_tolerance}] \
        [format "%.2f %%" [expr {100 * $utilization}]]
}

# Cells as placed, macros included, taps, fill and decap left out.
# The count is printed against the plan and judged in the run records,
# because the plan's figure is an estimate.
if {$stage eq "placed"} {
    set placed_cells 0
    foreach inst [$block getInsts] {
        if {![regexp {tapvpwrvgnd|fill|decap} [[$inst getMaster] getName]]} {
            incr placed_cells
        }
    }
    puts [format "info  %-34s %s" "cells as placed" "$placed_cells, planned about $target_cells"]
}

# ==================================================================
# Macros
# ==================================================================

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name $macro_names {
        if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            dict lappend macros $name $inst
        }
    }
}
foreach name $macro_names {
    set found [expr {[dict exists $macros $name] ? [llength [dict get $macros $name]] : 0}]
    result "macro $name" [expr {$found == 1}] "$found instance(s)"
}
if {$failed > 0} {
    puts "$passed passed, $failed failed"
    exit 1
}

set intended [dict create]
dict for {column settings} $::macro_columns {
    foreach {name orient} [dict get $settings macros] {
        dict set intended $name $orient
    }
}

foreach name $macro_names {
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    set top  [um [$box yMax]]
    set offset [expr {fmod($top - $::sram_top_offset + $::sram_row_pitch / 2, $::sram_row_pitch) - $::sram_row_pitch / 2}]
    result "orientation $name" [expr {[$inst getOrient] eq [dict get $intended $name]}] [$inst getOrient]
    result "placement $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}
        && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
        && abs($offset) < 0.05}] \
        [format "%s, top %.2f um" [$inst getPlacementStatus] $top]
}

set names [dict keys $macros]
set overlaps 0
foreach first $names {
    foreach second $names {
        if {$first < $second} {
            set a [[dict get $macros $first] getBBox]
            set b [[dict get $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                incr overlaps
            }
        }
    }
}
result "macro overlaps" [expr {$overlaps == 0}] $overlaps

# Faces with signal pins, and the face that carries port 1 read data
proc faces_of {inst {pattern *}} {
    set box   [$inst getBBox]
    set reach $::dbu
    set faces {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMax] >= [$box yMax] - $reach} {lappend faces north}
        if {[$pin yMin] <= [$box yMin] + $reach} {lappend faces south}
        if {[$pin xMax] >= [$box xMax] - $reach} {lappend faces east}
        if {[$pin xMin] <= [$box xMin] + $reach} {lappend faces west}
    }
    return [lsort -unique $faces]
}

foreach pair $read_pairs {
    lassign $pair upper lower
    set upper_box [[dict get $macros $upper] getBBox]
    set lower_box [[dict get $macros $lower] getBBox]
    set facing [expr {[faces_of [dict get $macros $upper] dout1*] eq "south"
        && [faces_of [dict get $macros $lower] dout1*] eq "north"
        && [$upper_box yMin] > [$lower_box yMax]}]
    result "read faces $upper $lower" $facing "dout1 across one channel"
}

# Placeable channel from each face with pins to the next macro or the
# core edge, less the halos
foreach name $macro_names {
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    foreach face [faces_of $inst] {
        set edge [dict get {north yMax south yMin east xMax west xMin} $face]
        set near [dict get {north yMin south yMax east xMin west xMax} $face]
        set far  [$core $edge]
        set next core
        foreach other [dict values $macros] {
            set o [$other getBBox]
            if {$other eq $inst} {
                continue
            }
            if {$face in {north south}} {
                set across [expr {[$o xMax] > [$box xMin] && [$o xMin] < [$box xMax]}]
            } else {
                set across [expr {[$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]}]
            }
            set beyond [expr {$face in {north east} ? [$o $near] >= [$box $edge] : [$o $near] <= [$box $edge]}]
            set closer [expr {abs([$o $near] - [$box $edge]) < abs($far - [$box $edge])}]
            if {$across && $beyond && $closer} {
                set far  [$o $near]
                set next macro
            }
        }
        set halos     [expr {$next eq "macro" ? 2 : 1}]
        set placeable [expr {[um [expr {abs($far - [$box $edge])}]] - $halos * $::macro_halo}]
        result "channel $name $face" [expr {$placeable >= $least_channel}] [format "%.1f um" $placeable]
    }
}

# ==================================================================
# Keep-outs
# ==================================================================

# No row and no standard cell within a macro's halo
set halo [expr {round($::macro_halo * $dbu)}]
set in_halo 0
foreach macro [dict values $macros] {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $ux && [$r xMax] > $lx && [$r yMin] < $uy && [$r yMax] > $ly} {
            incr in_halo
        }
    }
}
result "rows clear of macro halos" [expr {$in_halo == 0}] "$in_halo rows"

set in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set c [$inst getBBox]
    foreach macro [dict values $macros] {
        set box [$macro getBBox]
        if {[$c xMin] < [$box xMax] + $halo && [$c xMax] > [$box xMin] - $halo
                && [$c yMin] < [$box yMax] + $halo && [$c yMax] > [$box yMin] - $halo} {
            incr in_halo
        }
    }
}
result "cells clear of macro halos" [expr {$in_halo == 0}] "$in_halo cells"

# ==================================================================
# Pins
# ==================================================================

# Side, layer and place of every signal port
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name (none)"
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set side  [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                   : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set middle [expr {abs($y - $middle_y) < 0.1 * ([$die yMax] - [$die yMin])}]
    switch -glob $name {
        west_*     {set ok [expr {$side eq "west" && $layer eq "met3" && $middle}]}
        east_*     {set ok [expr {$side eq "east" && $layer eq "met3" && $middle}]}
        ring_in_*  {set ok [expr {$side eq "north" && $layer in {met2 met4} && $x < $middle_x}]}
        ring_out_* {set ok [expr {$side eq "north" && $layer in {met2 met4} && $x > $middle_x}]}
        default    {set ok [expr {$side eq "north" && $layer in {met2 met4}}]}
    }
    if {!$ok} {
        lappend misplaced "$name ($side, $layer)"
    }
}
result "pin sides" [expr {[llength $misplaced] == 0}] [join [lrange $misplaced 0 4] ", "]

# Every signal port at the edge, layer and position of the pin order
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$::die xMin]} {
        return [list west [[$box getTechLayer] getName] $y]
    } elseif {[$box xMax] >= [$::die xMax]} {
        return [list east [[$box getTechLayer] getName] $y]
    } elseif {[$box yMax] >= [$::die yMax]} {
        return [list north [[$box getTechLayer] getName] $x]
    } elseif {[$box yMin] <= [$::die yMin]} {
        return [list south [[$box getTechLayer] getName] $x]
    }
    return [list inside [[$box getTechLayer] getName] $x]
}

set channel [open $::pin_order_file]
set ordered {}
set astray  {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name edge layer order position
    set bterm [$block findBTerm $name]
    lappend ordered $name
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend astray "$name (none)"
    } elseif {[pin_place $bterm] ne [list $edge $layer [expr {round($position * $dbu)}]]} {
        lappend astray "$name ([lrange [pin_place $bterm] 0 1] [um [lindex [pin_place $bterm] 2]])"
    }
}
close $channel
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
        lappend astray "[$bterm getName] (not in the pin order)"
    }
}
result "pins as in the pin order" [expr {[llength $astray] == 0}] \
    [string trim "[llength $ordered] listed [join [lrange $astray 0 4] ", "]"]

# Each west mesh pin faces the east pin of the same name on one track
set unmatched {}
set pairs 0
foreach bterm [$block getBTerms] {
    if {![regexp {^west_(.*)$} [$bterm getName] -> suffix]} {
        continue
    }
    set partner [$block findBTerm east_$suffix]
    incr pairs
    if {$partner eq "NULL" || [lrange [pin_place $bterm] 1 2] ne [lrange [pin_place $partner] 1 2]} {
        lappend unmatched west_$suffix
    }
}
result "mesh pins mirrored" [expr {$pairs > 0 && [llength $unmatched] == 0}] \
    [string trim "$pairs pairs [join [lrange $unmatched 0 4] ", "]"]

# ==================================================================
# Layers
# ==================================================================

# Wires and pins on met1 to met5 only
set stray {}
set channel [open $def_file]
set text    [read $channel]
close $channel
foreach section {PINS SPECIALNETS NETS} {
    set start [string first "\n$section " $text]
    set end   [string first "\nEND $section" $text]
    if {$start < 0 || $end < 0} {
        continue
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|LAYER)\s+(\S+)} [string range $text $start $end]] {
        if {$layer ni $target_layers} {
            lappend stray $layer
        }
    }
}
result "routing layers" [expr {[llength $stray] == 0}] [join [lsort -unique $stray] " "]

# ==================================================================
# Scan chains
# ==================================================================

proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]
}

# Port behind a clock pin, through the tree, buffers and clock gates
proc clock_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set from [$driver findITerm CLK]
        if {$from eq "NULL"} {
            set from [$driver findITerm A]
        }
        if {$from eq "NULL"} {
            return ""
        }
        set net [$from getNet]
    }
    return ""
}

# Scan inputs and scan outputs reached from a net through buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Flop that drives a net, through buffers
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

if {$stage eq "placed"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }

    set chain    0
    set in_chain 0
    set lengths  [dict create]
    foreach {clock count} $target_chains {
        for {set k 0} {$k < $count} {incr k} {
            set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set flops  {}
            set ending ""
            while {$ending eq ""} {
                set loads [scan_loads $net]
                set load  [lindex $loads 0]
                if {[llength $loads] != 1} {
                    set ending "broken after [llength $flops] flops ([llength $loads] scan loads)"
                } elseif {[string match scan_out* $load]} {
                    set ending $load
                } else {
                    lappend flops $load
                    set q [$load findITerm Q]
                    if {$q eq "NULL"} {
                        set q [$load findITerm Q_N]
                    }
                    set net [$q getNet]
                }
            }
            set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
            set resets [llength [lsearch -all -regexp [lmap inst $flops {$inst getName}] {u_core_reset|u_ring_reset}]]
            set first_stage 0
            if {[llength $flops] > 0} {
                set source [driving_flop [[[lindex $flops end] findITerm D] getNet]]
                set first_stage [expr {$source ne "NULL" && [$source findITerm CLK] ne "NULL" && [clock_of $source] ne $clock}]
            }
            result "chain $chain" [expr {$ending eq "scan_out\[$chain\]" && $clocks eq $clock && $resets == 0 && !$first_stage}] \
                "[llength $flops] flops on $clocks to $ending"
            dict lappend lengths $clock [llength $flops]
            incr in_chain [llength $flops]
            incr chain
        }
    }
    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        result "chains on $clock balanced" [expr {$spread <= 1}] "lengths [lsort -unique $counts]"
    }
    result "every scan flop in a chain" [expr {$in_chain == $scan_flops}] "$in_chain of $scan_flops"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
