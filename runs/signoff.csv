name,figure,value
td_rake,bench_latency_cycles,26
td_rake,bench_pair_cycles,4
td_rake,cell_area_um2,1.12173e+06
td_rake,core_area_um2,2.07827e+06
td_rake,die_area_um2,2.14568e+06
td_rake,excepted_endpoints,22066
td_rake,exceptions,9
td_rake,hold_slack_ns,0.087423
td_rake,max_delays_ns,18.5
td_rake,period_ns,7.142
td_rake,power_mw,6.18239
td_rake,setup_slack_ns,0.760692
td_rake,synth_cells,42351
td_rake,timed_endpoints,78852
td_rake,wire_length_um,4.77903e+06
