# ------------------------------------------------------------------
# spare_image.tcl  Picture of the spare clusters of a layout
# ------------------------------------------------------------------

# IMAGE_DEF names the layout and IMAGE_FILE the picture. The spares
# are highlighted over the placement, without wires.

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $sram_masters {
    read_lef $sram_views/$sram.lef
}
read_def $::env(IMAGE_DEF)

select -type Inst -name spare_* -highlight 0

set die [[ord::get_db_block] getDieArea]
save_image -width 1400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
