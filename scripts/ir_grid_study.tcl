# Grid study: the routed database's supply grid rebuilt with other strap
# pitches, and its static drop on default activity with feed points where the
# assumed M8 straps cross the M7 straps (see runs/ir_grid.rst)
set m5 $::env(M5S)
set m7 $::env(M7S)
set tag [file join $::env(STUDY_DIR) $::env(TAG)]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIBS_TT) { read_liberty $lib }
read_db $::env(STUDY_DB)
read_sdc constraints/func.sdc
source $::env(LAYER_RC)
set_thread_count 4
pdngen -ripup
pdngen -reset
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
proc strap {grid layer settings} {
    lassign $settings width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
strap core M5 $m5
strap core M6 $::env(M6S)
strap core M7 $m7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {0.54 0.54} -voltage_domains CORE
strap sram M5 {0.12 0.072 4.32 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_power_activity -global -activity 0.2
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set dieh [expr {[[$block getDieArea] yMax] / 1000.0}]
foreach {net y0} {VDD 10.8 VSS 21.6} {
    set xs {}
    foreach sw [[$block findNet $net] getSWires] { foreach b [$sw getWires] {
        if {![$b isVia] && [[$b getTechLayer] getName] eq "M7" && [$b getDX] < [$b getDY]} { lappend xs [expr {([$b xMin]+[$b xMax])/2000.0}] }
    } }
    set xs [lsort -unique -real $xs]
    set f [open $tag.$net.vsrc w]
    for {set y $y0} {$y < $dieh} {set y [expr {$y + 21.6}]} { foreach x $xs { puts $f "$x, $y, 0.5, [expr {$net eq "VDD" ? 0.7 : 0}]" } }
    close $f
    puts "$net M7 straps [llength $xs]"
    analyze_power_grid -net $net -vsrc $tag.$net.vsrc
}
