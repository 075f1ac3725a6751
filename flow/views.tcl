# ------------------------------------------------------------------
# views.tcl  Abstract and timing views of the routed tile
# ------------------------------------------------------------------

# VIEW names the view: lef, or the corner of a timing view (slow or
# fast). Each timing view is written in a session with only its own
# corner loaded, because with both loaded a fast view takes the slow
# clock-to-output delays and hides hold misses at the top. VIEW_SDC is
# the constraints without set_driving_cell, which the model would
# otherwise count into every arc.

source flow/config.tcl

set view      $::env(VIEW)
set views_dir $pnr_dir/views
file mkdir $views_dir

read_db $pnr_dir/7_fix.odb

# ==================================================================
# Abstract
# ==================================================================

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    exit
}

# ==================================================================
# Timing model
# ==================================================================

if {![dict exists $liberty_files $view]} {
    error "no corner named $view"
}
foreach liberty [dict get $liberty_files $view] {
    read_liberty $liberty
}

set ::TILE_MODE        func
set ::CLK_PERIOD       $repair_period
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $pnr_dir/7_fix_$view.spef

write_timing_model -library_name ${design_top}_$view $views_dir/${design_top}_$view.lib
