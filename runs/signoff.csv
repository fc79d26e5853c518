name,figure,value
bts,bench_solve_cycles,8964
bts,cell_area_um2,12160.1
bts,core_area_um2,33728.5
bts,die_area_um2,35379.9
bts,excepted_endpoints,6840
bts,exceptions,16
bts,hold_slack_ns,0.004918
bts,max_delays_ns,10.709
bts,period_ns,0.709
bts,power_mw,98.1887
bts,setup_slack_ns,0.010639
bts,synth_cells,70416
bts,timed_endpoints,61185
bts,wire_length_um,703577
