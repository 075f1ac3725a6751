# ------------------------------------------------------------------
# scan_swap.tcl  Mux-D scan flops in place of plain flops
# ------------------------------------------------------------------

# Sourced by the floorplan stage once the outline and rows stand

set scan_enable [[$block findBTerm scan_en] getNet]
set swap_report [open $pnr_dir/reports/1_scan_swap.rpt w]

# ==================================================================
# Flops and their clocks
# ==================================================================

set flops  {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[scan_twin [$inst getMaster]] eq ""} {
        continue
    }
    lappend flops $inst
    dict set domain $inst [clock_root [clock_pin $inst]]
}

# ==================================================================
# Flops that stay plain
# ==================================================================

# Reset synchronizers, by name, and the first stage of every data
# synchronizer: a flop whose data comes straight from a flop of the
# other clock. A scan mux there would put logic on the crossing, and
# the chain would carry the first stage's output to a second load.
set keep_plain [dict create]
foreach inst $flops {
    foreach pattern $scan_keep_plain {
        if {[string match $pattern [$inst getName]]} {
            dict set keep_plain $inst "reset synchronizer"
        }
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    set net [$data getNet]
    foreach iterm [$net getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $domain $source]
                && [dict get $domain $source] ne [dict get $domain $inst]} {
            dict set keep_plain $inst "synchronizer first stage"
        }
    }
}

# ==================================================================
# Swap
# ==================================================================

# The twin takes the flop's name and nets, its scan enable goes to
# scan_en, and its scan input waits for the stitching.
set swapped 0
foreach inst $flops {
    if {[dict exists $keep_plain $inst]} {
        continue
    }
    set name [$inst getName]
    set twin [scan_twin [$inst getMaster]]
    $inst rename "$name.plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts $swap_report [format "%-28s %6d" "flops" [llength $flops]]
puts $swap_report [format "%-28s %6d" "swapped to scan flops" $swapped]
puts $swap_report [format "%-28s %6d" "kept plain" [dict size $keep_plain]]
dict for {inst reason} $keep_plain {
    puts $swap_report [format "  %-60s %s" [$inst getName] $reason]
}
close $swap_report
