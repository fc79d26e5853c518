# Routing of the changed nets of a metal-only ECO in a scratch session
set_thread_count $::env(THREADS)
set layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set folder $::env(ECO_FOLDER)
file mkdir $folder

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

# nets to route
# Every held net must come in special from eco/metal_edit.py, because the
# router moves regular wires of other nets to make way, FIXED or not.
set changed [dict create]
set listing [open $::env(ECO_CHANGED)]
foreach name [split [read $listing] "\n"] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $listing
set routed {}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $changed $name]} {
        error "net $name is neither special nor in the changed list"
    }
    lappend routed $name
    lappend routed_nets [$net getName]
}
set cells [llength [$block getInsts]]
puts "ECO: [llength $routed] of [dict size $changed] changed nets to route, on $layers"

# nets whose kept wiring reaches above the routing layers
lassign [split $layers -] bottom top
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top] getRoutingLevel]
set high_nets {}
set net_top [dict create]
set decoder [odb::dbWireDecoder]
foreach name $routed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set reach $top
    $decoder begin $wire
    for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > [[$tech findLayer $reach] getRoutingLevel]} {
            set reach [$layer getName]
        }
    }
    if {$reach ne $top} {
        lappend high_nets $net
        dict set net_top [$net getName] $reach
    }
}

# routing
set_routing_layers -signal $layers -clock $layers
global_route -critical_nets_percentage 0 -guide_file [file join $folder route.guide]
# Antennas are cured by metal bridges alone, because the ECO may add no cell.
set drc_report [file join $folder drc.rpt]
set violations 0
proc count_violations {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set report [open $report_file]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    if {$count == 0 && [file size $report_file] > 0} {
        error "unread DRC report $report_file"
    }
    return $count
}

# The router routes a net anew where its wire reaches above the top routing
# layer. Those nets wait as special nets while the others are routed on the
# ECO layers, and are then routed alone with the top raised to their wiring.
foreach net $high_nets {
    $net setSpecial
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
    -output_drc $drc_report
set violations [count_violations $drc_report]

# Each such net is routed alone, with the top at its own highest layer, since
# a higher top for one net let another's new wiring climb.
if {[llength $high_nets] > 0} {
    set hook [file join $::env(LAYOUT_HOOKS) metal_route.tcl]
    if {![file exists $hook]} {
        error "kept wiring reaches above $top, and no hook metal_route in $::env(LAYOUT_HOOKS) holds the new wires to $layers"
    }
    set held_again {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            $net setSpecial
            lappend held_again $net
        }
    }
    set pass 0
    foreach net $high_nets {
        incr pass
        set route_top [dict get $net_top [$net getName]]
        $net clearSpecial
        set routed_nets [list [$net getName]]
        source $hook
        puts "ECO: [$net getName] with kept wiring up to $route_top, new wiring held to $layers"
        set high_report [file join $folder drc_high_$pass.rpt]
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $route_top -no_timing \
            -output_drc $high_report
        incr violations [count_violations $high_report]
        $net setSpecial
    }
    foreach net [concat $held_again $high_nets] {
        $net clearSpecial
    }
}

# checks
if {[llength [$block getInsts]] != $cells} {
    error "routing changed the cell count from $cells to [llength [$block getInsts]]"
}
puts "ECO: $violations routing violations"
if {$violations != 0} {
    error "the ECO route left $violations violations (see $drc_report)"
}

write_def [file join $folder routed.def]
