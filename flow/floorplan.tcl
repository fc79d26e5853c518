# Floorplan of bts: outline, SRAM columns, rows, pins and power grid
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# scan flops
# The swap comes before sizing, so that the outline is measured with the scan
# flops that the layout will hold.
if {$::env(SCAN)} {
    source flow/scan.tcl
    scan_swap_flops
}

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand every TAP_DISTANCE in every row, about 0.3% of the core, which
# the outline counts with the cells and macros.
set tap_share 0.003
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set placed_area [expr {$cell_area * (1.0 + $::env(REPAIR_GROWTH) / 100.0)}]
set core_area [expr {($placed_area + $macro_area) / ($utilization - $tap_share)}]

# outline
# The die is DIE_ASPECT times as wide as it is tall, and the core lies
# CORE_MARGIN inside it, so (aspect * h - 2m) * (h - 2m) = core area.
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_width [expr {$aspect * $die_height - 2.0 * $margin}]

# SRAM columns
set jac_width 16.72
set jac_height 84.0
set store_height 42.0
set halo $::env(MACRO_HALO)
set min_gap [expr {$::env(MIN_ROW_WIDTH) + 2.0 * $halo}]
set channel $::env(PAIR_CHANNEL)
if {$channel < $min_gap} {
    error "PAIR_CHANNEL $channel leaves rows under $::env(MIN_ROW_WIDTH) um"
}
set pair_width [expr {2.0 * $jac_width + $channel}]

# The stack of a Jacobian and an elimination bank needs two macro heights and
# the keep-out, and the width needs four pairs, the store and four gaps.
set least_height [expr {2.0 * $jac_height + $::env(STACK_KEEPOUT)}]
set least_width [expr {4.0 * $pair_width + $jac_width + 4.0 * $min_gap}]
if {$core_height < $least_height || $core_width < $least_width} {
    puts "Warning: ${cell_area} um2 of cells give a core of [format %.1f $core_width] x [format %.1f $core_height] um, under the SRAM columns' [format %.1f $least_width] x [format %.1f $least_height]; the outline is widened to fit them, below the target utilization"
    set core_height [expr {max($core_height, $least_height)}]
    set core_width [expr {max($core_width, $least_width, $aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin)}]
    set core_height [expr {max($core_height, ($core_width + 2.0 * $margin) / $aspect - 2.0 * $margin)}]
}

# Rows are 0.27 um and M4 tracks 0.048 um apart, so macro corners step in
# 2.16 um from the core's lower edge, and the north banks sit up to one step
# below the core's upper edge.
set step 2.16
set site_width 0.054
set row_height 0.27
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_height + $row_height / 2.0}] $row_height]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin}]
set die_ury [expr {$core_ury + $margin}]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $::env(SITE)
source $::env(TRACKS)
set_layers
puts "Floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, die [format %.3f $die_urx] x [format %.3f $die_ury] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

# SRAM instances by query
proc find_banks {} {
    set banks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x64"} {
            dict lappend banks store $inst
            continue
        }
        if {$master ne "fakeram_256x128"} {
            continue
        }
        if {![regexp -nocase -- $::env(LANE_PATTERN) $name -> lane]} {
            error "no lane index in the SRAM name $name"
        }
        set tail [string range $name [string first $lane $name] end]
        if {[regexp -nocase -- $::env(JACOBIAN_PATTERN) $tail -> bank]} {
            dict lappend banks "j $lane $bank" $inst
        } elseif {[regexp -nocase -- $::env(ELIMINATION_PATTERN) $tail -> bank]} {
            dict lappend banks "e $lane $bank" $inst
        } else {
            error "SRAM $name is neither a Jacobian nor an elimination bank"
        }
    }
    dict for {key insts} $banks {
        if {$key ne "store" && [llength $insts] != 1} {
            error "[llength $insts] SRAMs match bank $key"
        }
    }
    return $banks
}

proc put_macro {inst x y orient} {
    set x [expr {$::core_llx + [snap [expr {$x - $::core_llx}] $::site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-4s at %.3f %.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

set banks [find_banks]
set lanes [lsort -unique [lmap key [dict keys $banks] { if {$key eq "store"} continue; lindex $key 1 }]]
if {[llength [dict get $banks store]] != 1 || [llength $lanes] != 2} {
    error "this floorplan holds two lanes and one junction store, the netlist has lanes {$lanes}"
}

# The free width goes equally to the four gaps: outer pair, inner pair,
# store, inner pair, outer pair.
set gap [expr {($core_width - 4.0 * $pair_width - $jac_width) / 4.0}]
set gap [snap $gap $site_width]
set north_y [expr {$core_lly + [snap [expr {$core_height - $jac_height}] $step]}]
set south_y $core_lly
set lane_x [dict create]
dict set lane_x 0 outer $core_llx
dict set lane_x 0 inner [expr {$core_llx + $pair_width + $gap}]
dict set lane_x 1 outer [expr {$core_urx - $pair_width}]
dict set lane_x 1 inner [expr {$core_urx - 2.0 * $pair_width - $gap}]
set store_x [expr {$core_llx + [snap [expr {($core_width - $jac_width) / 2.0}] $site_width]}]
set store_y [expr {$core_lly + [snap [expr {$core_height - $store_height}] $step]}]

# Each pair faces its channel: the west bank is mirrored so that its pins,
# on the left edge of the master, face east.
set position 0
foreach lane [lsort $lanes] {
    set outer [dict get $lane_x $position outer]
    set inner [dict get $lane_x $position inner]
    set right [expr {$jac_width + $channel}]
    put_macro [dict get $banks "j $lane 0"] $outer $north_y MY
    put_macro [dict get $banks "j $lane 1"] [expr {$outer + $right}] $north_y R0
    put_macro [dict get $banks "j $lane 2"] $inner $north_y MY
    put_macro [dict get $banks "j $lane 3"] [expr {$inner + $right}] $north_y R0
    put_macro [dict get $banks "e $lane 0"] $outer $south_y MY
    put_macro [dict get $banks "e $lane 1"] [expr {$outer + $right}] $south_y R0
    incr position
}
put_macro [dict get $banks store] $store_x $store_y R0

# keep-out between stacked banks
# The rows in the gap over an elimination bank are cut away and a placement
# blockage covers it: its pieces would be too short for taps, and cells there
# would only crowd the channel's mouth.
proc cut_rows_in {xlo ylo xhi yhi} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $yhi || [$box yMax] <= $ylo || [$box xMin] >= $xhi || [$box xMax] <= $xlo} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set row_xlo [$box xMin]
        set row_xhi [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        if {$xlo > $row_xlo} {
            set sites [expr {($xlo - $row_xlo) / $spacing}]
            odb::dbRow_create $block ${name}_west $site $row_xlo $y $orient HORIZONTAL $sites $spacing
        }
        if {$xhi < $row_xhi} {
            set start [expr {$row_xlo + (($xhi - $row_xlo + $spacing - 1) / $spacing) * $spacing}]
            set sites [expr {($row_xhi - $start) / $spacing}]
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $spacing
        }
    }
}

foreach lane [lsort $lanes] {
    foreach bank {0 1} {
        set lower [[dict get $banks "e $lane $bank"] getBBox]
        set upper [[dict get $banks "j $lane $bank"] getBBox]
        set keepout [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
        odb::dbBlockage_create $block {*}$keepout
        cut_rows_in {*}$keepout
    }
}

# rows and taps
# Rows stop two rows short of a macro's upper and lower edge, since the last
# rail there gets no via up where the SRAM grid ends the M5 straps.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo \
    -halo_width_y [expr {2 * $halo}]

# pins
# The assembly link enters from the south between the elimination stacks, and
# the clocks, resets, command streams and scan come in from the north over the
# store and the gaps beside it.
set north_start [expr {[dict get $lane_x 0 inner] + $pair_width}]
set north_end [dict get $lane_x 1 inner]
set south_start [expr {$core_llx + $pair_width}]
set south_end [expr {$core_urx - $pair_width}]
set north_ports {}
foreach pattern $::env(NORTH_PINS) {
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend north_ports [$port getName]
        }
    }
}
set south_ports {}
foreach pattern $::env(SOUTH_PINS) {
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend south_ports [$port getName]
        }
    }
}
set north_ports [lsort -unique $north_ports]
set_io_pin_constraint -pin_names $north_ports -region top:$north_start-$north_end
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_start-$south_end
place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V)

# power grid
source flow/pdn.tcl

save_step floorplan
