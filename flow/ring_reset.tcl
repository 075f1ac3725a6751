# ------------------------------------------------------------------
# ring_reset.tcl  Ring reset synchronizer rewired for clocked assertion
# ------------------------------------------------------------------

# The layouts are built from RTL whose ring reset synchronizer asserts
# through its flops' clear pins. The mend feeds ring_rst_n to the first
# flop's data pin instead and ties both clear pins to the constant one
# that fed it, which is the synchronizer of rtl/. It moves no cell and
# returns the two nets whose pins changed.
proc mend_ring_reset {} {
    set block [ord::get_db_block]

    # Synchronizer flops, found by their clear pin
    set stages {}
    foreach stage {1 2} {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match "u_ring_reset.reset_stage${stage}_n*" [$inst getName]]
                && [$inst findITerm RESET_B] ne "NULL"} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "ring reset mend: [llength $found] flops with a clear pin for stage $stage, want 1"
        }
        lappend stages [lindex $found 0]
    }
    lassign $stages first second

    set data_pin   [$first findITerm D]
    set tie_net    [$data_pin getNet]
    set reset_net  [[$first findITerm RESET_B] getNet]
    if {$tie_net eq "NULL" || $reset_net eq "NULL" || [[$second findITerm RESET_B] getNet] ne $reset_net} {
        error "ring reset mend: the synchronizer is not wired as the frozen RTL builds it"
    }

    # The first flop's data must be a tie cell's constant one
    set tie_driver ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![string match */HI $tie_driver] || [llength [$tie_net getITerms]] != 2} {
        error "ring reset mend: [$tie_net getName] is not a tie cell's HI to one data pin"
    }

    # Rewire
    set first_reset  [$first findITerm RESET_B]
    set second_reset [$second findITerm RESET_B]
    foreach iterm [list $data_pin $first_reset $second_reset] {
        $iterm disconnect
    }
    $data_pin connect $reset_net
    $first_reset connect $tie_net
    $second_reset connect $tie_net

    puts "ring reset mend: [$reset_net getName] to [$first getName]/D, [$tie_net getName] from $tie_driver\
          to the clear pins of both flops"
    return [list [$tie_net getName] [$reset_net getName]]
}
