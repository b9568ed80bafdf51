name,figure,value
ascan,bench_latency_cycles,2111
ascan,bench_line_cycles,1088
ascan,cell_area_um2,974021
ascan,core_area_um2,3.53658e+06
ascan,die_area_um2,3.65402e+06
ascan,excepted_endpoints,284
ascan,exceptions,12
ascan,hold_slack_ns,0.080069
ascan,max_delays_ns,8
ascan,multicycles,3
ascan,period_ns,8.333
ascan,power_mw,81.7125
ascan,setup_slack_ns,0.59438
ascan,synth_cells,43135
ascan,timed_endpoints,37886
ascan,wire_length_um,2.60954e+06
ascan125,bench_latency_cycles,2112
ascan125,bench_line_cycles,1088
ascan125,cell_area_um2,974021
ascan125,core_area_um2,3.53658e+06
ascan125,die_area_um2,3.65402e+06
ascan125,excepted_endpoints,284
ascan125,exceptions,12
ascan125,hold_slack_ns,0.080069
ascan125,max_delays_ns,8
ascan125,multicycles,3
ascan125,period_ns,8
ascan125,power_mw,85.1011
ascan125,setup_slack_ns,0.261379
ascan125,synth_cells,43135
ascan125,timed_endpoints,37886
ascan125,wire_length_um,2.60954e+06
ascan125_eco1,bench_latency_cycles,2112
ascan125_eco1,bench_line_cycles,1088
ascan125_eco1,cell_area_um2,974021
ascan125_eco1,core_area_um2,3.53658e+06
ascan125_eco1,die_area_um2,3.65402e+06
ascan125_eco1,excepted_endpoints,284
ascan125_eco1,exceptions,12
ascan125_eco1,hold_slack_ns,0.064089
ascan125_eco1,max_delays_ns,8
ascan125_eco1,multicycles,3
ascan125_eco1,period_ns,8
ascan125_eco1,power_mw,85.1013
ascan125_eco1,setup_slack_ns,0.261379
ascan125_eco1,synth_cells,43047
ascan125_eco1,timed_endpoints,37882
ascan125_eco1,wire_length_um,2.60993e+06
ascan125_eco2,bench_latency_cycles,2112
ascan125_eco2,bench_line_cycles,1088
ascan125_eco2,cell_area_um2,974082
ascan125_eco2,core_area_um2,3.53658e+06
ascan125_eco2,die_area_um2,3.65402e+06
ascan125_eco2,excepted_endpoints,290
ascan125_eco2,exceptions,12
ascan125_eco2,hold_slack_ns,0.064479
ascan125_eco2,max_delays_ns,8
ascan125_eco2,multicycles,3
ascan125_eco2,period_ns,8
ascan125_eco2,power_mw,85.1608
ascan125_eco2,setup_slack_ns,0.255155
ascan125_eco2,synth_cells,43071
ascan125_eco2,timed_endpoints,37906
ascan125_eco2,wire_length_um,2.65936e+06
ascan_eco1,bench_latency_cycles,2111
ascan_eco1,bench_line_cycles,1088
ascan_eco1,cell_area_um2,974021
ascan_eco1,core_area_um2,3.53658e+06
ascan_eco1,die_area_um2,3.65402e+06
ascan_eco1,excepted_endpoints,284
ascan_eco1,exceptions,12
ascan_eco1,hold_slack_ns,0.064089
ascan_eco1,max_delays_ns,8
ascan_eco1,multicycles,3
ascan_eco1,period_ns,8.333
ascan_eco1,power_mw,81.7126
ascan_eco1,setup_slack_ns,0.59438
ascan_eco1,synth_cells,43047
ascan_eco1,timed_endpoints,37882
ascan_eco1,wire_length_um,2.60993e+06
ascan_eco2,bench_latency_cycles,2111
ascan_eco2,bench_line_cycles,1088
ascan_eco2,cell_area_um2,974082
ascan_eco2,core_area_um2,3.53658e+06
ascan_eco2,die_area_um2,3.65402e+06
ascan_eco2,excepted_endpoints,290
ascan_eco2,exceptions,12
ascan_eco2,hold_slack_ns,0.064479
ascan_eco2,max_delays_ns,8
ascan_eco2,multicycles,3
ascan_eco2,period_ns,8.333
ascan_eco2,power_mw,81.7698
ascan_eco2,setup_slack_ns,0.588155
ascan_eco2,synth_cells,43071
ascan_eco2,timed_endpoints,37906
ascan_eco2,wire_length_um,2.65936e+06
