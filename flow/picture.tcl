# Picture of a layout from its DEF, rendered offscreen
# The supply grid and the two lowest metals are left out, so that the cells'
# placement and the signal routing stay visible.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.2 \
    -display_option {Layers/M1 false} -display_option {Layers/V1 false} -display_option {Layers/M2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
