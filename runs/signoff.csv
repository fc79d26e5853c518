name,figure,value
bts,bench_solve_cycles,8964
bts,cell_area_um2,11549.4
bts,core_area_um2,32654.9
bts,die_area_um2,34280.4
bts,excepted_endpoints,6842
bts,exceptions,16
bts,hold_slack_ns,0.003951
bts,max_delays_ns,10.709
bts,period_ns,0.709
bts,power_mw,63.2856
bts,setup_slack_ns,0.008619
bts,synth_cells,62450
bts,timed_endpoints,62863
bts,wire_length_um,681205
