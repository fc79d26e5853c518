name,figure,value
bts,bench_solve_cycles,8964
bts,cell_area_um2,11915
bts,core_area_um2,33736.3
bts,die_area_um2,35387.9
bts,excepted_endpoints,6902
bts,exceptions,16
bts,hold_slack_ns,0.005137
bts,max_delays_ns,10.709
bts,period_ns,0.709
bts,power_mw,64.4663
bts,setup_slack_ns,0.00252
bts,synth_cells,62028
bts,timed_endpoints,63029
bts,wire_length_um,679314
bts-1.4-eco,bench_solve_cycles,8964
bts-1.4-eco,cell_area_um2,11963.9
bts-1.4-eco,core_area_um2,33251.8
bts-1.4-eco,die_area_um2,34891.8
bts-1.4-eco,excepted_endpoints,6872
bts-1.4-eco,exceptions,16
bts-1.4-eco,hold_slack_ns,0.006598
bts-1.4-eco,max_delays_ns,10.709
bts-1.4-eco,period_ns,0.709
bts-1.4-eco,power_mw,64.6727
bts-1.4-eco,setup_slack_ns,0.010097
bts-1.4-eco,synth_cells,63002
bts-1.4-eco,timed_endpoints,62987
bts-1.4-eco,wire_length_um,670147
