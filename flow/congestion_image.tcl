# ------------------------------------------------------------------
# congestion_image.tcl  Global-route congestion map of a stage
# ------------------------------------------------------------------

# IMAGE_DEF names the placed layout and IMAGE_FILE the picture. The map
# comes from OpenROAD's own global router, on the layer adjustments of
# the flow, and its usage per gcell goes to IMAGE_FILE.csv.

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $sram_masters {
    read_lef $sram_views/$sram.lef
}
read_def $::env(IMAGE_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A clock net's non-default rule stopped the router's maze stage on
# the compact tile (GRT-0183, heap underflow), and a second try in the
# same session fails, so the map is made without the rules
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(IMAGE_FILE).csv

set die [[ord::get_db_block] getDieArea]
save_image -width 1400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
