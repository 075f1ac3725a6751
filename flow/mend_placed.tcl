# ------------------------------------------------------------------
# mend_placed.tcl  Ring reset mend on the placed layout
# ------------------------------------------------------------------

# The fix stage mends the routed layout. This copy of the placed one
# is for the checks that judge placement against rtl/.
source flow/config.tcl
set stage_input $pnr_dir/4_scan.odb
source flow/setup.tcl
source flow/ring_reset.tcl

mend_ring_reset
write_stage 4_mend
