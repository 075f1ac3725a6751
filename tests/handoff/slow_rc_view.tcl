# ------------------------------------------------------------------
# slow_rc_view.tcl  Fast view written on the slow corner's SPEF
# ------------------------------------------------------------------

# A bad view that the read-back check must fail: fast cells on max
# RC, so its clock tree and clock-to-output are the slow extraction's.
# A session with both corners loaded refuses to write a model without
# a named scene, and with one writes it right.

source flow/config.tcl
set_thread_count $thread_count

read_db $::env(VIEWS_DB)
foreach liberty [dict get $liberty_files fast] {
    read_liberty $liberty
}
read_spef $::env(VIEWS_DIR)/${design_top}_rc_max.spef

set ::TILE_MODE        func
set ::CLK_PERIOD       $::env(VIEWS_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name ${design_top}_ff_n40C_1v95 $::env(VIEWS_LIB)
