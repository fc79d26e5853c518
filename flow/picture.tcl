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

# spare cells
# SPARE_IMAGE asks for a second picture with the spares in red over the other
# cells in grey, without nets, fill or wires. Selection needs the GUI, which
# gui::show opens offscreen and closes again once the picture is saved.
if {[info exists ::env(SPARE_IMAGE)] && $::env(SPARE_IMAGE) ne ""} {
    set spares [llength [get_cells -quiet $::env(SPARE_PREFIX)*]]
    if {$spares == 0} {
        error "no instance in $::env(DEF) starts with $::env(SPARE_PREFIX)"
    }
    gui::show {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/*" visible false
        select -type Inst -name $::env(SPARE_PREFIX)* -highlight 4
        save_image -resolution 0.2 $::env(SPARE_IMAGE)
    } false
    puts "Spare picture: $spares instances highlighted"
}

# changed wires of a metal-only ECO
# CHANGED_IMAGE asks for a picture with the nets of CHANGED_NETS (a name a
# line) in yellow and the spares they reach in red, over the cells in grey.
if {[info exists ::env(CHANGED_IMAGE)] && $::env(CHANGED_IMAGE) ne ""} {
    set listing [open $::env(CHANGED_NETS)]
    set names [lsearch -all -inline -not [split [read $listing] "\n"] ""]
    close $listing
    set found [llength [get_nets -quiet $names]]
    if {$found != [llength $names]} {
        error "$found of [llength $names] changed nets are in $::env(DEF)"
    }
    gui::show {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/*" visible false
        foreach name $names {
            select -type Net -name $name -highlight 3
        }
        foreach inst [get_cells -quiet -of_objects [get_nets $names]] {
            if {[string match $::env(SPARE_PREFIX)* [get_full_name $inst]]} {
                select -type Inst -name [get_full_name $inst] -highlight 4
            }
        }
        save_image -resolution 0.2 $::env(CHANGED_IMAGE)
    } false
    puts "Changed picture: $found nets highlighted"
}
