name,figure,value
slice-final,bench_headers_per_cycle,1
slice-final,bench_latency_cycles,14
slice-final,cell_area_um2,6399.25
slice-final,core_area_um2,39366
slice-final,die_area_um2,40245.5
slice-final,excepted_endpoints,0
slice-final,exceptions,6
slice-final,hold_slack_ns,0.005808
slice-final,period_ns,0.7407
slice-final,power_mw,195.067
slice-final,setup_slack_ns,0.021615
slice-final,synth_cells,29086
slice-final,timed_endpoints,61872
slice-final,wire_length_um,812472
