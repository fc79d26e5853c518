# Synthesis of bts with gatesyn, settings from flow/config.mk through the Makefile
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# registers
# Registers that are equal or constant from reset on stay, and the cloned lane
# registers keep their names, so that the clone list matches the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top $::env(DESIGN) $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Registers that share an enable get a clock gate. The test enable of these
# gates is joined to the RTL gates' test enable when scan goes in.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# Leaky SLVT twins count as larger, so that they are taken only for speed.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# netlist and reports
write_netlist $out/$::env(DESIGN).v
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_results
