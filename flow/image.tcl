# ------------------------------------------------------------------
# image.tcl  Layout picture of a stage's DEF
# ------------------------------------------------------------------

# IMAGE_DEF names the layout and IMAGE_FILE the picture

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $sram_masters {
    read_lef $sram_views/$sram.lef
}
read_def $::env(IMAGE_DEF)

# Supply straps and taps hide the cells at this scale
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
