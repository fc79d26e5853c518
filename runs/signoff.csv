name,figure,value
bts,bench_solve_cycles,8964
bts,cell_area_um2,11963.9
bts,core_area_um2,33251.8
bts,die_area_um2,34891.8
bts,excepted_endpoints,6870
bts,exceptions,16
bts,hold_slack_ns,0.00595
bts,max_delays_ns,10.709
bts,period_ns,0.709
bts,power_mw,64.671
bts,setup_slack_ns,0.011499
bts,synth_cells,62994
bts,timed_endpoints,62975
bts,wire_length_um,669830
