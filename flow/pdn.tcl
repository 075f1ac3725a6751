# ------------------------------------------------------------------
# pdn.tcl  Supply nets, rails and straps
# ------------------------------------------------------------------

source flow/config.tcl
set stage_input $pnr_dir/1_floorplan.odb
source flow/setup.tcl

# ==================================================================
# Supply nets
# ==================================================================

# The SRAMs' vccd1 and vssd1 join the cells' supplies
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ==================================================================
# Core grid
# ==================================================================

# met1 rails in the rows, met4 straps up and met5 straps across. The
# met5 straps are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ==================================================================
# SRAM grid
# ==================================================================

# Core met4 straps stop at the halo. The met5 straps run on over the
# macro and drop onto the met4 ring at its east and west edges.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary

add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ==================================================================
# Checks
# ==================================================================

check_supplies
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_stage 2_pdn
