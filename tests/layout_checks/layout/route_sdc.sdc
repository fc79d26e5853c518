# names that match nothing
set_false_path -to [get_ports no_such_port]
set_multicycle_path 2 -from [get_pins no_such_cell/CLK]
