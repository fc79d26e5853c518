# Placement of bts
source flow/setup.tcl
open_step floorplan

# global placement
set pad $::env(PLACE_PAD)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $pad -pad_right $pad

# scan chains
# Flops are stitched by location once they have one, then placement runs again
# from there so that the chain wires count.
if {$::env(SCAN)} {
    source flow/scan.tcl
    scan_stitch_chains
    # The scan output buffers are new instances, which the grid's supply
    # rules reach only when they are applied again.
    global_connect
    global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -pad_left $pad -pad_right $pad
}

# SRAM clock gates
# Each macro's clock gate stands beside the macro's clock pin, in the channel
# that the pins face, so that the gated clock has no wire to speak of and the
# tree balances the gate's input against the registers around the bank.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            set gate [$term getInst]
        }
    }
    if {$gate eq ""} {
        error "the clock of [$inst getName] comes from no clock gate"
    }
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $width - $height}]
    } else {
        set x [expr {[$box xMax] + $height}]
    }
    $gate setLocation $x [expr {$y - $height / 2}]
    $gate setPlacementStatus PLACED
    incr placed
}
puts "Placed $placed macro clock gates at their macros"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_electrical

# spare cells
source flow/spares.tcl
spare_insert

# legal placement
# The padding keeps cells apart for pin access. Channel rows run up to the
# SRAMs, so the macros and the end taps beside them get none.
set_placement_padding -global -left $pad -right $pad
set_placement_padding -masters [list fakeram_256x128 fakeram_256x64 $::env(TAP_CELL)] -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_step place
save_step place
