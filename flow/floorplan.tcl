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

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# scan flops
# The swap comes before sizing, so that the outline is measured with the scan
# flops that the layout will hold.
if {$::env(SCAN)} {
    source flow/scan.tcl
    scan_swap_flops
    scan_join_gate_enables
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

# spare cells, which placement adds
source flow/spares.tcl
set spare_area [spare_area]
set cell_area [expr {$cell_area + $spare_area}]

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

# SRAM row
# The seven macros stand in one row along the north edge, west to east: J0 J1,
# J2 J3, the store, E0 E1. Each pair faces across a channel, J2 abuts J1 and
# E0 abuts the store, and the store's pins face the channel east of J3.
set bank_width 16.72
set bank_height 84.0
set store_height 42.0
set channel $::env(CHANNEL)
set row_width [expr {7.0 * $bank_width + 4.0 * $channel}]
set least_height [expr {$bank_height + $::env(MIN_ROW_WIDTH)}]
if {$core_height < $least_height || $core_width < $row_width} {
    puts "Warning: [format %.1f $cell_area] um2 of cells give a core of [format %.1f $core_width] x [format %.1f $core_height] um, under the SRAM row's [format %.1f $row_width] x [format %.1f $least_height]; the outline is widened to fit it, below the target utilization"
    set core_height [expr {max($core_height, $least_height)}]
    set core_width [expr {max($core_width, $row_width, $aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin)}]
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
puts "Floorplan: cells [format %.1f $cell_area] um2 ([format %.1f $spare_area] of spares), macros [format %.1f $macro_area] um2, die [format %.3f $die_urx] x [format %.3f $die_ury] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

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
            dict lappend banks j$bank $inst
        } elseif {[regexp -nocase -- $::env(ELIMINATION_PATTERN) $tail -> bank]} {
            dict lappend banks e$bank $inst
        } else {
            error "SRAM $name is neither a Jacobian nor an elimination bank"
        }
    }
    foreach key {j0 j1 j2 j3 e0 e1 store} {
        if {![dict exists $banks $key] || [llength [dict get $banks $key]] != 1} {
            error "this floorplan holds one lane and one junction store, and finds [expr {[dict exists $banks $key] ? [llength [dict get $banks $key]] : 0}] SRAMs for $key"
        }
    }
    return $banks
}

proc put_macro {inst x y orient {abut 0}} {
    if {!$abut} {
        set x [expr {$::core_llx + [snap_up [expr {$x - $::core_llx}] $::site_width]}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-4s at %.3f %.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
    return [um [$box xMax]]
}

# A mirrored bank (MY) has its pins on its east edge. A macro after a channel
# starts on a site, and an abutting one exactly on its neighbour's edge, since
# a sliver between the two M4 obstructions breaks the spacing rule.
set banks [find_banks]
set north_y [expr {$core_lly + [snap [expr {$core_height - $bank_height}] $step]}]
set store_y [expr {$core_lly + [snap [expr {$core_height - $store_height}] $step]}]
set x $core_llx
set x [put_macro [dict get $banks j0] $x $north_y MY]
set x [put_macro [dict get $banks j1] [expr {$x + $channel}] $north_y R0]
set x [put_macro [dict get $banks j2] $x $north_y MY 1]
set x [put_macro [dict get $banks j3] [expr {$x + $channel}] $north_y R0]
set x [put_macro [dict get $banks store] [expr {$x + $channel}] $store_y R0]
set x [put_macro [dict get $banks e0] $x $north_y MY 1]
set x [put_macro [dict get $banks e1] [expr {$x + $channel}] $north_y R0]

# rows over the SRAM row
# The north banks sit up to one step below the core's upper edge. Rows left
# over them are cut back to their part east of E1, since cells placed there
# would lie far from the logic under the row and from every spare group,
# beyond the 22 um that the floorplan check allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_top [expr {round(($north_y + $bank_height) * $dbu)}]
set row_east [expr {round(($x + $::env(ROW_HALO_X)) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bank_top} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set origin_x [lindex [$row getOrigin] 0]
    set skip [expr {($row_east - $origin_x + $spacing - 1) / $spacing}]
    set count [expr {[$row getSiteCount] - $skip}]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site [expr {$origin_x + $skip * $spacing}] [$box yMin] $orient HORIZONTAL \
            $count $spacing
    }
}

# rows and taps
# Rows stop 0.54 um short of a macro's side, or their rails run into its
# obstruction and the router finds shorts there. The SRAM grid's halo is a row
# narrower below the macros (flow/pdn.tcl), so that the core's M5 straps still
# cross the last rail there and give it vias.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(ROW_HALO_X) \
    -halo_width_y $::env(ROW_HALO_Y)

# pins
# The assembly link enters from the south, and the clocks, resets, command
# streams and scan come in from the north, over channels and macros alike on
# the upper vertical layers.
proc ports_matching {patterns} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
                break
            }
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [ports_matching $::env(NORTH_PINS)] -region top:*
set_io_pin_constraint -pin_names [ports_matching $::env(SOUTH_PINS)] -region bottom:*
place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V)

# power grid
source flow/pdn.tcl

save_step floorplan
