# ------------------------------------------------------------------
# synth.tcl  gatesyn script for the flat tile netlist
# ------------------------------------------------------------------

# Inputs come from tools.mk through the environment
set_thread_count $::env(SYNTH_THREADS)

# ==================================================================
# Libraries
# ==================================================================

# The slow corner comes first because it sets the units. The SRAM
# views are run-time copies without the 0.04 ns pin limit.
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}

# The technology LEF gives the wire estimate, so no wire load model is used
read_lef {*}$::env(SYNTH_LEF)

# Cells the netlist must not use
#   clkbuf, clkinv, clkdlybuf   clock tree only
#   dlygate, dlymetal           hold repair in layout only
#   sdf, sedf                   scan flops, swapped in after the floorplan
#   edf                         enable flops, whose scan twin is 0.4 ns slower
#   dlclkp                      clock gate without a test enable
#   lpflow, probe, sparecell    power domains, probes and spares
set_dont_use {
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
    sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__macro_sparecell
}

set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# ==================================================================
# Design rules
# ==================================================================

# Registers keep their names, polarity and count, so the sign-off
# comparison with the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs rst_n ring_rst_n

# Units kept apart only for the count by unit
if {[info exists ::env(SYNTH_KEEP)]} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Defines of a derivative, none for the base
foreach name $::env(SYNTH_DEFINES) {
    read_rtl -define $name
}
read_rtl -top neuro_tile {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==================================================================
# Synthesis
# ==================================================================

set out $::env(SYNTH_OUT)
synthesize -stages $out/stages

write_netlist $out/neuro_tile.v

# ==================================================================
# Reports
# ==================================================================

report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_design_area            > $out/area.rpt
report_estimate -path_count 5 > $out/estimate.rpt

# Timing at each period of interest; constraints read after synthesis
# change only the reports.
foreach period $::env(REPORT_PERIODS) {
    set ::env(CLK_PERIOD) $period
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
    report_checks -path_count 10 -group_path_count 5 -digits 3 > $out/timing_$period.rpt
    report_wns -digits 3                                       >> $out/timing_$period.rpt
    report_tns -digits 3                                       >> $out/timing_$period.rpt
}
