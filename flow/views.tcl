# ------------------------------------------------------------------
# views.tcl  Hand-off views of a routed tile revision
# ------------------------------------------------------------------

# VIEW names the view: lef, netlist, spef, sdc_func, sdc_shift, or the
# corner of a timing view. VIEWS_DB is the revision's routed database,
# VIEWS_DIR its views folder and VIEWS_PERIOD its clk period. The SPEF
# of each corner lies in VIEWS_DIR before the timing views are written.

source flow/config.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set period    $::env(VIEWS_PERIOD)
set_thread_count $thread_count
file mkdir $views_dir

read_db $::env(VIEWS_DB)

# ==================================================================
# Corners
# ==================================================================

dict set liberty_files typical [list $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
foreach sram $sram_masters {
    dict lappend liberty_files typical $sram_views/$sram.lib
}

# Cell library and extraction model of each timing view
set view_corners {
    ss_100C_1v60 {library slow    rc max}
    tt_025C_1v80 {library typical rc nom}
    ff_n40C_1v95 {library fast    rc min}
}

proc corner_spef {corner} {
    return $::views_dir/${::design_top}_rc_[dict get $::view_corners $corner rc].spef
}

proc read_corner_libraries {corner {scene ""}} {
    set library [dict get $::view_corners $corner library]
    foreach liberty [dict get $::liberty_files $library] {
        if {$scene eq ""} {
            read_liberty $liberty
        } else {
            read_liberty -corner $scene $liberty
        }
    }
}

# ==================================================================
# Abstract and netlists
# ==================================================================

switch -glob $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
        exit
    }
    netlist {
        # Taps and fill have no logic, so the netlist for timing leaves
        # them out. The netlist with supplies keeps every cell.
        set physical [concat [list $tap_master] $fill_cells]
        write_verilog -remove_cells $physical $views_dir/$design_top.v
        write_verilog -include_pwr_gnd $views_dir/${design_top}_pg.v
        exit
    }
    spef {
        # Typical RC with sign-off's rules and cut resistances in ohms,
        # as the fix stage extracts max and min. The database keeps its
        # own resistances.
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
        set tech  [ord::get_db_tech]
        foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [$tech findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 typical
        extract_parasitics -ext_model_file $rules
        write_spef [corner_spef tt_025C_1v80]
        exit
    }
}

# ==================================================================
# Constraints of each mode
# ==================================================================

# Written with every corner loaded, so that the register that the port
# budgets count from is the one nearest the mean arrival at all three.
# The written file holds plain SDC, with that register's clock pin.
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
    define_corners {*}[dict keys $view_corners]
    foreach corner [dict keys $view_corners] {
        read_corner_libraries $corner $corner
    }
    foreach corner [dict keys $view_corners] {
        read_spef -corner $corner [corner_spef $corner]
    }
    set ::TILE_MODE        $mode
    set ::CLK_PERIOD       $period
    set ::clock_tree_built 1
    read_sdc $sdc_file
    write_sdc -digits 4 $views_dir/${design_top}_$mode.sdc
    exit
}

# ==================================================================
# Timing model
# ==================================================================

# One corner per session: with several loaded, a fast view takes the
# slow clock-to-output delays and hides hold misses at the top.
# VIEWS_SDC is the constraints without set_driving_cell, which the
# model would otherwise count into every arc.
if {![dict exists $view_corners $view]} {
    error "no view named $view"
}
read_corner_libraries $view
read_spef [corner_spef $view]

set ::TILE_MODE        func
set ::CLK_PERIOD       $period
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name ${design_top}_$view $views_dir/${design_top}_$view.lib
