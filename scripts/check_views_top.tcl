# ------------------------------------------------------------------
# check_views_top.tcl  Port slacks of a top from the tile's views
# ------------------------------------------------------------------

set corner    $::env(CHECK_CORNER)
set views     $::env(CHECK_VIEWS)
set tolerance $::env(CHECK_TOLERANCE)

# ==================================================================
# Flat result
# ==================================================================

# Every line must parse, and every group must have both checks
set flat    [dict create]
set channel [open $::env(CHECK_RESULT)]
set number  {[-+]?[0-9]+\.[0-9]+}
while {[gets $channel line] >= 0} {
    if {[regexp "^reference (\\w+) (\\S+) early ($number) late ($number)$" $line -> clock pin early late]} {
        set ::REFERENCE_EARLY($clock) $early
        set ::REFERENCE_LATE($clock)  $late
    } elseif {[regexp "^slack (\\w+) (setup|hold) ($number)$" $line -> group check slack]} {
        dict set flat $group $check $slack
    } else {
        error "unparsed line in $::env(CHECK_RESULT): $line"
    }
}
close $channel
source tests/handoff/port_groups.tcl
foreach clock $reference_clocks {
    if {![info exists ::REFERENCE_LATE($clock)]} {
        error "$::env(CHECK_RESULT) names no budget reference for $clock"
    }
}

# ==================================================================
# Top from the views
# ==================================================================

read_lef $::env(CHECK_TECH_LEF)
read_lef $views/neuro_tile.lef
read_liberty $::env(CHECK_CELL_LIBERTY)
read_liberty $::env(CHECK_LIBERTY)
read_verilog tests/handoff/top.v
link_design neuro_tile_top

set ::CLK_PERIOD $::env(CHECK_PERIOD)
read_sdc tests/handoff/top.sdc

# ==================================================================
# Comparison
# ==================================================================

set passed 0
set failed 0
foreach {group spec} $port_groups {
    lassign $spec clock direction ports
    foreach {check delay} {setup max hold min} {
        if {![dict exists $flat $group $check]} {
            puts "FAIL  $group $check: no flat slack"
            incr failed
            continue
        }
        set tile  [dict get $flat $group $check]
        set top   [group_slack $direction $ports $delay]
        set delta [expr {$top - $tile}]
        set state [expr {abs($delta) <= $tolerance ? "pass" : "FAIL"}]
        puts [format "%-4s  %-12s %-5s  flat %7.3f  views %7.3f  difference %+.3f ns" \
            $state $group $check $tile $top $delta]
        if {$state eq "pass"} {
            incr passed
        } else {
            incr failed
        }
    }
}
puts "views $corner: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
