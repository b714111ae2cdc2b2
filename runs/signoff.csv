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
nse2k,bench_cycles,84414
nse2k,bench_export_latency_cycles,8
nse2k,bench_lanes,3
nse2k,bench_mvectors_per_s,10.42
nse2k,bench_vector_interval_cycles,12
nse2k,cell_area_um2,995237
nse2k,core_area_um2,6.34366e+06
nse2k,die_area_um2,6.56834e+06
nse2k,excepted_endpoints,4814
nse2k,exceptions,8
nse2k,hold_slack_ns,0.03446
nse2k,max_delays_ns,8
nse2k,period_ns,8
nse2k,power_mw,27.3081
nse2k,setup_slack_ns,0.00819
nse2k,synth_cells,38542
nse2k,timed_endpoints,42174
nse2k,vector_interval_rounding,33
nse2k,wire_length_um,7.01159e+06
