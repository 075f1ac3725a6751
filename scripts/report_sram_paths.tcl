# ------------------------------------------------------------------
# report_sram_paths.tcl  Worst path of each class, failing endpoints and TNS
# ------------------------------------------------------------------

# Runs from the repository root in the router, on a routed database
# and the slow and fast SPEF of its sign-off extraction.

source flow/config.tcl
set script_start [clock milliseconds]

proc fail {message} {
    puts stderr "report_sram_paths: $message"
    exit 1
}

# ==================================================================
# Inputs
# ==================================================================

foreach {variable name} {
    database_file REPORT_ODB
    slow_spef     REPORT_SPEF_SLOW
    fast_spef     REPORT_SPEF_FAST
    period        REPORT_PERIOD
    report_file   REPORT_OUT
} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    set $variable $::env($name)
}
if {![string is double -strict $period] || $period <= 0} {
    fail "REPORT_PERIOD is '$period', not a clk period in ns"
}

set modes {func shift}
if {[info exists ::env(REPORT_MODES)] && $::env(REPORT_MODES) ne ""} {
    set modes $::env(REPORT_MODES)
}
foreach mode $modes {
    if {$mode ni {func shift}} {
        fail "REPORT_MODES names '$mode', not func or shift"
    }
}

# SRAM views of each corner, the flow's own unless given
set sram_libraries [dict create]
foreach corner {slow fast} name {REPORT_SRAM_SLOW_LIBS REPORT_SRAM_FAST_LIBS} {
    set files [lsearch -all -inline -glob [dict get $liberty_files $corner] $sram_views/*]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set files $::env($name)
    }
    dict set sram_libraries $corner $files
}

# Each corner keeps the flow's cell library and takes the SRAM views
# given here
foreach corner {slow fast} {
    set cells [lsearch -all -inline -not -glob [dict get $liberty_files $corner] $sram_views/*]
    dict set liberty_files $corner [concat $cells [dict get $sram_libraries $corner]]
}

foreach file_name [concat [list $database_file $slow_spef $fast_spef $sdc_file] {*}[dict values $liberty_files]] {
    if {![file isfile $file_name]} {
        fail "$file_name is missing"
    }
}

# The timer stops with a bare message code where a corner lacks a
# master, so each master is looked for in the views first.
dict for {corner files} $sram_libraries {
    set text ""
    foreach file_name $files {
        set channel [open $file_name]
        append text [read $channel]
        close $channel
    }
    foreach master $sram_masters {
        if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
            fail "the $corner SRAM views ($files) hold no cell $master"
        }
    }
}

# ==================================================================
# Design
# ==================================================================

set stage_input $database_file
source flow/setup.tcl

set ::clock_tree_built 1
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

puts "layout: $database_file, $slow_spef, $fast_spef"
dict for {corner files} $liberty_files {
    puts "$corner corner Liberty: [join $files {, }]"
}

# ==================================================================
# Path classes
# ==================================================================

set macros      {}
set macro_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells [$inst getName]]
        lappend macros $cell
        dict set macro_names [get_full_name $cell] 1
    }
}

set sram_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
set sram_inputs  [get_pins -quiet -of_objects $macros -filter "direction == input && is_clock == false"]

# The timer does not take the SRAMs for macros (their Liberty has no
# is_macro_cell), so they are taken out of the registers by name.
# Recovery and removal checks at the clear and preset pins belong to
# no class.
set flop_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $macro_names [get_full_name [$pin instance]]]} {
        lappend flop_clocks $pin
    }
}
set flop_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {![dict exists $macro_names [get_full_name [$pin instance]]]
        && [get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
        lappend flop_data $pin
    }
}

# The clock gates are no registers to the timer. Their enable checks
# (GATE, SCE) are reported as a class of their own.
set clock_gates  [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
set gate_enables [get_pins -quiet -of_objects $clock_gates -filter "direction == input && is_clock == false"]

set input_ports  [all_inputs -no_clocks]
set output_ports [all_outputs]

foreach {name objects} [list macros $macros "SRAM output pins" $sram_outputs "SRAM input pins" $sram_inputs \
                            "flop clock pins" $flop_clocks "flop data pins" $flop_data \
                            "clock gate enable pins" $gate_enables "input ports" $input_ports \
                            "output ports" $output_ports] {
    if {[llength $objects] == 0} {
        fail "no $name found in $database_file"
    }
    puts [format "%-24s %6d" $name [llength $objects]]
}

set classes [dict create \
    from_sram     [list -through $sram_outputs] \
    to_sram       [list -to $sram_inputs] \
    reg_to_reg    [list -from $flop_clocks -to $flop_data] \
    to_clock_gate [list -to $gate_enables] \
    from_input    [list -from $input_ports] \
    to_output     [list -to $output_ports]]

# ==================================================================
# Worst paths
# ==================================================================

# The SDC takes ::TILE_MODE and ::CLK_PERIOD before the environment's
# variables, and setup.tcl has set both. read_sdc adds to the
# constraints in force, so shift mode's case analysis is taken off
# before func is read again.
set loaded_mode $tile_mode
set rows        {}
set missing     {}
set totals      {}

# Failing endpoints and their total negative slack, from one path to
# each endpoint with negative slack
proc failing_endpoints {path_delay corner} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$slack < 0 && (![dict exists $ends $end] || $slack < [dict get $ends $end])} {
            dict set ends $end $slack
        }
    }
    set total 0.0
    foreach slack [dict values $ends] {
        set total [expr {$total + $slack}]
    }
    return [list [dict size $ends] $total]
}

foreach mode $modes {
    if {$mode eq "func" && $loaded_mode eq "shift"} {
        unset_case_analysis [get_ports {scan_en rst_n ring_rst_n}]
    }
    set ::TILE_MODE  $mode
    set ::CLK_PERIOD $period
    read_sdc $sdc_file
    set loaded_mode $mode

    foreach corner {slow fast} {
        puts [format "%-5s %-4s clk %.3f ns: worst setup %.3f, worst hold %.3f over all paths" $mode $corner \
            [get_property [get_clocks clk] period] [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        foreach {check path_delay} {setup max hold min} {
            lassign [failing_endpoints $path_delay $corner] count total
            lappend totals [list $mode $corner $check $count [format "%.3f" $total]]
            dict for {class filter} $classes {
                set worst [lindex [find_timing_paths {*}$filter -path_delay $path_delay -corner $corner -sort_by_slack] 0]
                if {$worst eq ""} {
                    lappend rows    [list $mode $corner $check $class "no path" - -]
                    lappend missing "$mode $corner $check $class"
                    continue
                }
                lappend rows [list $mode $corner $check $class [format "%.3f" [get_property $worst slack]] \
                    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            }
        }
    }
}

# ==================================================================
# Table
# ==================================================================

set start_width 10
foreach row $rows {
    set start_width [expr {max($start_width, [string length [lindex $row 5]])}]
}
set line_format "%-5s  %-6s  %-5s  %-13s  %8s  %-${start_width}s  %s"

file mkdir [file dirname $report_file]
set table [open $report_file w]
puts $table [format $line_format mode corner check class slack startpoint endpoint]
foreach row $rows {
    puts $table [format $line_format {*}$row]
}
puts $table ""
puts $table [format "%-5s  %-6s  %-5s  %17s  %9s" mode corner check "failing endpoints" "TNS (ns)"]
foreach row $totals {
    puts $table [format "%-5s  %-6s  %-5s  %17d  %9s" {*}$row]
}
close $table

puts [format "report_sram_paths: %d rows in %s after %.1f s" [llength $rows] $report_file \
    [expr {([clock milliseconds] - $script_start) / 1000.0}]]
if {[llength $missing] > 0} {
    fail "no path in [llength $missing] classes: [join $missing {; }]"
}
