# Power grid of bts: M1 and M2 rails, M5 to M7 straps, supply pins on M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
    lassign $settings width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
strap core M5 $::env(M5_STRAP)
strap core M6 $::env(M6_STRAP)
strap core M7 $::env(M7_STRAP)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

# SRAMs
# Their supply pins are M4 rails across the whole macro. Denser M5 straps over
# each macro pick them up and join the core grid's M6.
# Below the macros the halo is one row narrower than the rows' halo, so that
# the core's M5 straps cross the last rail there. With equal halos the straps
# ended on that rail's centre line and it got no vias. The macros sit on the
# 2.16 um step, so that rail is always VSS.
set row_height 0.27
set halo_below [expr {$::env(ROW_HALO_Y) - $row_height}]
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo [list $::env(ROW_HALO_X) $halo_below $::env(ROW_HALO_X) $::env(ROW_HALO_Y)] \
    -voltage_domains CORE
strap sram M5 $::env(MACRO_M5_STRAP)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
