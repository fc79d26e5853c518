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
bts-1.2-eco,bench_solve_cycles,8964
bts-1.2-eco,cell_area_um2,11622.2
bts-1.2-eco,core_area_um2,32654.9
bts-1.2-eco,die_area_um2,34280.4
bts-1.2-eco,excepted_endpoints,6872
bts-1.2-eco,exceptions,16
bts-1.2-eco,hold_slack_ns,0.004034
bts-1.2-eco,max_delays_ns,10.709
bts-1.2-eco,period_ns,0.709
bts-1.2-eco,power_mw,63.5214
bts-1.2-eco,setup_slack_ns,0.008621
bts-1.2-eco,synth_cells,63286
bts-1.2-eco,timed_endpoints,63260
bts-1.2-eco,wire_length_um,691059
