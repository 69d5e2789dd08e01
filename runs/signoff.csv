name,figure,value
vychegda_rpt,bench_island_packets_min,16
vychegda_rpt,bench_latency_clocks,272
vychegda_rpt,bench_latency_spread_clocks,0
vychegda_rpt,bench_packet_clocks_max,16
vychegda_rpt,bench_power_window_end_ns,284102
vychegda_rpt,bench_power_window_start_ns,108120
vychegda_rpt,cell_area_um2,1.29596e+06
vychegda_rpt,core_area_um2,3.27423e+06
vychegda_rpt,die_area_um2,3.58503e+06
vychegda_rpt,excepted_endpoints,24222
vychegda_rpt,exceptions,16
vychegda_rpt,hold_slack_ns,0.075689
vychegda_rpt,max_delays_ns,46.666
vychegda_rpt,period_ns,6.666
vychegda_rpt,power_mw,138.931
vychegda_rpt,setup_slack_ns,0.225711
vychegda_rpt,synth_cells,34188
vychegda_rpt,timed_endpoints,77122
vychegda_rpt,wire_length_um,5.11328e+06
vychegda_rpt4_170,bench_island_packets_min,16
vychegda_rpt4_170,bench_latency_clocks,272
vychegda_rpt4_170,bench_latency_spread_clocks,0
vychegda_rpt4_170,bench_packet_clocks_max,16
vychegda_rpt4_170,bench_power_window_end_ns,250688
vychegda_rpt4_170,bench_power_window_start_ns,82463
vychegda_rpt4_170,cell_area_um2,1.10492e+06
vychegda_rpt4_170,core_area_um2,2.77555e+06
vychegda_rpt4_170,die_area_um2,3.06229e+06
vychegda_rpt4_170,excepted_endpoints,20562
vychegda_rpt4_170,exceptions,16
vychegda_rpt4_170,hold_slack_ns,0.088151
vychegda_rpt4_170,max_delays_ns,45.882
vychegda_rpt4_170,period_ns,5.882
vychegda_rpt4_170,power_mw,110.105
vychegda_rpt4_170,setup_slack_ns,0.067093
vychegda_rpt4_170,synth_cells,29421
vychegda_rpt4_170,timed_endpoints,65328
vychegda_rpt4_170,wire_length_um,4.12098e+06
vychegda_rpt4_170_eco,bench_island_packets_min,16
vychegda_rpt4_170_eco,bench_latency_clocks,272
vychegda_rpt4_170_eco,bench_latency_spread_clocks,0
vychegda_rpt4_170_eco,bench_packet_clocks_max,16
vychegda_rpt4_170_eco,bench_power_window_end_ns,250688
vychegda_rpt4_170_eco,bench_power_window_start_ns,82463
vychegda_rpt4_170_eco,cell_area_um2,1.10492e+06
vychegda_rpt4_170_eco,core_area_um2,2.77555e+06
vychegda_rpt4_170_eco,die_area_um2,3.06229e+06
vychegda_rpt4_170_eco,excepted_endpoints,20562
vychegda_rpt4_170_eco,exceptions,16
vychegda_rpt4_170_eco,hold_slack_ns,0.088151
vychegda_rpt4_170_eco,max_delays_ns,45.882
vychegda_rpt4_170_eco,period_ns,5.882
vychegda_rpt4_170_eco,power_mw,110.105
vychegda_rpt4_170_eco,setup_slack_ns,0.067332
vychegda_rpt4_170_eco,synth_cells,30383
vychegda_rpt4_170_eco,timed_endpoints,65328
vychegda_rpt4_170_eco,wire_length_um,4.12129e+06
vychegda_rpt_170,bench_island_packets_min,16
vychegda_rpt_170,bench_latency_clocks,272
vychegda_rpt_170,bench_latency_spread_clocks,0
vychegda_rpt_170,bench_packet_clocks_max,16
vychegda_rpt_170,bench_power_window_end_ns,250688
vychegda_rpt_170,bench_power_window_start_ns,95404
vychegda_rpt_170,cell_area_um2,1.36971e+06
vychegda_rpt_170,core_area_um2,3.27423e+06
vychegda_rpt_170,die_area_um2,3.58503e+06
vychegda_rpt_170,excepted_endpoints,24786
vychegda_rpt_170,exceptions,16
vychegda_rpt_170,hold_slack_ns,0.031172
vychegda_rpt_170,max_delays_ns,45.882
vychegda_rpt_170,period_ns,5.882
vychegda_rpt_170,power_mw,133.167
vychegda_rpt_170,setup_slack_ns,0.18216
vychegda_rpt_170,synth_cells,35422
vychegda_rpt_170,timed_endpoints,78965
vychegda_rpt_170,wire_length_um,5.44324e+06
vychegda_rpt_170_eco,bench_island_packets_min,16
vychegda_rpt_170_eco,bench_latency_clocks,272
vychegda_rpt_170_eco,bench_latency_spread_clocks,0
vychegda_rpt_170_eco,bench_packet_clocks_max,16
vychegda_rpt_170_eco,bench_power_window_end_ns,250688
vychegda_rpt_170_eco,bench_power_window_start_ns,95404
vychegda_rpt_170_eco,cell_area_um2,1.36971e+06
vychegda_rpt_170_eco,core_area_um2,3.27423e+06
vychegda_rpt_170_eco,die_area_um2,3.58503e+06
vychegda_rpt_170_eco,excepted_endpoints,24786
vychegda_rpt_170_eco,exceptions,16
vychegda_rpt_170_eco,hold_slack_ns,0.031172
vychegda_rpt_170_eco,max_delays_ns,45.882
vychegda_rpt_170_eco,period_ns,5.882
vychegda_rpt_170_eco,power_mw,133.166
vychegda_rpt_170_eco,setup_slack_ns,0.18216
vychegda_rpt_170_eco,synth_cells,35363
vychegda_rpt_170_eco,timed_endpoints,78965
vychegda_rpt_170_eco,wire_length_um,5.4437e+06
vychegda_rpt_eco,bench_island_packets_min,16
vychegda_rpt_eco,bench_latency_clocks,272
vychegda_rpt_eco,bench_latency_spread_clocks,0
vychegda_rpt_eco,bench_packet_clocks_max,16
vychegda_rpt_eco,bench_power_window_end_ns,284102
vychegda_rpt_eco,bench_power_window_start_ns,108120
vychegda_rpt_eco,cell_area_um2,1.29596e+06
vychegda_rpt_eco,core_area_um2,3.27423e+06
vychegda_rpt_eco,die_area_um2,3.58503e+06
vychegda_rpt_eco,excepted_endpoints,24222
vychegda_rpt_eco,exceptions,16
vychegda_rpt_eco,hold_slack_ns,0.075689
vychegda_rpt_eco,max_delays_ns,46.666
vychegda_rpt_eco,period_ns,6.666
vychegda_rpt_eco,power_mw,138.932
vychegda_rpt_eco,setup_slack_ns,0.225711
vychegda_rpt_eco,synth_cells,34175
vychegda_rpt_eco,timed_endpoints,77122
vychegda_rpt_eco,wire_length_um,5.11384e+06
