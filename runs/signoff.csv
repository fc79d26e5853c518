name,figure,value
bts,bench_solve_cycles,8964
bts,cell_area_um2,12246.8
bts,core_area_um2,33767.5
bts,die_area_um2,35420.1
bts,excepted_endpoints,6846
bts,exceptions,16
bts,hold_slack_ns,0.005203
bts,max_delays_ns,10.709
bts,period_ns,0.709
bts,power_mw,100.728
bts,setup_slack_ns,0.003117
bts,synth_cells,70470
bts,timed_endpoints,62139
bts,wire_length_um,707087
