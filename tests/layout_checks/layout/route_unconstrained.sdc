# an output without its delay
unset_output_delay -clock core_clk [get_ports {asm_out_data[6]}]
