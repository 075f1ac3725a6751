# ------------------------------------------------------------------
# reports.tcl  Clock and timing reports after the clock tree
# ------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early
# and late, at one corner; "" where the pin sees no such edge
proc clock_arrival {clock_name pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the flops of a clock, without macros and clock gates
proc register_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match *sdlclkp* [get_property $inst ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Register latency of each clock at each corner, and the SRAM clock
# pins against the mean of the registers
proc report_clock_arrivals {file_name} {
    set report [open $file_name w]
    puts $report [format "%-10s %-6s %7s %7s %7s %7s" clock corner min mean max spread]
    set sram_rows {}
    foreach clock_name {clk ring_clk} {
        set pins [register_clock_pins $clock_name]
        foreach corner {slow fast} {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $clock_name $pin $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-10s %-6s %7.3f %7.3f %7.3f %7.3f" $clock_name $corner $low $mean $high [expr {$high - $low}]]
            if {$clock_name ne "clk"} {
                continue
            }
            foreach inst [$::block getInsts] {
                if {![[$inst getMaster] isBlock]} {
                    continue
                }
                foreach pin [get_pins [$inst getName]/clk*] {
                    set time [clock_arrival clk $pin $corner]
                    lappend sram_rows [format "%-44s %-6s %7.3f %+7.3f" [get_full_name $pin] $corner $time [expr {$time - $mean}]]
                }
            }
        }
    }
    puts $report ""
    puts $report [format "%-44s %-6s %7s %7s" "SRAM clock pin" corner arrival "to mean"]
    puts $report [join [lsort $sram_rows] "\n"]
    close $report
}

# Setup and hold at both corners for each reported period, with the
# worst path of each group of registers. The constraints are read
# again at the repair period afterwards.
proc report_stage_timing {stage parasitics} {
    set reports $::pnr_dir/reports
    set summary [open $reports/${stage}_timing_summary.rpt w]
    puts $summary [format "%-8s %-6s %9s %10s %9s %10s" period corner "setup" "setup tns" "hold" "hold tns"]
    set groups {}
    foreach period $::report_periods {
        set ::CLK_PERIOD $period
        read_sdc $::sdc_file
        {*}$parasitics
        foreach corner {slow fast} {
            puts $summary [format "%-8s %-6s %9.3f %10.3f %9.3f %10.3f" $period $corner \
                [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        }
        set timing_report $reports/${stage}_timing_$period.rpt
        report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
            -fields {slew cap fanout} > $timing_report
        report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
            -fields {slew cap fanout} >> $timing_report
        dict for {group pattern} $::path_reports {
            set data  [get_pins $pattern/D]
            set worst [lindex [find_timing_paths -to $data -path_delay max -corner slow -sort_by_slack] 0]
            lappend groups [format "%-8s %-18s %9.3f  %s" $period $group [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]
        }
    }
    puts $summary ""
    puts $summary [format "%-8s %-18s %9s  %s" period group slack endpoint]
    puts $summary [join $groups "\n"]
    close $summary

    set ::CLK_PERIOD $::repair_period
    read_sdc $::sdc_file
    {*}$parasitics
}

# Names of the cells that one step adds, in reports/origins/TAG.lst,
# for the report of cell origins. Cells that the step adds and takes
# out again are not listed.
proc list_new_cells {tag script} {
    set before [dict create]
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] 1
    }
    set result [uplevel 1 $script]
    set added {}
    set kept  0
    foreach inst [$::block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            incr kept
        } else {
            lappend added [$inst getName]
        }
    }
    file mkdir $::pnr_dir/reports/origins
    set list [open $::pnr_dir/reports/origins/$tag.lst w]
    puts -nonewline $list [join [lmap name $added {string cat $name "\n"}] ""]
    close $list
    puts "$tag: [llength $added] cells added, [expr {[dict size $before] - $kept}] removed"
    return $result
}

# The adjustments hold back part of every layer, and an edge over that
# adjusted capacity that still has free tracks is left to detailed
# routing, which has routed such edges clean (Records 5 to 8). An edge
# short of tracks stops the stage. An incremental route that tells
# neither may leave no more edges over than the first route accepted,
# and detailed routing's check decides. Those edges moved to the next gcell
# at the corner of synapse_ram1 (Record 9). The tightest area is kept
# for the run record, as the room that an ECO has left.
proc gcell_edges {report_file} {
    if {![file exists $report_file]} {
        return {}
    }
    set channel [open $report_file]
    set edges [regexp -all -inline -line {^\s*bbox = .*$} [read $channel]]
    close $channel
    return [lmap edge $edges {string trim $edge}]
}

proc global_route_checked {report_file summary_file accepted_file args} {
    set accepted [gcell_edges $accepted_file]
    file delete $report_file
    tee -variable text [list global_route {*}$args -congestion_report_file $report_file]

    # An incremental route that stores no congestion markers writes the
    # markers of an earlier route into its report. Where the stage's own
    # earlier route wrote them, its finding on free tracks stands, and
    # otherwise only the count against the accepted edges decides.
    set free_tracks [regexp {all have free tracks} $text]
    if {[regexp {stored no congestion markers} $text]} {
        set free_tracks [expr {[info exists ::route_free_tracks($report_file)] && $::route_free_tracks($report_file)}]
    }
    set ::route_free_tracks($report_file) $free_tracks
    set summary [open $summary_file a]
    if {[regexp -line {GRT-9011\] (Tightest area .*)$} $text -> tightest]} {
        puts $summary $tightest
    }
    set edges [gcell_edges $report_file]
    if {[llength $edges] > 0} {
        puts $summary "[llength $edges] gcell edges over the adjusted capacity, see $report_file"
    }
    close $summary
    if {[llength $edges] > 0 && !$free_tracks && [llength $edges] > [llength $accepted]} {
        error "global route leaves [llength $edges] gcell edges over capacity, [llength $accepted] accepted before,\
               see $report_file"
    }
}
