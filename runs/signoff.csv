name,figure,value
nse,bench_cycles,41973
nse,bench_export_latency_cycles,8
nse,bench_lanes,3
nse,bench_mvectors_per_s,9.58
nse,bench_vector_interval_cycles,12
nse,cell_area_um2,857520
nse,core_area_um2,3.92087e+06
nse,die_area_um2,4.09786e+06
nse,excepted_endpoints,4644
nse,exceptions,8
nse,hold_slack_ns,0.068018
nse,max_delays_ns,8
nse,period_ns,8.695
nse,power_mw,42.8706
nse,setup_slack_ns,0.352968
nse,synth_cells,34690
nse,timed_endpoints,36368
nse,vector_interval_rounding,33
nse,wire_length_um,5.13634e+06
nse_eco,bench_cycles,41973
nse_eco,bench_export_latency_cycles,8
nse_eco,bench_lanes,3
nse_eco,bench_mvectors_per_s,9.58
nse_eco,bench_vector_interval_cycles,12
nse_eco,cell_area_um2,858962
nse_eco,core_area_um2,3.92087e+06
nse_eco,die_area_um2,4.09786e+06
nse_eco,excepted_endpoints,4660
nse_eco,exceptions,8
nse_eco,hold_slack_ns,0.069636
nse_eco,max_delays_ns,8
nse_eco,period_ns,8.695
nse_eco,power_mw,42.9536
nse_eco,setup_slack_ns,0.247523
nse_eco,synth_cells,34538
nse_eco,timed_endpoints,36416
nse_eco,vector_interval_rounding,33
nse_eco,wire_length_um,5.15896e+06
