# ------------------------------------------------------------------
# setup.tcl  Views, design and constraints for each stage
# ------------------------------------------------------------------

# A stage sets stage_input to the database it starts from, or leaves
# it empty to start from the netlist.

set_thread_count $thread_count
file mkdir $pnr_dir/reports
set stage_start [clock milliseconds]

# ==================================================================
# Design
# ==================================================================

if {$stage_input eq ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach sram $sram_masters {
        read_lef $sram_views/$sram.lef
    }
} else {
    read_db $stage_input
}

define_corners slow fast
foreach corner {slow fast} {
    foreach liberty [dict get $liberty_files $corner] {
        read_liberty -corner $corner $liberty
    }
}

if {$stage_input eq ""} {
    read_verilog $netlist_file
    link_design $design_top
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Constraints
# ==================================================================

set ::TILE_MODE  $tile_mode
set ::CLK_PERIOD $repair_period
read_sdc $sdc_file

# Names behind one kind of check_setup finding
proc setup_findings {flag} {
    tee -variable text -quiet [list check_setup -verbose $flag]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# No unclocked register, loop or unset output. An input without a
# delay and an endpoint listed as unconstrained pass only where a
# bound such as set_max_delay still times a path through them. Scan
# inputs left open until the stitching are not endpoints yet.
set gaps {}
foreach flag {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay} {
    foreach name [setup_findings $flag] {
        lappend gaps "$flag $name"
    }
}
foreach name [setup_findings -no_input_delay] {
    if {[llength [find_timing_paths -from [get_ports $name]]] == 0} {
        lappend gaps "-no_input_delay $name"
    }
}
foreach name [setup_findings -unconstrained_endpoints] {
    if {[string first / $name] < 0} {
        set endpoint [get_ports $name]
    } else {
        set endpoint [get_pins $name]
        set iterm    [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            continue
        }
    }
    if {[llength [find_timing_paths -to $endpoint]] == 0} {
        lappend gaps "-unconstrained_endpoints $name"
    }
}
if {[llength $gaps] > 0} {
    puts [join $gaps "\n"]
    error "constraints leave [llength $gaps] gaps"
}

# ==================================================================
# Parasitics and cells
# ==================================================================

source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The floorplan sets the layers once its tracks exist
if {$stage_input ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ==================================================================
# Shared queries
# ==================================================================

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Scan twin of a flop master (dfxtp_1 -> sdfxtp_1), or "" for a cell
# that has none
proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix cell]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${prefix}s$cell]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin in the kit"
    }
    return $twin
}

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

# Port that clocks a pin, traced back through clock gates, buffers
# and inverters; "" where the trace ends elsewhere
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [[$input getMTerm] getName] $input
            }
        }
        if {[dict exists $inputs CLK]} {
            set net [[dict get $inputs CLK] getNet]
        } elseif {[dict size $inputs] == 1} {
            set net [[lindex $inputs 1] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock pin of a flop, rising or falling
proc clock_pin {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# SRAM port clock gates of a derivative, as pairs of the gate and the
# macro clock pin that it drives. The base has none.
proc sram_clock_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend gates $inst $iterm
            }
        }
    }
    return $gates
}

# Each gate goes just outside the halo, across from the clock pin of
# its macro, and is legalized with the other cells afterwards
proc place_sram_clock_gates {} {
    set reach [dbu [expr {$::macro_halo + 1.0}]]
    foreach {gate pin} [sram_clock_gates] {
        set box    [[$pin getInst] getBBox]
        set shape  [$pin getBBox]
        set master [$gate getMaster]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set faces [list \
            west  [expr {$x - [$box xMin]}] \
            east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] \
            north [expr {[$box yMax] - $y}]]
        set face [lindex [lsort -stride 2 -index 1 -integer $faces] 0]
        switch $face {
            west  { set x [expr {[$box xMin] - $reach - [$master getWidth]}] }
            east  { set x [expr {[$box xMax] + $reach}] }
            south { set y [expr {[$box yMin] - $reach - [$master getHeight]}] }
            north { set y [expr {[$box yMax] + $reach}] }
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "clock gate %-44s %-5s of %s at %.1f %.1f" [$gate getName] $face \
            [[$pin getInst] getName] [microns $x] [microns $y]]
    }
}

# Crossings of the channels between the stacked macros of two
# neighbouring columns, named by cross_columns: where a channel of one
# column and a channel of the other share heights, the rectangle
# between the columns at those heights, reaching cross_reach um into
# both channels. An empty cross_columns gives none.
proc channel_crossings {} {
    if {[llength $::cross_columns] != 2} {
        return {}
    }
    set halo  [dbu $::macro_halo]
    set reach [dbu $::cross_reach]
    set sides {}
    foreach column $::cross_columns {
        set boxes {}
        foreach {name orient} [dict get $::macro_columns $column macros] {
            foreach inst [$::block getInsts] {
                if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
                    lappend boxes [$inst getBBox]
                }
            }
        }
        set gaps {}
        set sorted [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $boxes]
        foreach upper [lrange $sorted 0 end-1] lower [lrange $sorted 1 end] {
            lappend gaps [list [$lower yMax] [$upper yMin]]
        }
        set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        lappend sides [list $lx $ux $gaps]
    }
    lassign $sides first second
    if {[lindex $first 0] > [lindex $second 0]} {
        lassign [list $second $first] first second
    }
    set crossings {}
    foreach gap_a [lindex $first 2] {
        foreach gap_b [lindex $second 2] {
            set ly [expr {max([lindex $gap_a 0], [lindex $gap_b 0]) + $halo}]
            set uy [expr {min([lindex $gap_a 1], [lindex $gap_b 1]) - $halo}]
            if {$uy > $ly} {
                lappend crossings [list [expr {[lindex $first 1] - $reach}] $ly \
                                        [expr {[lindex $second 0] + $reach}] $uy]
            }
        }
    }
    return $crossings
}

# Every supply pin on the net of its kind, after global_connect
proc check_supplies {} {
    set missing 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set want [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            set net  [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $want} {
                if {[incr missing] <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$missing > 0} {
        error "$missing supply pins are not on $::power_net or $::ground_net"
    }
}

# Database, DEF and netlist of a finished stage. The netlist leaves
# out the taps, which have no logic for the equivalence check.
proc write_stage {name} {
    write_db  $::pnr_dir/$name.odb
    write_def $::pnr_dir/$name.def
    write_verilog -remove_cells [list $::tap_master] $::pnr_dir/$name.v
    puts [format "%s written after %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
