name,figure,value
slice-final,bench_headers_per_cycle,1
slice-final,bench_latency_cycles,14
slice-final,cell_area_um2,6531.77
slice-final,core_area_um2,39366
slice-final,die_area_um2,40245.5
slice-final,excepted_endpoints,0
slice-final,exceptions,6
slice-final,hold_slack_ns,0.008453
slice-final,period_ns,0.7407
slice-final,power_mw,195.051
slice-final,setup_slack_ns,0.004084
slice-final,synth_cells,29086
slice-final,timed_endpoints,61872
slice-final,wire_length_um,812977
top-final,bench_headers_per_cycle,1
top-final,bench_latency_cycles,14
top-final,cell_area_um2,8249.31
top-final,core_area_um2,245712
top-final,die_area_um2,248458
top-final,excepted_endpoints,1226
top-final,exceptions,35
top-final,headers_per_ns,1.35007
top-final,hold_slack_ns,0.012048
top-final,latency_spread_cycles,0
top-final,max_delays_ns,13.2407
top-final,multicycles,28
top-final,period_ns,0.7407
top-final,power_mw,1083.14
top-final,setup_slack_ns,0.014248
top-final,synth_cells,35974
top-final,timed_endpoints,78759
top-final,wire_length_um,661159
