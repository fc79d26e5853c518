# Functional mode of bts, in ps and fF

# core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# The tester holds scan_en and test_mode low outside scan, so the scan muxes and
# the reset bypass of the reset synchronizers are inactive in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get a 10% derate
# in place of the 5% used for the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads of the neighbouring logic
# The hand-off timing views are written without the drivers, which the model
# would otherwise count into every one of its arcs.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# assembly link, 461 ps outside the block
set asm_inputs [get_ports {asm_in_valid asm_in_data[*] asm_out_ready}]
set asm_outputs [get_ports {asm_in_ready asm_out_valid asm_out_data[*]}]
set_input_delay {*}$core_edge -max 461 $asm_inputs
set_input_delay {*}$core_edge -min 0 $asm_inputs
set_output_delay {*}$core_edge -max 461 $asm_outputs
set_output_delay {*}$core_edge -min 0 $asm_outputs

# command and status streams, 400 ps outside the block
set fab_inputs [get_ports {cmd_in_valid cmd_in_data[*] sts_out_ready}]
set fab_outputs [get_ports {cmd_in_ready sts_out_valid sts_out_data[*]}]
set_input_delay {*}$fab_edge -max 400 $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_output_delay {*}$fab_edge -max 400 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# scan ports
# Chains 0 to 18 hold core flops and chain 19 the fabric flops. With scan_en low
# they carry no traffic here, so they get half their clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 354 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 354 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_edge -max 500 [get_ports {scan_in[19]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab_edge -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[19]}]

# raw resets
# Each reset pin is asynchronous and reaches only its reset synchronizers. The
# bound of one core period keeps the assertion edge within a cycle of every flop
# that it clears, and hold does not apply to an asynchronous input.
set_max_delay -ignore_clock_latency 709 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# clock domain crossings
# The only paths between the clocks are the Gray pointers and clear handshakes
# of the command and status FIFOs into their synchronizers, the FIFO words read
# under those pointers, and the core's synchronized reset into the clear pins
# of u_cmd_reset_sync. Each is bounded by the shorter period (core_clk), so a
# pointer is settled before the next edge of either clock. Hold between
# unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency 709 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 709 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
