name,figure,value
td_rake,bench_latency_cycles,26
td_rake,bench_pair_cycles,4
td_rake,cell_area_um2,1.13086e+06
td_rake,core_area_um2,2.07827e+06
td_rake,die_area_um2,2.14568e+06
td_rake,excepted_endpoints,22118
td_rake,exceptions,9
td_rake,hold_slack_ns,0.076817
td_rake,max_delays_ns,18.5
td_rake,period_ns,7.142
td_rake,power_mw,5.93808
td_rake,setup_slack_ns,1.1992
td_rake,synth_cells,42654
td_rake,timed_endpoints,79034
td_rake,wire_length_um,4.31134e+06
td_rake-eco1,bench_latency_cycles,26
td_rake-eco1,bench_pair_cycles,4
td_rake-eco1,cell_area_um2,1.12932e+06
td_rake-eco1,core_area_um2,2.07827e+06
td_rake-eco1,die_area_um2,2.14568e+06
td_rake-eco1,excepted_endpoints,22120
td_rake-eco1,exceptions,9
td_rake-eco1,hold_slack_ns,0.076817
td_rake-eco1,max_delays_ns,18.5
td_rake-eco1,period_ns,7.142
td_rake-eco1,power_mw,5.93834
td_rake-eco1,setup_slack_ns,0.595501
td_rake-eco1,synth_cells,42622
td_rake-eco1,timed_endpoints,79039
td_rake-eco1,wire_length_um,4.31705e+06
td_rake-eco2,bench_latency_cycles,26
td_rake-eco2,bench_pair_cycles,4
td_rake-eco2,cell_area_um2,1.12932e+06
td_rake-eco2,core_area_um2,2.07827e+06
td_rake-eco2,die_area_um2,2.14568e+06
td_rake-eco2,excepted_endpoints,22278
td_rake-eco2,exceptions,11
td_rake-eco2,hold_slack_ns,0.076817
td_rake-eco2,max_delays_ns,26
td_rake-eco2,period_ns,7.142
td_rake-eco2,power_mw,5.93821
td_rake-eco2,setup_slack_ns,1.13966
td_rake-eco2,synth_cells,42507
td_rake-eco2,timed_endpoints,79037
td_rake-eco2,wire_length_um,4.31704e+06
