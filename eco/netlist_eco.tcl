# Functional ECO of a patched netlist on a routed database (doc/eco.rst)
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl

set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : [file join $build final $design.odb]}]
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "netlist_eco"}]
set eco_folder [file join $build $eco_step]
file mkdir $eco_folder

read_db $eco_start
read_constraints
set_layers
set block [ord::get_db_block]

# start cells that the patch rewires
set rewired [dict create]
set report [open $::env(ECO_PATCH_REPORT)]
foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "rewired"} {
        dict set rewired [lindex $line 1] 1
    }
}
close $report

# Every start cell but fill is fixed, and all but the rewired ones go under
# dont_touch for the netlist update, so that the gates the copied cones
# replace stay in place instead of being removed.
set start_cells {}
set found 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    lappend start_cells $inst
    $inst setPlacementStatus FIRM
    if {[dict exists $rewired [string map {\\ ""} [$inst getName]]]} {
        incr found
    } else {
        $inst setDoNotTouch 1
    }
}
if {$found != [dict size $rewired]} {
    error "only $found of [dict size $rewired] rewired start cells are in the database"
}
puts "ECO: [llength $start_cells] start cells fixed, $found of them rewired"

# netlist update, placement and incremental routing
set eco_netlist $::env(ECO_NETLIST)
run_hook eco_netlist

# Repair may size and buffer only the new cells and their nets, so every start
# cell is under dont_touch while they are placed, repaired and routed.
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
run_hook eco_place

# repair of the new cones on global-route wires
estimate_parasitics -global_routing
puts "ECO placed: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
repair_electrical
repair_timing -setup -setup_margin $::env(ECO_NETLIST_SETUP_MARGIN) -skip_pin_swap
estimate_parasitics -global_routing
puts "ECO repaired: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

run_hook eco_route
# Spare gates and ties keep their dont_touch, so that later repair leaves
# the unused ones alone; a spare that the patch used has left its tie net.
foreach inst $start_cells {
    if {![string match spare_* [$inst getName]] || [regexp {^SDF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
    }
}

# fill, supplies and the start cells' status as before
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $eco_folder $design.spef]
read_spef [file join $eco_folder $design.spef]
write_verilog [file join $eco_folder $design.v]
report_step $eco_step
save_step $eco_step
