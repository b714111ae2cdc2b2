name,figure,value
nse,bench_cycles,42014
nse,bench_export_latency_cycles,8
nse,bench_lanes,3
nse,bench_mvectors_per_s,10.42
nse,bench_vector_interval_cycles,12
nse,cell_area_um2,847942
nse,core_area_um2,3.92087e+06
nse,die_area_um2,4.09786e+06
nse,excepted_endpoints,4662
nse,exceptions,8
nse,hold_slack_ns,0.110185
nse,max_delays_ns,8
nse,period_ns,8
nse,power_mw,25.1829
nse,setup_slack_ns,0.179163
nse,synth_cells,34984
nse,timed_endpoints,36542
nse,vector_interval_rounding,33
nse,wire_length_um,4.69316e+06
