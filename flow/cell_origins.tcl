# ------------------------------------------------------------------
# cell_origins.tcl  Routed cells counted by the step that added them
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/7_fix.odb
source flow/setup.tcl

set reports $pnr_dir/reports
set stages  {1_floorplan 3_place 4_scan 5_cts 6_route 7_fix}

# ==================================================================
# Cells of each stage
# ==================================================================

# Fill, decap and tap cells and the macros are left out everywhere
proc physical_only {name master} {
    if {$master eq $::tap_master || [string match *decap* $master] || $master in $::fill_cells} {
        return 1
    }
    return [expr {[lsearch -exact $::sram_masters $master] >= 0}]
}

# Instance names in the COMPONENTS section of a stage's DEF
proc stage_cells {stage} {
    set def_file $::pnr_dir/$stage.def
    if {![file exists $def_file]} {
        error "$def_file is missing"
    }
    set channel [open $def_file]
    set names   [dict create]
    set inside  0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && ![physical_only $name $master]} {
            dict set names $name 1
        }
    }
    close $channel
    if {!$inside} {
        error "$def_file has no COMPONENTS section"
    }
    return $names
}

set cells {}
foreach inst [$block getInsts] {
    if {![physical_only [$inst getName] [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}

# First stage in which each routed cell stands
set first_stage [dict create]
foreach stage [lrange $stages 0 end-1] {
    dict for {name -} [stage_cells $stage] {
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
        }
    }
}
foreach inst $cells {
    if {![dict exists $first_stage [$inst getName]]} {
        dict set first_stage [$inst getName] 7_fix
    }
}

# ==================================================================
# Lists of the repair steps
# ==================================================================

# The tree and routing stages list the cells of each repair step in
# reports/origins (list_new_cells). A list older than the database
# that its stage started from is from an earlier run and is ignored.
set step_of [dict create]
set step_lists {}
foreach list_file [lsort [glob -nocomplain $reports/origins/*.lst]] {
    set tag   [file rootname [file tail $list_file]]
    set stage [dict get {5 5_cts 6 6_route} [string index $tag 0]]
    set input [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
    if {[file mtime $list_file] < [file mtime $pnr_dir/$input.odb]
            || [file mtime $list_file] > [file mtime $pnr_dir/$stage.odb]} {
        puts "ignored: $list_file is not from the run that wrote $stage.odb"
        continue
    }
    lappend step_lists $tag
    set channel [open $list_file]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set step_of $name $tag
    }
    close $channel
}
set have_lists [dict create 5_cts 0 6_route 0]
foreach tag $step_lists {
    dict set have_lists [dict get {5 5_cts 6 6_route} [string index $tag 0]] 1
}

# ==================================================================
# Netlist queries
# ==================================================================

proc cell_kind {master} {
    if {![dict exists $::kinds $master]} {
        set kind other
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$lib_cell ne ""} {
            if {[get_property $lib_cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $lib_cell is_inverter]} {
                set kind inverter
            }
        }
        dict set ::kinds $master $kind
    }
    return [dict get $::kinds $master]
}
set kinds [dict create]

proc is_repeater {inst} {
    return [expr {[cell_kind [[$inst getMaster] getName]] ne "other"}]
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc is_register {inst} {
    return [expr {[clock_pin $inst] ne "" && ![string match *dlclkp* [[$inst getMaster] getName]]}]
}

# Source of a net behind buffers and inverters: "port NAME" or
# "pin INST MTERM"
proc net_source {net} {
    set key [$net getName]
    if {[dict exists $::sources $key]} {
        return [dict get $::sources $key]
    }
    set source "none"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            set source [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst  [$iterm getInst]
        set input [signal_input $inst]
        if {[is_repeater $inst] && $input ne ""} {
            set source [net_source [$input getNet]]
        } else {
            set source [list pin [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
    dict set ::sources $key $source
    return $source
}
set sources [dict create]

# Kind of a source: scan enable, reset, clock, register, SRAM, port,
# constant or logic
proc source_kind {source} {
    lassign $source type name pin
    if {$type eq "port"} {
        if {$name eq "scan_en"} {
            return scan_enable
        }
        if {[get_clocks -quiet $name] ne ""} {
            return clock
        }
        return input_port
    }
    if {$type ne "pin"} {
        return none
    }
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    foreach pattern $::scan_keep_plain {
        if {[string match $pattern $name]} {
            return reset
        }
    }
    if {[string match *dlclkp* $master]} {
        return clock
    }
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {$master eq $::tie_cell} {
        return constant
    }
    if {[is_register $inst]} {
        return register
    }
    return logic
}

# Pins behind a net past buffers and inverters, counted by kind
proc net_sinks {net} {
    set key [$net getName]
    if {[dict exists $::sinks $key]} {
        return [dict get $::sinks $key]
    }
    set counts [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr counts output_port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict for {kind count} [net_sinks [$output getNet]] {
                        dict incr counts $kind $count
                    }
                }
            }
        } elseif {[[$inst getMaster] isBlock]} {
            dict incr counts sram
        } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
            dict incr counts [dict get {GATE gate_enable SCE scan_enable CLK clock} $pin]
        } elseif {[is_register $inst]} {
            switch -- $pin {
                D       { dict incr counts data }
                SCD     { dict incr counts scan_data }
                SCE     { dict incr counts scan_enable }
                DE      { dict incr counts data_enable }
                RESET_B -
                SET_B   { dict incr counts clear }
                default { dict incr counts clock }
            }
        } else {
            dict incr counts logic
        }
    }
    dict set ::sinks $key $counts
    return $counts
}
set sinks [dict create]

proc total {counts} {
    set sum 0
    dict for {- count} $counts {
        incr sum $count
    }
    return $sum
}

# ==================================================================
# Classes
# ==================================================================

# Class from the stage, the step list and the name, which tells the
# repair behind a cell of repair_design (load_slew, max_cap,
# max_length, fanout, wire)
proc repair_class {name} {
    foreach {pattern class} {load_slew* slew max_cap* capacitance max_length* "wire length"
                             fanout* fanout wire* "wire length"} {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return ""
}

proc cell_class {inst stage step} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    switch -- $stage {
        1_floorplan {
            return synthesis
        }
        3_place {
            return [expr {$master eq $::tie_cell ? "tie cells" : "other"}]
        }
        4_scan {
            if {[regexp {^(input|output)[0-9]+$} $name]} {
                return "port buffers"
            }
            set input [signal_input $inst]
            if {$input eq ""} {
                return "placement repair"
            }
            switch -- [source_kind [net_source [$input getNet]]] {
                scan_enable { return "scan-enable tree" }
                reset       { return "reset tree" }
            }
            return "placement repair"
        }
        5_cts - 6_route {
            if {$step ne ""} {
                switch -glob -- $step {
                    5_placement  { return "timing-driven placement" }
                    5_clock_tree { return "clock tree" }
                    5_reset_tree { return "reset tree" }
                    *_setup*     { return setup }
                    *_hold       { return hold }
                    6_antenna - 6_detail_route {
                        return [expr {$master eq $::diode_cell ? "antenna diodes" : "antenna repeaters"}]
                    }
                }
            }
            set class [repair_class $name]
            if {$class ne ""} {
                return $class
            }
            # Without step lists only the names tell
            if {$step eq "" && ![dict get $::have_lists $stage]} {
                switch -glob -- $name {
                    hold*    { return hold }
                    clkbuf_* { return "clock tree" }
                    ANTENNA* { return "antenna diodes" }
                    ant*     { return "antenna repeaters" }
                    rebuffer* { return "rebuffer, step unknown" }
                }
            }
            return other
        }
        7_fix {
            if {[string match slew_fix* $name]} {
                return slew
            }
            if {$master eq $::diode_cell} {
                return "antenna diodes"
            }
            return other
        }
    }
    return other
}

set class_order {
    synthesis "tie cells" "port buffers" "scan-enable tree" "reset tree" "placement repair"
    "timing-driven placement" "clock tree" setup hold slew capacitance "wire length" fanout
    "antenna diodes" "antenna repeaters" "rebuffer, step unknown" other
}

set table [open $reports/8_cell_origins.tsv w]
puts $table [join {instance master kind area_um2 stage step class source source_kind source_fanout} "\t"]
set rows    [dict create]
set details [dict create]
set class_cells [dict create]
set unlisted 0
foreach inst $cells {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set stage  [dict get $first_stage $name]
    set step   [expr {[dict exists $step_of $name] ? [dict get $step_of $name] : ""}]
    if {$step eq "" && $stage in {5_cts 6_route} && [dict get $have_lists $stage]} {
        incr unlisted
    }
    set class  [cell_class $inst $stage $step]
    set kind   [cell_kind $master]
    set area   [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    set source ""
    set source_kind ""
    set fanout ""
    set input  [signal_input $inst]
    if {$kind ne "other" && $input ne ""} {
        set source      [net_source [$input getNet]]
        set source_kind [source_kind $source]
        lassign $source type root pin
        set root_net [expr {$type eq "port" ? [[$block findBTerm $root] getNet] : [[[$block findInst $root] findITerm $pin] getNet]}]
        set fanout [total [net_sinks $root_net]]
        set source [join [lrange $source 1 end] /]
    }
    puts $table [join [list $name $master $kind [format %.3f $area] $stage $step $class $source $source_kind $fanout] "\t"]

    foreach key [list $class] {
        dict incr rows "$key cells"
        dict incr rows "$key $kind"
        dict set rows "$key area" [expr {([dict exists $rows "$key area"] ? [dict get $rows "$key area"] : 0) + $area}]
    }
    regsub -all {[0-9]+} [regsub -all {\\\[[0-9]+\\\]} $name ""] N pattern
    if {$stage eq "1_floorplan"} {
        set pattern "(synthesis)"
    }
    dict incr details [list $stage [expr {$step eq "" ? "-" : $step}] $class $pattern]
    dict lappend class_cells $class $inst
}
close $table

# ==================================================================
# Report
# ==================================================================

set report [open $reports/8_cell_origins.rpt w]
set cell_total [llength $cells]
set area_total 0.0
foreach class $class_order {
    if {[dict exists $rows "$class area"]} {
        set area_total [expr {$area_total + [dict get $rows "$class area"]}]
    }
}
puts $report "Routed cells by origin, fill, decap, tap cells and macros left out"
puts $report "step lists: [expr {[llength $step_lists] ? [join $step_lists { }] : {none, classes of stages 5 and 6 by name}}]"
if {$unlisted > 0} {
    puts $report "cells of stages 5 and 6 in no step list: $unlisted"
}
puts $report ""
puts $report [format "%-24s %7s %6s %8s %9s %6s %10s %6s" class cells share buffers inverters other "area um2" share]
foreach class $class_order {
    if {![dict exists $rows "$class cells"]} {
        continue
    }
    set count [dict get $rows "$class cells"]
    set area  [dict get $rows "$class area"]
    set counts {}
    foreach kind {buffer inverter other} {
        lappend counts [expr {[dict exists $rows "$class $kind"] ? [dict get $rows "$class $kind"] : 0}]
    }
    puts $report [format "%-24s %7d %5.1f%% %8d %9d %6d %10.0f %5.1f%%" $class $count \
        [expr {100.0 * $count / $cell_total}] {*}$counts $area [expr {100.0 * $area / $area_total}]]
}
puts $report [format "%-24s %7d %6s %8s %9s %6s %10.0f" total $cell_total "" "" "" "" $area_total]

puts $report ""
puts $report "Cells by first stage, step and name"
puts $report [format "%-12s %-16s %-24s %-40s %7s" stage step class name cells]
foreach key [lsort -index 0 [dict keys $details]] {
    lassign $key stage step class pattern
    if {[dict get $details $key] >= 5 || $stage ne "1_floorplan"} {
        puts $report [format "%-12s %-16s %-24s %-40s %7d" $stage $step $class $pattern [dict get $details $key]]
    }
}

# Sources and sinks of the buffers and inverters of each large class
puts $report ""
puts $report "Sources of the buffers and inverters in classes of 1,000 cells or more"
foreach class $class_order {
    if {![dict exists $class_cells $class] || [llength [dict get $class_cells $class]] < 1000
            || $class eq "synthesis"} {
        continue
    }
    set by_kind   [dict create]
    set by_source [dict create]
    set by_fanout [dict create]
    foreach inst [dict get $class_cells $class] {
        set input [signal_input $inst]
        if {![is_repeater $inst] || $input eq ""} {
            continue
        }
        set source [net_source [$input getNet]]
        dict incr by_kind [source_kind $source]
        dict incr by_source $source
    }
    puts $report ""
    puts $report "$class"
    puts $report [format "  %-14s %7s" source cells]
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
        puts $report [format "  %-14s %7d" $kind $count]
    }
    foreach {source count} [dict get $by_source] {
        lassign $source type root pin
        set net [expr {$type eq "port" ? [[$block findBTerm $root] getNet] : [[[$block findInst $root] findITerm $pin] getNet]}]
        set fanout [total [net_sinks $net]]
        set bucket [expr {$fanout <= 4 ? "1-4" : $fanout <= 16 ? "5-16" : $fanout <= 64 ? "17-64" : $fanout <= 256 ? "65-256" : "over 256"}]
        dict incr by_fanout $bucket $count
    }
    puts $report [format "  %-14s %7s" "source fanout" cells]
    foreach bucket {1-4 5-16 17-64 65-256 "over 256"} {
        if {[dict exists $by_fanout $bucket]} {
            puts $report [format "  %-14s %7d" $bucket [dict get $by_fanout $bucket]]
        }
    }
    puts $report [format "  %-7s %-14s %6s  %-50s %s" cells kind fanout source sinks]
    set shown 0
    foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $by_source] {
        if {[incr shown] > 12} {
            break
        }
        lassign $source type root pin
        set net [expr {$type eq "port" ? [[$block findBTerm $root] getNet] : [[[$block findInst $root] findITerm $pin] getNet]}]
        set counts [net_sinks $net]
        set sink_text [join [lmap {kind n} [lsort -stride 2 -index 1 -integer -decreasing $counts] {string cat $kind " " $n}] ", "]
        puts $report [format "  %-7d %-14s %6d  %-50s %s" $count [source_kind $source] [total $counts] \
            [join [lrange $source 1 end] /] $sink_text]
    }
}

# Hold cells by the pins that they delay: a scan data pin alone is a
# shift path. For these, the launching and capturing flops are
# compared by the buffer that drives their clock pins.
proc clock_leaf {inst} {
    set clock [clock_pin $inst]
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

if {[dict exists $class_cells hold]} {
    set paths [dict create]
    set leaves [dict create]
    foreach inst [dict get $class_cells hold] {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set counts [net_sinks $output]
        set pins   [dict keys $counts]
        if {$pins eq "scan_data"} {
            set path shift
            lassign [net_source $output] type root
            set launch [expr {$type eq "pin" ? [$block findInst $root] : ""}]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    set capture [$iterm getInst]
                }
            }
            # Walk to the flop at the end of the shift path
            while {[is_repeater $capture]} {
                set next ""
                foreach iterm [$capture getITerms] {
                    if {[$iterm isOutputSignal]} {
                        foreach sink [[$iterm getNet] getITerms] {
                            if {[$sink isInputSignal]} {
                                set next [$sink getInst]
                            }
                        }
                    }
                }
                set capture $next
            }
            if {$launch eq "" || ![is_register $launch]} {
                dict incr leaves "from a port"
            } elseif {[clock_leaf $launch] eq [clock_leaf $capture]} {
                dict incr leaves "same clock leaf"
            } else {
                dict incr leaves "other clock leaf"
            }
        } elseif {"scan_data" in $pins} {
            set path "shift and functional"
        } else {
            set path functional
        }
        dict incr paths $path
    }
    puts $report ""
    puts $report "Hold cells by the paths that they delay"
    foreach {path count} [lsort -stride 2 -index 1 -integer -decreasing $paths] {
        puts $report [format "  %-22s %7d" $path $count]
    }
    puts $report "Hold cells on shift paths by the clock leaves of their two flops"
    foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
        puts $report [format "  %-22s %7d" $leaf $count]
    }
}
close $report

puts "cell origins: $cell_total cells, [format %.0f $area_total] um2, [llength $step_lists] step lists"
if {$cell_total == 0} {
    error "the routed database has no cells"
}
