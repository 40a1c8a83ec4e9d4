name,figure,value
td_rake,bench_latency_cycles,26
td_rake,bench_pair_cycles,4
td_rake,cell_area_um2,1.112e+06
td_rake,core_area_um2,2.07827e+06
td_rake,die_area_um2,2.14568e+06
td_rake,excepted_endpoints,21922
td_rake,exceptions,9
td_rake,hold_slack_ns,0.101565
td_rake,max_delays_ns,18.5
td_rake,period_ns,7.142
td_rake,power_mw,6.13733
td_rake,setup_slack_ns,0.848522
td_rake,synth_cells,41746
td_rake,timed_endpoints,78345
td_rake,wire_length_um,4.75314e+06
