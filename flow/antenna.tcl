# ------------------------------------------------------------------
# antenna.tcl  Antenna ratios near their limits in a DEF
# ------------------------------------------------------------------

# ANTENNA_DEF names the layout and ANTENNA_LIST the table written.
# With ANTENNA_STRICT set, a ratio over its limit fails the run.

source flow/config.tcl

set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach sram $sram_masters {
    read_lef $sram_views/$sram.lef
}
read_def $::env(ANTENNA_DEF)

# Every ratio within the repair margin of its limit is listed for the
# fix stage, and those at 90% or more are counted.
set near_share   [expr {1.0 - $antenna_margin / 100.0}]
set report_share 0.90

set full_report [file rootname $::env(ANTENNA_LIST)].rpt
set violations  [check_antennas -verbose -report_file $full_report]

# ==================================================================
# Ratios near their limits
# ==================================================================

set report [open $full_report]
set table  [open $::env(ANTENNA_LIST) w]
puts $table [join {net pin layer ratio limit rule} "\t"]
set near_count 0
set high_count 0
while {[gets $report line] >= 0} {
    set line [string trim $line]
    switch -glob -- $line {
        "Net:*" {
            regexp {^Net:\s+(\S+)} $line -> net
        }
        "Pin:*" {
            regexp {^Pin:\s+(\S+)} $line -> pin
        }
        "Layer:*" {
            regexp {^Layer:\s+(\S+)} $line -> layer
        }
        "Partial area ratio:*" -
        "Cumulative area ratio:*" {
            scan $line "%*s %*s %*s %f" ratio
        }
        "Required ratio:*" {
            regexp {^Required ratio:\s+([0-9.]+)\s+\(([^)]+)\)} $line -> limit rule
            if {$limit > 0 && $ratio >= $near_share * $limit} {
                puts $table [join [list $net $pin $layer $ratio $limit $rule] "\t"]
                incr near_count
                if {$ratio >= $report_share * $limit} {
                    incr high_count
                }
            }
        }
    }
}
close $report
close $table

# The full report holds every net and runs to over 100 MB
file delete $full_report

puts "antenna: $violations violations, $high_count ratios at [expr {round($report_share * 100)}]% of their limit or more,\
      $near_count at [expr {round($near_share * 100)}]% or more"
if {[info exists ::env(ANTENNA_STRICT)] && $violations > 0} {
    error "$violations antenna violations remain, see $::env(ANTENNA_LIST)"
}
