# Picture of a layout from its DEF: cells, macros and pins, rendered offscreen
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Nets/* false} $::env(IMAGE)
