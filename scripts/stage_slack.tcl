# Worst setup slack of every register stage inside the FMA and reciprocal units (see scripts/README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set report_file [setting STAGE_REPORT]
if {$report_file eq ""} {
    puts "FAIL stage_slack: STAGE_REPORT is not set"
    exit 1
}
file delete -force $report_file

# kit views
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [setting LIBS_SS] {
    read_liberty $lib
}

# design
set def_file [setting STAGE_DEF]
if {$def_file ne ""} {
    read_def $def_file
    set ::clock_tree_built 1
} else {
    read_verilog [setting STAGE_NETLIST]
    link_design [setting STAGE_TOP [setting DESIGN]]
}
read_sdc [setting SDC]

# Without extracted parasitics a placed design gets wires estimated from the
# placement, so that the check can run before routing.
set spef_file [setting STAGE_SPEF]
if {$spef_file ne ""} {
    read_spef $spef_file
} elseif {$def_file ne "" && [setting LAYER_RC] ne ""} {
    source [setting LAYER_RC]
    estimate_parasitics -placement
    set spef_file "estimated from the placement"
}

# Unit instances are found by name in the flat netlist. The last component of
# the unit's path starts with u_fma or u_rcp, and the unit's own registers sit
# right below it, named after the RTL variable with the bit and a cell suffix.
set unit_pattern [setting STAGE_UNITS {^(.*(?:^|\.)u_(fma|rcp)[A-Za-z0-9_]*(?:\[[0-9]+\])?)\.([^.]+)$}]

# register groups of each unit
# Group 0 holds the operand registers and the highest group the result
# register, so stage N captures in group N.
array set unit_kind {}
array set group_cells {}
array set unit_groups {}
set unclassified {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp $unit_pattern $name -> unit kind local]} {
        continue
    }
    set unit_kind($unit) $kind
    regsub {\$.*$} $local {} variable
    if {[regexp {^[abc]_q(\[|$)} $variable]} {
        set group 0
    } elseif {[regexp {^s([0-9]+)_} $variable -> stage]} {
        set group $stage
    } elseif {[regexp {^result_q(\[|$)} $variable]} {
        set group result
    } else {
        lappend unclassified $name
        continue
    }
    lappend group_cells($unit,$group) $cell
    lappend unit_groups($unit) $group
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# One line a path: the worst setup path from the launch cells to the capture
# pins, or none where no constrained path exists.
proc worst_path {from_cells to_pins} {
    set arguments [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from_cells] > 0} {
        lappend arguments -from $from_cells
    }
    if {[llength $to_pins] > 0} {
        lappend arguments -to $to_pins
    }
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths] == 0} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * [sta::unit_scale time] / 1e-12}]
    return [list [format %.1f $slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set report [open $report_file w]
puts $report "# stage slack of the FMA and reciprocal units, setup, in ps"
puts $report "# design [expr {$def_file ne "" ? $def_file : [setting STAGE_NETLIST]}] parasitics [expr {$spef_file ne "" ? $spef_file : "none"}]"
puts $report [join {unit kind stage capture slack_ps startpoint endpoint} "\t"]

foreach name $unclassified {
    puts $report [join [list [regsub {\.[^.]+$} $name {}] - - unclassified none $name -] "\t"]
}

set stage_count 0
foreach unit [lsort -dictionary [array names unit_kind]] {
    set groups {}
    foreach group [lsort -unique $unit_groups($unit)] {
        if {$group ne "result"} {
            lappend groups $group
        }
    }
    set groups [lsort -integer $groups]
    set last [lindex $groups end]
    set unit_cells {}
    foreach group [lsort -unique $unit_groups($unit)] {
        set unit_cells [concat $unit_cells $group_cells($unit,$group)]
    }

    # pipeline stages, each captured by one group
    set captures [lrange $groups 1 end]
    if {[info exists group_cells($unit,result)]} {
        lappend captures result
    }
    foreach group $captures {
        set stage [expr {$group eq "result" ? $last + 1 : $group}]
        set line [worst_path $unit_cells [data_pins $group_cells($unit,$group)]]
        puts $report [join [concat [list $unit $unit_kind($unit) $stage $group] $line] "\t"]
        incr stage_count
    }

    # the unit's inputs and outputs, for information
    if {[info exists group_cells($unit,0)]} {
        set line [worst_path {} [data_pins $group_cells($unit,0)]]
        puts $report [join [concat [list $unit $unit_kind($unit) in 0] $line] "\t"]
    }
    if {[info exists group_cells($unit,result)]} {
        set line [worst_path $group_cells($unit,result) {}]
        puts $report [join [concat [list $unit $unit_kind($unit) out result] $line] "\t"]
    }
}

puts $report "# end: [array size unit_kind] units, $stage_count stages"
close $report
puts "stage_slack: [array size unit_kind] units, $stage_count stages, report in $report_file"
