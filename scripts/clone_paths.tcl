# Loads and worst placed path of every register in the clone list (see scripts/README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set report_file [setting CLONE_REPORT]
set def_file [setting CLONE_DEF]
if {$report_file eq "" || $def_file eq ""} {
    puts "FAIL clone_paths: CLONE_DEF and CLONE_REPORT must be set"
    exit 1
}
file delete -force $report_file

# clone list
# Each original heads its own group, followed by its clones in list order.
set list_file [setting CLONE_LIST doc/clones.csv]
set handle [open $list_file r]
set header_seen 0
set originals {}
array set group_names {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} {
        continue
    }
    # Register names hold no commas, so the quoted placed path can stay unread.
    set fields [split $line ","]
    if {!$header_seen} {
        set header_seen 1
        continue
    }
    lassign $fields original clone
    set original [string trim $original]
    set clone [string trim $clone]
    if {![info exists group_names($original)]} {
        lappend originals $original
        set group_names($original) [list $original]
    }
    lappend group_names($original) $clone
}
close $handle

# kit views
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [setting LIBS_SS] {
    read_liberty $lib
}

# placed design
# The placed DEF has no clock tree, so the clocks stay ideal, as the placement
# step timed them.
read_def $def_file
read_sdc [setting SDC constraints/func.sdc]
source [setting LAYER_RC]
estimate_parasitics -placement

# register bits by RTL name
# Synthesis appends the cell kind after a dollar sign (rst_q$_DFF_P_), and the
# bit index stays in front of it.
array set bit_cell {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    regsub {\$[^.]*$} $name {} bit_name
    set bit_cell($bit_name) $cell
}
set register_names [lsort -dictionary [array names bit_cell]]

proc register_bits {register} {
    set bits {}
    if {[info exists ::bit_cell($register)]} {
        lappend bits "" $::bit_cell($register)
    }
    # a part of a vector, such as slot_q[2:0]
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $register -> base high low]} {
        for {set index $low} {$index <= $high} {incr index} {
            if {![info exists ::bit_cell($base\[$index\])]} {
                return {}
            }
            lappend bits "\[$index\]" $::bit_cell($base\[$index\])
        }
        return $bits
    }
    set prefix "$register\["
    foreach bit_name $::register_names {
        if {![string equal -length [string length $prefix] $prefix $bit_name]} {
            continue
        }
        set index [string range $bit_name [string length $register] end]
        if {[regexp {^(\[[0-9]+\])+$} $index]} {
            lappend bits $index $::bit_cell($bit_name)
        }
    }
    return $bits
}

# Loads are the input pins and output ports on the register's own output nets,
# as the fan-out check counts them, so a scan-in pin is a load too. Placement
# repair splits a net with buffers or with pairs of inverters, often the
# synthesized inverter and a new one behind it, so both are looked through to
# count the loads that the register would drive alone. Loads behind an odd
# number of inverters take the register's complement and count as one load,
# the inverter that synthesis gives them.
proc net_loads {net inverted depth} {
    set own 0
    set complement 0
    foreach sink [get_pins -of_objects $net] {
        if {[get_property $sink direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $sink]
        set master [get_property [get_property $cell liberty_cell] name]
        if {$depth < 8 && [regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master]} {
            set next_inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "output"} {
                    set next [get_nets -quiet -of_objects $pin]
                    if {$next ne ""} {
                        lassign [net_loads $next $next_inverted [expr {$depth + 1}]] next_own next_complement
                        incr own $next_own
                        incr complement $next_complement
                    }
                }
            }
        } elseif {$inverted} {
            incr complement
        } else {
            incr own
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            if {$inverted} {
                incr complement
            } else {
                incr own
            }
        }
    }
    return [list $own $complement]
}

proc load_count {cell} {
    set loads 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lassign [net_loads $net 0 0] own complement
            incr loads [expr {$own + ($complement > 0)}]
        }
    }
    return $loads
}

# worst setup path from one register, over every path group
proc worst_path {cell} {
    set worst ""
    set endpoint -
    foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        return [list none -]
    }
    return [list [format %.1f [expr {$worst * [sta::unit_scale time] / 1e-12}]] $endpoint]
}

# loads of every bit
array set loads {}
array set merged {}
array set bits_of {}
set missing {}
foreach original $originals {
    foreach register $group_names($original) {
        set bits [register_bits $register]
        if {[llength $bits] == 0} {
            lappend missing $register
        }
        set bits_of($register) $bits
        foreach {index cell} $bits {
            set loads($register,$index) [load_count $cell]
            if {![info exists merged($original,$index)]} {
                set merged($original,$index) 0
            }
            incr merged($original,$index) $loads($register,$index)
        }
    }
}

# report
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set report [open $report_file w]
puts $report "# loads and worst setup path of the cloned registers, in ps"
puts $report "# design $def_file parasitics estimated from the placement list $list_file"
puts $report "# worst setup slack of the design [format %.1f [expr {[worst_slack -max] * $time_scale}]]"
puts $report [join {original register bit cell loads merged_loads slack_ps endpoint} "\t"]
set bit_count 0
foreach original $originals {
    foreach register $group_names($original) {
        foreach {index cell} $bits_of($register) {
            set line [list $original $register [expr {$index eq "" ? "-" : $index}] \
                [get_full_name $cell] $loads($register,$index) $merged($original,$index)]
            puts $report [join [concat $line [worst_path $cell]] "\t"]
            incr bit_count
        }
    }
}
foreach register $missing {
    puts $report [join [list - $register - missing 0 0 none -] "\t"]
}
puts $report "# end: [llength $originals] originals, $bit_count register bits"
close $report

if {[llength $missing] > 0} {
    puts "FAIL clone_paths: no register in $def_file for [join $missing {, }]"
    exit 1
}
puts "clone_paths: [llength $originals] originals, $bit_count register bits, report in $report_file"
