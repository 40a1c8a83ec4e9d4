name,figure,value
td_rake,bench_latency_cycles,26
td_rake,bench_pair_cycles,4
td_rake,cell_area_um2,1.13802e+06
td_rake,core_area_um2,2.07827e+06
td_rake,die_area_um2,2.14568e+06
td_rake,excepted_endpoints,22176
td_rake,exceptions,15
td_rake,hold_slack_ns,0.06915
td_rake,max_delays_ns,42.713
td_rake,period_ns,7.142
td_rake,power_mw,5.94536
td_rake,setup_slack_ns,0.685062
td_rake,synth_cells,43319
td_rake,timed_endpoints,79204
td_rake,wire_length_um,4.40018e+06
td_rake_160,bench_latency_cycles,26
td_rake_160,bench_pair_cycles,4
td_rake_160,cell_area_um2,1.15462e+06
td_rake_160,core_area_um2,2.07827e+06
td_rake_160,die_area_um2,2.14568e+06
td_rake_160,excepted_endpoints,22176
td_rake_160,exceptions,15
td_rake_160,hold_slack_ns,0.073847
td_rake_160,max_delays_ns,41.375
td_rake_160,period_ns,6.25
td_rake_160,power_mw,6.82613
td_rake_160,setup_slack_ns,0.31078
td_rake_160,synth_cells,43493
td_rake_160,timed_endpoints,79204
td_rake_160,wire_length_um,4.47439e+06
