name,figure,value
ascan,bench_latency_cycles,2111
ascan,bench_line_cycles,1088
ascan,cell_area_um2,907634
ascan,core_area_um2,3.53658e+06
ascan,die_area_um2,3.65402e+06
ascan,excepted_endpoints,288
ascan,exceptions,12
ascan,hold_slack_ns,0.041953
ascan,max_delays_ns,8
ascan,multicycles,3
ascan,period_ns,8.333
ascan,power_mw,100.567
ascan,setup_slack_ns,0.782142
ascan,synth_cells,39428
ascan,timed_endpoints,36906
ascan,wire_length_um,2.20817e+06
