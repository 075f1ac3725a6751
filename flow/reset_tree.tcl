# ------------------------------------------------------------------
# reset_tree.tcl  Buffer trees of the core and ring resets
# ------------------------------------------------------------------

# The synchronizer flop that drives a reset, matched by a pattern
proc reset_source {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        error "$pattern matches [llength $cells] cells, not one synchronizer flop"
    }
    return [$::block findInst [get_full_name [lindex $cells 0]]]
}

# buffer, inverter or "" for a master
proc repeater_kind {master} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return [expr {[get_property $cell is_buffer] ? "buffer" : ""}]
}

# Buffers and inverters behind a net, by depth, and the load pins with
# the number of inversions before each. Every input pin of another cell
# is a load.
proc reset_fanout {net} {
    set levels {}
    set loads  {}
    set nets   [list $net 0]
    while {[llength $nets] > 0} {
        set repeaters {}
        set next      {}
        foreach {net parity} $nets {
            if {[llength [$net getBTerms]] > 0} {
                error "reset net [$net getName] reaches a port"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [repeater_kind [$inst getMaster]]
                if {$kind eq ""} {
                    lappend loads [list $iterm $parity]
                    continue
                }
                lappend repeaters $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
                    }
                }
            }
        }
        if {[llength $repeaters] > 0} {
            lappend levels $repeaters
        }
        set nets $next
    }
    return [list $levels $loads]
}

# Loads of a given parity, as pins
proc loads_of {loads parity} {
    lmap load $loads {
        lassign $load iterm load_parity
        if {$load_parity != $parity} continue
        set iterm
    }
}

# Clear and preset pins among the loads (want 1), or the others
proc clear_pins {loads want} {
    lmap iterm $loads {
        if {([[$iterm getMTerm] getName] in {RESET_B SET_B}) != $want} continue
        set iterm
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

# Groups of at most count items {pin x y}, each in a box whose half
# perimeter is at most span microns, by cuts at the median across the
# longer side
proc bisect {items count span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && $width + $height <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [bisect [lrange $sorted $half end] $count $span]]
}

# New buffer under the given name, and its output net with _net added.
# The tool adds a number of its own to the names it is given. A net and
# a cell of one name share an entry of the SPEF name map, and sign-off
# then found the net without parasitics.
proc tree_buffer {label cell place pins} {
    set buffer [insert_buffer -buffer_cell $cell -location $place -load_pins [get_pins $pins] \
                    -buffer_name $label -net_name $label]
    set inst [$::block findInst [get_full_name $buffer]]
    $inst rename $label
    [[$inst findITerm X] getNet] rename ${label}_net
    return $inst
}

# Items {pin x y} as seen from a driver at x y. The driver's share of
# reset_tree_wire for each load bounds the link to it, and a load
# farther away gets repeaters along the way, the one nearest the
# driver standing for it.
proc reach_items {label x y items} {
    set reach  [expr {$::reset_tree_wire / [llength $items]}]
    set result {}
    set index  0
    foreach item $items {
        lassign $item pin to_x to_y
        set steps [expr {int(ceil((abs($to_x - $x) + abs($to_y - $y)) / $reach))}]
        incr index
        for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
            set place [centroid [list [list {} [expr {$x + ($to_x - $x) * $step / $steps}] \
                                                [expr {$y + ($to_y - $y) * $step / $steps}]]]]
            set inst  [tree_buffer ${label}_R${index}_$step $::reset_tree_buffer $place $pin]
            lappend ::reset_tree_cells $inst
            set pin   [pin_name [$inst findITerm A]]
            set item  [list $pin {*}$place]
        }
        lappend result $item
    }
    return $result
}

# Centre of a cluster. One that falls on a macro or its halo moves to
# the nearest side of it, since legalization would otherwise push the
# buffer into any row nearby and lengthen its links.
proc centroid {items} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box    [$inst getBBox]
        set margin [expr {$::macro_halo + 2.0}]
        set sides  [list \
            [expr {$x - [microns [$box xMin]] + $margin}] [list [expr {[microns [$box xMin]] - $margin}] $y] \
            [expr {[microns [$box xMax]] - $x + $margin}] [list [expr {[microns [$box xMax]] + $margin}] $y] \
            [expr {$y - [microns [$box yMin]] + $margin}] [list $x [expr {[microns [$box yMin]] - $margin}]] \
            [expr {[microns [$box yMax]] - $y + $margin}] [list $x [expr {[microns [$box yMax]] + $margin}]]]
        if {[tcl::mathfunc::min {*}[lmap {distance place} $sides {set distance}]] <= 0} {
            continue
        }
        lassign [lindex [lsort -real -index 0 [lmap {distance place} $sides {list $distance $place}]] 0 1] x y
    }
    return [list $x $y]
}

# Tree from the synchronizer's output: earlier buffers out, leaf
# buffers over clusters of load pins, then clusters of the level
# below, and one root buffer beside the synchronizer
proc build_reset_tree {name pattern} {
    set source [reset_source $pattern]
    set net    [[$source findITerm Q] getNet]
    set root   [get_full_name [get_nets [$net getName]]]
    lassign [reset_fanout $net] levels loads

    # Synthesis and repair leave buffers and inverter pairs on the net.
    # Every load goes back on the synchronizer's output, or behind one
    # inverter beside it where the load takes the inverted reset.
    set old_repeaters [concat {*}$levels]
    set old_nets {}
    foreach inst $old_repeaters {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
            }
        }
    }
    set pins [lmap load $loads {pin_name [lindex $load 0]}]
    foreach pin $pins {
        disconnect_pin [get_nets [[[$::block findITerm $pin] getNet] getName]] [get_pins $pin]
    }
    foreach inst $old_repeaters {
        delete_instance [get_cells [$inst getName]]
    }
    foreach old_net [lsort -unique $old_nets] {
        delete_net [get_nets $old_net]
    }
    set inverted [loads_of $loads 1]
    foreach load $loads {
        if {[lindex $load 1] == 0} {
            connect_pin [get_nets $root] [get_pins [pin_name [lindex $load 0]]]
        }
    }
    if {[llength $inverted] > 0} {
        lassign [$source getLocation] x y
        make_instance reset_gate_${name}_n [lindex [get_lib_cells */$::reset_gate_inverter] 0]
        set inverter [$::block findInst reset_gate_${name}_n]
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        make_net reset_gate_${name}_n_net
        connect_pin [get_nets $root] [get_pins reset_gate_${name}_n/A]
        connect_pin [get_nets reset_gate_${name}_n_net] [get_pins reset_gate_${name}_n/Y]
        foreach iterm $inverted {
            connect_pin [get_nets reset_gate_${name}_n_net] [get_pins [pin_name $iterm]]
        }
    }
    lassign [reset_fanout $net] levels loads
    if {[llength [concat {*}$levels]] != [expr {[llength $inverted] > 0}]} {
        error "$name reset: [llength [concat {*}$levels]] buffers and inverters are left on [$net getName]"
    }
    set loads [loads_of $loads 0]

    # Data pins (the gates that the synchronized reset drives at the
    # SRAM selects and mesh outputs) are timed paths that repair must be
    # free to buffer, so they hang on a net of their own.
    set data_loads [clear_pins $loads 0]
    set loads      [clear_pins $loads 1]
    if {[llength $data_loads] > 0} {
        lassign [$source getLocation] x y
        set place [centroid [list [list {} [microns $x] [microns $y]]]]
        tree_buffer reset_gate_${name} $::reset_gate_buffer $place [lmap iterm $data_loads {pin_name $iterm}]
    }

    set ::reset_tree_cells {}
    set items [lmap iterm $loads {list [pin_name $iterm] {*}[pin_place $iterm]}]
    set level 1
    while {[llength $items] > 1 || $level == 1} {
        if {$level == 1} {
            set clusters [bisect $items $::reset_leaf_pins $::reset_leaf_span]
            set cell     $::reset_leaf_buffer
        } else {
            set span     [expr {$::reset_leaf_span * 2 ** ($level - 1)}]
            set clusters [bisect $items $::reset_tree_fanout $span]
            set cell     $::reset_tree_buffer
        }
        set next  {}
        set index 0
        foreach cluster $clusters {
            if {$level > 1 && [llength $cluster] == 1} {
                lappend next [lindex $cluster 0]
                continue
            }
            set label reset_tree_${name}_L${level}_[incr index]
            set place [centroid $cluster]
            if {$level > 1} {
                set cluster [reach_items $label {*}$place $cluster]
            }
            set inst [tree_buffer $label $cell $place [lmap item $cluster {lindex $item 0}]]
            lappend ::reset_tree_cells $inst
            lappend next [list [pin_name [$inst findITerm A]] {*}$place]
        }
        set items $next
        incr level
    }

    lassign [$source getLocation] x y
    set label reset_tree_${name}_root
    set place [centroid [list [list {} [microns $x] [microns $y]]]]
    set items [reach_items $label {*}$place $items]
    lappend ::reset_tree_cells [tree_buffer $label $::reset_tree_buffer $place [lindex $items 0 0]]

    # Marked once all stand, since a buffer is not put on a net that
    # holds a dont_touch cell
    set_dont_touch [get_nets [$net getName]]
    foreach inst $::reset_tree_cells {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
    puts [format "%s reset: %d clear and preset pins, %d data pins, %d buffers and inverters removed, %d tree buffers in %d levels" \
              $name [llength $loads] [expr {[llength $data_loads] + [llength $inverted]}] [llength $old_repeaters] \
              [llength $::reset_tree_cells] $level]
}

# ==================================================================
# Timing
# ==================================================================

# Earliest and latest arrival at the loads, counted from the
# synchronizer's clock pin, with the load of each
proc reset_arrivals {source loads corner} {
    set clock_pin [get_pins [$source getName]/CLK]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $clock_pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock_early clock_late]} {
        error "no rising clock edge at [get_full_name $clock_pin]"
    }
    set earliest {inf ""}
    set latest   {-inf ""}
    foreach iterm $loads {
        set pin [pin_name $iterm]
        with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
        foreach {-> early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
            if {$early - $clock_early < [lindex $earliest 0]} {
                set earliest [list [expr {$early - $clock_early}] $pin]
            }
            if {$late - $clock_late > [lindex $latest 0]} {
                set latest [list [expr {$late - $clock_late}] $pin]
            }
        }
    }
    if {[lindex $latest 1] eq ""} {
        error "no arrival at the loads of [$source getName]"
    }
    return [list $earliest $latest]
}

proc check_reset_tree {name pattern} {
    set source [reset_source $pattern]
    lassign [reset_fanout [[$source findITerm Q] getNet]] levels loads
    set loads [clear_pins [loads_of $loads 0] 1]
    lassign [lindex [reset_arrivals $source $loads slow] 1] latest pin
    puts [format "%s reset: latest arrival %.3f ns at %s" $name $latest $pin]
    if {$latest > $::reset_tree_bound} {
        error [format "%s reset tree: latest arrival %.3f ns at %s is over the bound of %.3f ns" \
                   $name $latest $pin $::reset_tree_bound]
    }
}

# Worst recovery (max) or removal (min) slack at the clear and preset
# pins, or "" where no such check exists
proc reset_slack {source loads delay corner} {
    set pins [lmap iterm $loads {
        if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
        pin_name $iterm
    }]
    if {[llength $pins] == 0} {
        return ""
    }
    set paths [find_timing_paths -from [get_pins [$source getName]/CLK] -to [get_pins $pins] \
                   -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# ==================================================================
# Report
# ==================================================================

proc microns_between {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Levels from the root down with their buffers, repeaters, fanout,
# reach and masters, then arrivals and slack at both corners
proc report_reset_trees {file_name trees} {
    set report [open $file_name w]
    puts $report [format "%-6s %-6s %7s %9s %7s %9s  %s" reset level buffers repeaters fanout "reach um" masters]
    set timing {}
    foreach {name pattern} $trees {
        set source [reset_source $pattern]
        lassign [reset_fanout [[$source findITerm Q] getNet]] levels loads
        set loads    [clear_pins [loads_of $loads 0] 1]
        set levels   [lmap level $levels {lmap inst $level {
            if {![string match reset_tree_* [$inst getName]]} continue
            set inst
        }}]
        set by_level [dict create]
        foreach inst [concat {*}$levels] {
            regexp {_(root|L[0-9]+)(_[0-9]+)?(_R.*)?$} [$inst getName] -> level number repeater
            dict lappend by_level $level [list $inst [expr {$repeater ne ""}]]
        }
        foreach level [lsort -command {apply {{a b} {
            expr {$a eq "root" ? -1 : $b eq "root" ? 1 : [string range $b 1 end] - [string range $a 1 end]}}}} \
                [dict keys $by_level]] {
            set masters   {}
            set fanout    0
            set reach     0.0
            set repeaters 0
            foreach entry [dict get $by_level $level] {
                lassign $entry inst repeater
                incr repeaters $repeater
                dict incr masters [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
                set sinks 0
                foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr sinks
                        set reach [expr {max($reach, [microns_between $inst [$iterm getInst]])}]
                    }
                }
                set fanout [expr {max($fanout, $sinks)}]
            }
            set count [llength [dict get $by_level $level]]
            puts $report [format "%-6s %-6s %7d %9d %7d %9.0f  %s" $name $level [expr {$count - $repeaters}] \
                $repeaters $fanout $reach $masters]
        }
        puts $report [format "%-6s %-6s %7d buffers on %d stages to %d load pins" $name total \
            [llength [concat {*}$levels]] [llength $levels] [llength $loads]]

        foreach corner {slow fast} {
            lassign [reset_arrivals $source $loads $corner] earliest latest
            set recovery [reset_slack $source $loads max $corner]
            set removal  [reset_slack $source $loads min $corner]
            lappend timing [format "%-6s %-6s %9.3f %9.3f %9s %9s  %s" $name $corner \
                [lindex $earliest 0] [lindex $latest 0] \
                [expr {$recovery eq "" ? "-" : [format %.3f $recovery]}] \
                [expr {$removal eq "" ? "-" : [format %.3f $removal]}] [lindex $latest 1]]
        }
    }
    puts $report ""
    puts $report "Arrival at the loads from the synchronizer's clock pin, worst slack at the clear and preset pins"
    puts $report [format "%-6s %-6s %9s %9s %9s %9s  %s" reset corner earliest latest recovery removal "latest at"]
    puts $report [join $timing "\n"]
    close $report
}
