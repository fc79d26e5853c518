# Scan insertion on the database: flop swap after the floorplan, stitching by
# location after the first global placement. ASAP7's SDFH has only QN, so
# every chain inverts between neighbours.

proc scan_twin {master} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        return "SDFHx${size}_ASAP7_75t_$vt"
    }
    return ""
}

proc scan_is_flop {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc scan_pin {inst name} {
    return [$inst findITerm $name]
}

# The clock port that a clock pin traces back to, through buffers, inverters
# and clock gates.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[scan_pin $inst CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[scan_pin $inst A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops behind a pin through at most a few levels of logic, or "open" where
# the logic runs deeper.
proc scan_source_flops {iterm levels} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[scan_is_flop $inst]} {
            lappend found $inst
        } elseif {[[$inst getMaster] isBlock] || [string match TIE* [[$inst getMaster] getName]]} {
            continue
        } elseif {$levels == 0} {
            lappend found open
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[scan_source_flops $input [expr {$levels - 1}]]
                }
            }
        }
    }
    return $found
}

# A synchronizer's first stage takes one flop of the other clock, through at
# most a buffer or a reset gate, and feeds one load. A FIFO word register reads
# eight foreign words through a mux, so it stays in the chains. Scan leaves
# first stages out, so that no chain ends on one.
proc scan_is_first_stage {inst domain} {
    set sources [lsort -unique [scan_source_flops [scan_pin $inst D] 2]]
    if {"open" in $sources} {
        return 0
    }
    set foreign 0
    foreach source $sources {
        set root [scan_clock_root [scan_pin $source CLK]]
        if {$root ne "" && $root ne $domain} {
            incr foreign
        }
    }
    if {$foreign != 1} {
        return 0
    }
    set net [[scan_pin $inst QN] getNet]
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set domain [scan_clock_root [scan_pin $inst CLK]]
        if {[scan_is_first_stage $inst $domain]} {
            lappend kept [$inst getName]
            continue
        }
        # The scan twin has two pins more, which swapMaster refuses, so the
        # flop is made anew under its own name.
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} {
            dict set nets $pin [[scan_pin $inst $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [scan_pin $flop $pin] connect $net
            }
        }
        [scan_pin $flop SE] connect $scan_enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped, [llength $kept] synchronizer first stages left out"
    foreach name $kept {
        puts "Scan: left out $name"
    }
}

# Clock gates from synthesis come with their test enable tied low. In shift
# every gate must pass the clock, so they join the test enable of the RTL's
# gates, which is the one other net on a gate's SE pin.
proc scan_join_gate_enables {} {
    set block [ord::get_db_block]
    set gates {}
    set enables {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[scan_pin $inst SE] getNet]
        if {$net ne "NULL" && [scan_is_constant $net]} {
            lappend gates $inst
        } elseif {$net ne "NULL"} {
            lappend enables $net
        }
    }
    set enables [lsort -unique $enables]
    if {[llength $enables] != 1} {
        error "clock gates show [llength $enables] test enable nets, not one"
    }
    set test_enable [lindex $enables 0]
    foreach inst $gates {
        set pin [scan_pin $inst SE]
        $pin disconnect
        $pin connect $test_enable
    }
    scan_sweep_constants $block
    puts "Scan: [llength $gates] clock gates joined to [$test_enable getName]"
}

# Chains of one clock follow rows of 10 um bands, west to east then back, so
# that neighbours in a chain are neighbours on the die.
proc scan_order {insts} {
    set band [expr {10.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc scan_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# True where a net carries a tie cell's value, through buffers and inverters.
# Timing-driven placement can put an inverter pair on a tie net.
proc scan_is_constant {net} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        return 1
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [scan_is_constant [[scan_pin $inst A] getNet]]
    }
    return 0
}

# The last flop drives the scan output through a buffer, so that the port
# keeps its own net and name. The RTL's constant on it goes.
proc scan_connect_port {block port_name term} {
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_net_[string map {[ _ ] {}} $port_name]"]
        $port connect $net
    }
    set driver [scan_driver $net]
    if {$driver ne ""} {
        if {![scan_is_constant $net]} {
            error "$port_name is driven by [[$driver getInst] getName], not by a constant"
        }
        odb::dbInst_destroy [$driver getInst]
    }
    set name "scan_out_buffer_[string map {[ _ ] {}} $port_name]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] $name]
    [$buffer findITerm A] connect [$term getNet]
    [$buffer findITerm Y] connect $net
}

# Tie cells, buffers and inverters left without loads once the scan outputs
# have their chains are removed.
proc scan_sweep_constants {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(TIE|BUF|INV)} $master]} {
                continue
            }
            set output [scan_pin $inst [expr {[string match TIEHI* $master] ? "H" : ([string match TIELO* $master] ? "L" : "Y")}]]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}

proc scan_stitch_domain {block flops first count} {
    set total [llength $flops]
    if {$total == 0} {
        return
    }
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $::env(SCAN_MAX_CHAIN)} {
        error "$total flops need chains of $length, over $::env(SCAN_MAX_CHAIN)"
    }
    set ordered [scan_order $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {![llength $members]} {
            continue
        }
        set index [expr {$first + $chain}]
        set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
        if {$scan_in eq "NULL"} {
            set scan_in [odb::dbNet_create $block "scan_in_net_$index"]
            [$block findBTerm "scan_in\[$index\]"] connect $scan_in
        }
        set previous $scan_in
        foreach inst $members {
            [scan_pin $inst SI] connect $previous
            set previous [[scan_pin $inst QN] getNet]
        }
        scan_connect_port $block "scan_out\[$index\]" [scan_pin [lindex $members end] QN]
        puts "Scan: chain $index holds [llength $members] flops"
    }
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set core {}
    set fabric {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        switch -- [scan_clock_root [scan_pin $inst CLK]] {
            core_clk { lappend core $inst }
            fab_clk { lappend fabric $inst }
            default { error "scan flop [$inst getName] has no clock port behind it" }
        }
    }
    scan_stitch_domain $block $core 0 $::env(SCAN_CORE_CHAINS)
    scan_stitch_domain $block $fabric $::env(SCAN_CORE_CHAINS) $::env(SCAN_FAB_CHAINS)
    scan_sweep_constants $block
}
