name,figure,value
ascan,bench_latency_cycles,2111
ascan,bench_line_cycles,1088
ascan,cell_area_um2,911500
ascan,core_area_um2,3.53658e+06
ascan,die_area_um2,3.65402e+06
ascan,excepted_endpoints,284
ascan,exceptions,12
ascan,hold_slack_ns,0.079738
ascan,max_delays_ns,8
ascan,multicycles,3
ascan,period_ns,8.333
ascan,power_mw,100.208
ascan,setup_slack_ns,0.529027
ascan,synth_cells,39519
ascan,timed_endpoints,36934
ascan,wire_length_um,2.21886e+06
ascan125,bench_latency_cycles,2112
ascan125,bench_line_cycles,1088
ascan125,cell_area_um2,911500
ascan125,core_area_um2,3.53658e+06
ascan125,die_area_um2,3.65402e+06
ascan125,excepted_endpoints,284
ascan125,exceptions,12
ascan125,hold_slack_ns,0.079738
ascan125,max_delays_ns,8
ascan125,multicycles,3
ascan125,period_ns,8
ascan125,power_mw,104.378
ascan125,setup_slack_ns,0.196027
ascan125,synth_cells,39519
ascan125,timed_endpoints,36934
ascan125,wire_length_um,2.21886e+06
