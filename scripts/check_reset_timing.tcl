# ------------------------------------------------------------------
# check_reset_timing.tcl  Reset assertion through the clear pins
# ------------------------------------------------------------------

# Runs from the repository root in the router. tools/pnr.mk names the
# database (RESET_TIMING_DB), the slow and fast SPEF of a routed
# layout (RESET_TIMING_SPEF, empty for a placed one) and, to show a
# failure, hold and setup uncertainties (RESET_TIMING_HOLD_UNCERTAINTY,
# RESET_TIMING_SETUP_UNCERTAINTY).

source flow/config.tcl

set database_file $::env(RESET_TIMING_DB)
set spef_files    [expr {[info exists ::env(RESET_TIMING_SPEF)] ? $::env(RESET_TIMING_SPEF) : ""}]

# Shorter of the reported periods (the ECO revision) unless given
set period [tcl::mathfunc::min {*}$report_periods]
if {[info exists ::env(RESET_TIMING_PERIOD)] && $::env(RESET_TIMING_PERIOD) ne ""} {
    set period $::env(RESET_TIMING_PERIOD)
}

# ==================================================================
# Results
# ==================================================================

set passed 0
set failed {}
proc result {item name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "pass  (%s) %-36s %s" $item $name $detail]
    } else {
        lappend ::failed $item
        puts [format "FAIL  (%s) %-36s %s" $item $name $detail]
    }
}

proc info_line {name detail} {
    puts [format "info      %-36s %s" $name $detail]
}

proc finish {} {
    puts "reset timing: $::passed passed, [llength $::failed] failed[expr {[llength $::failed] > 0 ? " ([join $::failed {, }])" : ""}]"
    exit [expr {[llength $::failed] > 0}]
}

# A missing input ends the check before anything is read
set inputs [concat [list $database_file] $spef_files]
if {[llength $spef_files] ni {0 2}} {
    result input "SPEF files" 0 "want a slow and a fast file, got '$spef_files'"
    finish
}
foreach file_name $inputs {
    if {![file exists $file_name]} {
        result input "input file" 0 "$file_name is missing"
        finish
    }
}

# ==================================================================
# Design
# ==================================================================

# The timer skips the asynchronous clear and preset arcs of a register
# (RESET_B to Q) unless this is set before the design is read. Without
# them a reset path ends at the clear pin and never reaches an SRAM.
set sta_preset_clear_arcs_enabled 1

set stage_input $database_file
source flow/setup.tcl

if {[llength $spef_files] == 2} {
    foreach corner {slow fast} file_name $spef_files {
        read_spef -corner $corner $file_name
    }
    set ::clock_tree_built 1
    set mode "routed, SPEF, propagated clocks"
} else {
    estimate_parasitics -placement
    set mode "placed, estimated wires, ideal clocks"
}

set ::CLK_PERIOD $period
read_sdc $sdc_file
foreach {variable check} {RESET_TIMING_HOLD_UNCERTAINTY hold RESET_TIMING_SETUP_UNCERTAINTY setup} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set_clock_uncertainty -$check $::env($variable) [all_clocks]
        info_line "$check uncertainty" "$::env($variable) ns"
    }
}

info_line "layout" "$database_file ($mode)"
info_line "clk period" "$period ns"

# ==================================================================
# Objects
# ==================================================================

set first_stage       [get_cells -quiet {u_core_reset.reset_stage1_n*}]
set second_stage      [get_cells -quiet {u_core_reset.reset_stage2_n*}]
set ring_first_stage  [get_cells -quiet {u_ring_reset.reset_stage1_n*}]
set ring_second_stage [get_cells -quiet {u_ring_reset.reset_stage2_n*}]
set srams        [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram*"]
set sram_inputs  [get_pins -quiet -of_objects $srams -filter "direction == input"]
set data_pins    [get_pins -quiet */D]

set mesh_outputs [get_ports -quiet {west_ready east_data* east_valid}]
set ring_outputs [get_ports -quiet {ring_out_data* ring_out_valid}]
set scan_outputs [get_ports -quiet {scan_out*}]

# SRAM port clock gates of a derivative, whose enables are the selects
set sram_gates   [get_cells -quiet {*.u_clock_gate0.u_cell *.u_clock_gate1.u_cell}]
set gate_enables [get_pins -quiet [lmap cell $sram_gates {string cat [get_full_name $cell] /GATE}]]
set gates_wanted [expr {[info exists ::env(RESET_TIMING_GATES)] && $::env(RESET_TIMING_GATES) ne "" ? $::env(RESET_TIMING_GATES) : 0}]
if {[llength $gate_enables] != $gates_wanted} {
    result input "SRAM clock gates" 0 "[llength $gate_enables] gate enables found, want $gates_wanted"
    finish
}

set found_all 1
foreach {name objects} [list "first stage" $first_stage "second stage" $second_stage \
                            "ring first stage" $ring_first_stage "ring second stage" $ring_second_stage \
                            "SRAM" $srams "SRAM input" $sram_inputs "mesh output" $mesh_outputs \
                            "ring output" $ring_outputs "scan output" $scan_outputs "register D pin" $data_pins] {
    if {[llength $objects] == 0} {
        result input "pattern" 0 "no $name found"
        set found_all 0
    }
}
if {!$found_all} {
    finish
}

set sram_names [lmap pin [concat $sram_inputs $gate_enables] {get_full_name $pin}]
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

info_line "core reset synchronizer" "[llength $first_stage] first stage, [llength $second_stage] second stage flops"
info_line "ring reset synchronizer" "[llength $ring_first_stage] first stage, [llength $ring_second_stage] second stage flops"
info_line "SRAMs" "[llength $srams], [llength $sram_inputs] input pins"
info_line "outputs" "[llength $mesh_outputs] mesh, [llength $ring_outputs] ring, [llength $scan_outputs] scan"
info_line "SRAM clock gates" "[llength $gate_enables] enables"

# ==================================================================
# (a) and (d) Pins reached from the reset inputs
# ==================================================================

# With the clear arcs enabled, a path from a reset input that goes past
# its first stage's data pin can only pass through an asynchronous
# clear, and so can change a register, an SRAM input or an output off
# a clock edge.
set output_names [lmap port [all_outputs] {get_full_name $port}]

proc reached_from {item port first_cells} {
    set first_data [lmap cell $first_cells {string cat [get_full_name $cell] /D}]
    set ends [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1]

    set reached_first  {}
    set reached_sram   {}
    set reached_flop   {}
    set reached_output {}
    set reached_other  {}
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        if {$name in $first_data} {
            lappend reached_first $name
        } elseif {$name in $::sram_names} {
            lappend reached_sram $name
        } elseif {$name in $::output_names} {
            lappend reached_output $name
        } elseif {[dict exists $::register_cells [string range $name 0 [string last / $name]-1]]} {
            lappend reached_flop $name
        } else {
            lappend reached_other $name
        }
    }
    set reached_first  [lsort -unique $reached_first]
    set reached_sram   [lsort -unique $reached_sram]
    set reached_flop   [lsort -unique $reached_flop]
    set reached_output [lsort -unique $reached_output]
    set reached_other  [lsort -unique $reached_other]

    result $item "$port reaches first stage only" \
        [expr {[llength $reached_first] > 0 && [llength $reached_sram] == 0 && [llength $reached_flop] == 0
               && [llength $reached_output] == 0}] \
        "[llength $reached_first] first stage D, [llength $reached_sram] SRAM input, [llength $reached_flop] other register and [llength $reached_output] output pins"
    foreach name [concat [lrange $reached_sram 0 2] [lrange $reached_flop 0 1] [lrange $reached_output 0 2]] {
        puts "      reached $name"
    }
    if {[llength $reached_other] > 0} {
        info_line "$port other endpoints" "[llength $reached_other], such as [lindex $reached_other 0]"
    }
}

reached_from a rst_n $first_stage
reached_from d ring_rst_n $ring_first_stage

# ==================================================================
# (b), (c), (e) and (f) Timing from the second stages
# ==================================================================

# The SRAM selects and the mesh outputs are gated by the synchronized
# core reset, and sign-off times those gates. What it does not time is
# the clear arcs of the registers behind the other SRAM inputs and the
# outputs: a word latched on the edge that launches the reset needs its
# address and data held past that edge, and so does each output, which
# the next tile samples with no synchronizer.

# Worst path end from a second stage to each pin of a list, as a
# dict of endpoint name and path end
proc worst_ends {from pins path_delay corner} {
    set worst {}
    foreach end [find_timing_paths -from $from -to $pins -path_delay $path_delay -corner $corner \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $worst $name] || [get_property $end slack] < [get_property [dict get $worst $name] slack]} {
            dict set worst $name $end
        }
    }
    return $worst
}

proc worst_of {ends} {
    set worst ""
    dict for {name end} $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set hold_ends [worst_ends $second_stage [concat $sram_inputs $gate_enables $mesh_outputs $scan_outputs] min fast]
set worst     [worst_of $hold_ends]
if {$worst eq ""} {
    result b "hold to SRAM inputs and ports" 0 "no path from the second stage"
} else {
    set slack [get_property $worst slack]
    result b "hold to SRAM inputs and ports" [expr {$slack >= 0.0}] \
        [format "worst slack %.3f ns at %s, %d pins reached" $slack [get_full_name [get_property $worst endpoint]] \
             [dict size $hold_ends]]
    set worst_paths [dict create b [list $second_stage min fast [get_property $worst endpoint]]]
}

# Every SRAM clock gate's enable is a hold endpoint of the reset
if {[llength $gate_enables] > 0} {
    set gate_ends [dict filter $hold_ends script {name end} {expr {$name in [lmap pin $gate_enables {get_full_name $pin}]}}]
    set worst [worst_of $gate_ends]
    result c "hold to SRAM clock gate enables" \
        [expr {[dict size $gate_ends] == [llength $gate_enables] && $worst ne "" && [get_property $worst slack] >= 0.0}] \
        [format "%d of %d enables reached, worst slack %s ns" [dict size $gate_ends] [llength $gate_enables] \
             [expr {$worst eq "" ? "none" : [format %.3f [get_property $worst slack]]}]]
}

# The ring outputs clear only through their registers' clear pins, so
# both edges of that window are judged here: hold at the fast corner
# (e) and setup at the slow one (f), against the ports' budgets.
foreach {item check path_delay corner} {e hold min fast f setup max slow} {
    set ring_ends    [worst_ends $ring_second_stage [concat $ring_outputs $scan_outputs] $path_delay $corner]
    set worst        [worst_of $ring_ends]
    set ring_reached [dict size [dict filter $ring_ends script {name end} {expr {[string match ring_out* $name]}}]]
    if {$worst eq ""} {
        result $item "$check to ring ports" 0 "no path from the ring second stage"
        continue
    }
    set slack [get_property $worst slack]
    result $item "$check to ring ports" [expr {$slack >= 0.0 && $ring_reached == [llength $ring_outputs]}] \
        [format "worst slack %.3f ns at %s, %d of %d ring outputs and %d scan outputs reached" $slack \
             [get_full_name [get_property $worst endpoint]] $ring_reached [llength $ring_outputs] \
             [expr {[dict size $ring_ends] - $ring_reached}]]
    dict set worst_paths $item [list $ring_second_stage $path_delay $corner [get_property $worst endpoint]]
}

# ==================================================================
# Information
# ==================================================================

# Addresses and data are ignored while the chip selects are inactive,
# so the setup slacks are shown but not judged.
foreach {check name from pins path_delay corner} [list \
        setup "SRAM inputs"          $second_stage      $sram_inputs                          max slow \
        setup "mesh outputs"         $second_stage      $mesh_outputs                         max slow \
        setup "register D pins"      $second_stage      $data_pins                            max slow \
        setup "ring register D pins" $ring_second_stage $data_pins                            max slow] {
    set worst [worst_of [worst_ends $from $pins $path_delay $corner]]
    if {$worst eq ""} {
        info_line "$check to $name, $corner" "no path from the second stage"
    } else {
        info_line "$check to $name, $corner" [format "worst slack %.3f ns at %s" [get_property $worst slack] \
                                                [get_full_name [get_property $worst endpoint]]]
    }
}

# ==================================================================
# Worst paths
# ==================================================================

if {[info exists worst_paths]} {
    dict for {item path} $worst_paths {
        lassign $path from path_delay corner endpoint
        puts "\nworst path of ($item)"
        report_checks -from $from -to $endpoint -path_delay $path_delay -corner $corner \
            -fields {fanout} -digits 3
    }
}

finish
