# Setup slack at SS of every path that ends at a register the ECO added or rewired (scripts/README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL eco_paths: $text"
    exit 1
}

foreach name {ECO_DEF ECO_SPEF ECO_PATCH_REPORT ECO_MARGIN_PS SDC} {
    if {[setting $name] eq ""} {
        fail "$name is not set"
    }
}
foreach name {ECO_DEF ECO_SPEF ECO_PATCH_REPORT SDC} {
    if {![file readable [setting $name]]} {
        fail "cannot read [setting $name]"
    }
}

# kit views and the ECO database
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [setting LIBS_SS] {
    read_liberty $lib
}
read_def [setting ECO_DEF]
set ::clock_tree_built 1
read_sdc [setting SDC]
read_spef [setting ECO_SPEF]

# registers of the patch: new ones and those whose data input it rewired
set registers {}
set report [open [setting ECO_PATCH_REPORT]]
foreach line [split [read $report] "\n"] {
    if {[regexp {^new register (\S+) \(} $line -> name] || [regexp {^register (\S+): D } $line -> name]} {
        lappend registers $name
    }
}
close $report

# A metal-only ECO holds each new register in a spare flop, which the mapping
# report names.
if {[setting ECO_MAP_REPORT] ne ""} {
    set spare_of [dict create]
    set report [open [setting ECO_MAP_REPORT]]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^register (\S+) (\S+) } $line -> name spare]} {
            dict set spare_of $name $spare
        }
    }
    close $report
    set mapped {}
    foreach name $registers {
        lappend mapped [expr {[dict exists $spare_of $name] ? [dict get $spare_of $name] : $name}]
    }
    set registers $mapped
}
if {[llength $registers] == 0} {
    fail "[setting ECO_PATCH_REPORT] names no register"
}

set pins {}
foreach name $registers {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {[llength $pin] != 1} {
        fail "register $name of the patch has no data pin in the database"
    }
    lappend pins $pin
}

set margin [setting ECO_MARGIN_PS]
set worst ""
set short 0
foreach pin $pins {
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "no constrained path ends at [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * [sta::unit_scale time] / 1e-12}]
    if {$slack < $margin} {
        incr short
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
    }
}

set text "[llength $pins] endpoints of the patch, worst setup slack [format %.1f [lindex $worst 0]] ps ([lindex $worst 1] to [lindex $worst 2]), margin $margin ps"
if {$short > 0} {
    fail "$short of $text"
}
puts "PASS eco_paths: $text"
