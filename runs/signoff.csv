name,figure,value
nse,bench_cycles,41973
nse,bench_export_latency_cycles,8
nse,bench_lanes,3
nse,bench_mvectors_per_s,9.58
nse,bench_vector_interval_cycles,12
nse,cell_area_um2,918373
nse,core_area_um2,4.13076e+06
nse,die_area_um2,4.31241e+06
nse,excepted_endpoints,4526
nse,exceptions,8
nse,hold_slack_ns,0.098298
nse,max_delays_ns,8
nse,period_ns,8.695
nse,power_mw,41.7919
nse,setup_slack_ns,0.349181
nse,synth_cells,43810
nse,timed_endpoints,36782
nse,vector_interval_rounding,33
nse,wire_length_um,4.68117e+06
