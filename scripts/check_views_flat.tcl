# ------------------------------------------------------------------
# check_views_flat.tcl  Port slacks of the routed tile, flat
# ------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set views  $::env(CHECK_VIEWS)

# ==================================================================
# Design
# ==================================================================

read_liberty $::env(CHECK_CELL_LIBERTY)
foreach liberty $::env(CHECK_SRAM_LIBERTY) {
    read_liberty $liberty
}
read_verilog $views/neuro_tile.v
link_design neuro_tile

switch -glob $corner {
    ss* {set rc max}
    tt* {set rc nom}
    ff* {set rc min}
    default {error "no RC for the corner $corner"}
}
read_spef $views/neuro_tile_rc_$rc.spef

set ::TILE_MODE        func
set ::CLK_PERIOD       $::env(CHECK_PERIOD)
set ::clock_tree_built 1
read_sdc constraints/neuro_tile.sdc

# ==================================================================
# Budget reference
# ==================================================================

# The register whose clock pin each clock's port budgets count from,
# as the constraints chose it
source tests/handoff/port_groups.tcl

set result [open $::env(CHECK_RESULT) w]
foreach clock $reference_clocks {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "expected one reference register for $clock, found [llength $chosen]"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    puts $result [format "reference %s %s early %.6f late %.6f" $clock [get_full_name $reference] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# ==================================================================
# Port groups
# ==================================================================

foreach {group spec} $port_groups {
    lassign $spec clock direction ports
    foreach {check delay} {setup max hold min} {
        puts $result [format "slack %s %s %.6f" $group $check [group_slack $direction $ports $delay]]
    }
}
close $result
