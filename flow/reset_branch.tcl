# ------------------------------------------------------------------
# reset_branch.tcl  Core reset branch to the SRAM select registers
# ------------------------------------------------------------------

# The core reset asserts on a clk edge, and the registers behind the
# SRAM chip selects and write enables must clear early enough for those
# pins to settle before the next edge. Their clear and preset pins get
# a net of their own, split from the reset tree at the synchronizer
# before any repair. Slew repair otherwise strings the whole tree of
# 2,200 pins into one chain of buffers, which reached them 5.2 ns after
# the edge (Record 8).

# Registers that reach an SRAM select or write enable through logic
proc sram_control_registers {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {csb0 csb1 web0}} {
                lappend nets [$iterm getNet]
            }
        }
    }

    set seen      [dict create]
    set registers [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set registers [$inst getName] $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $registers]
}

# Clear and preset pins of those registers
proc reset_branch_pins {} {
    set pins {}
    foreach inst [sram_control_registers] {
        foreach name {RESET_B SET_B} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/$name]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no clear or preset pin behind the SRAM selects"
    }
    return $pins
}

# Timing repair removes buffers that it did not place and merges their
# nets, so the two root buffers are kept from it. Their output nets are
# still buffered for slew.
proc keep_buffer {buffer} {
    if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
    }
    [$::block findInst $name] setDoNotTouch 1
}

# Branch and tree nets, after the first global placement. The
# synchronizer's last stage then drives two buffers beside it, one for
# the branch and one for all other clear and preset pins.
proc split_reset_branch {} {
    set source  [lindex [get_cells {u_core_reset.reset_stage2_n*}] 0]
    set inst    [$::block findInst [get_full_name $source]]
    set net     [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    set place   [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]

    set branch  [reset_branch_pins]
    keep_buffer [insert_buffer -buffer_cell $::reset_branch_buffer -load_pins $branch -location $place \
                     -buffer_name reset_branch -net_name reset_branch]

    set tree {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match reset_branch* [[$iterm getInst] getName]]} {
            lappend tree [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    keep_buffer [insert_buffer -buffer_cell $::reset_branch_buffer -load_pins $tree -location $place \
                     -buffer_name reset_tree -net_name reset_tree]
    puts "reset branch: [llength $branch] clear and preset pins, [llength $tree] on the tree"
}

# Bound on the branch from the synchronizer, which every repair keeps.
# Slew repair alone strings the branch across the die with buffers as
# small as clkbuf_1, 5.1 ns from its root to bank 3. The bound leaves
# out clock latency, because the falling edge at a preset pin is no
# timing check and would be held to the bound from the clock's source.
proc bound_reset_branch {} {
    set_max_delay $::reset_branch_bound -ignore_clock_latency \
        -from [get_pins {u_core_reset.reset_stage2_n*/CLK}] -to [reset_branch_pins]
}
