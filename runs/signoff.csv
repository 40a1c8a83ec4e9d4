name,figure,value
td_rake,bench_latency_cycles,26
td_rake,bench_pair_cycles,4
td_rake,cell_area_um2,1.13895e+06
td_rake,core_area_um2,2.07827e+06
td_rake,die_area_um2,2.14568e+06
td_rake,excepted_endpoints,22172
td_rake,exceptions,13
td_rake,hold_slack_ns,0.078684
td_rake,max_delays_ns,40.713
td_rake,period_ns,7.142
td_rake,power_mw,5.94617
td_rake,setup_slack_ns,0.930537
td_rake,synth_cells,43321
td_rake,timed_endpoints,79199
td_rake,wire_length_um,4.47321e+06
td_rake_160,bench_latency_cycles,26
td_rake_160,bench_pair_cycles,4
td_rake_160,cell_area_um2,1.14275e+06
td_rake_160,core_area_um2,2.07827e+06
td_rake_160,die_area_um2,2.14568e+06
td_rake_160,excepted_endpoints,22172
td_rake_160,exceptions,13
td_rake_160,hold_slack_ns,0.073248
td_rake_160,max_delays_ns,39.375
td_rake_160,period_ns,6.25
td_rake_160,power_mw,6.7822
td_rake_160,setup_slack_ns,0.283555
td_rake_160,synth_cells,43396
td_rake_160,timed_endpoints,79199
td_rake_160,wire_length_um,4.43357e+06
