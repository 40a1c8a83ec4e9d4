name,figure,value
td_rake,bench_latency_cycles,26
td_rake,bench_pair_cycles,4
td_rake,cell_area_um2,1.14316e+06
td_rake,core_area_um2,2.07827e+06
td_rake,die_area_um2,2.14568e+06
td_rake,excepted_endpoints,22104
td_rake,exceptions,13
td_rake,hold_slack_ns,0.100599
td_rake,max_delays_ns,41
td_rake,period_ns,7.142
td_rake,power_mw,6.09456
td_rake,setup_slack_ns,0.702304
td_rake,synth_cells,42507
td_rake,timed_endpoints,79036
td_rake,wire_length_um,4.31804e+06
