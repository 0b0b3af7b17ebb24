name,figure,value
iag,bench_axi_msgs_per_kcycle,1000
iag,bench_chatter_msgs_per_kcycle,537
iag,bench_edge_to_awvalid_cycles,28
iag,bench_one_group_msgs_per_kcycle,1000
iag,cell_area_um2,18784.7
iag,core_area_um2,54734.6
iag,die_area_um2,56571.9
iag,excepted_endpoints,16488
iag,exceptions,17
iag,hold_slack_ns,0.010623
iag,max_delays_ns,23.1863
iag,multicycles,7
iag,period_ns,1.17647
iag,power_mw,97.2209
iag,setup_slack_ns,0.044249
iag,synth_cells,116382
iag,timed_endpoints,91692
iag,wire_length_um,1.27186e+06
iag-1g,bench_axi_msgs_per_kcycle,1000
iag-1g,bench_chatter_msgs_per_kcycle,478
iag-1g,bench_edge_to_awvalid_cycles,28
iag-1g,bench_one_group_msgs_per_kcycle,1000
iag-1g,bench_prot_msgs_per_kcycle,1000
iag-1g,bench_rate_group_worst_msgs_per_kcycle,1000
iag-1g,bench_rate_target_toggle_worst_msgs_per_kcycle,1000
iag-1g,bench_rate_target_worst_msgs_per_kcycle,1000
iag-1g,cell_area_um2,22346.9
iag-1g,core_area_um2,54734.6
iag-1g,die_area_um2,56571.9
iag-1g,excepted_endpoints,16488
iag-1g,exceptions,17
iag-1g,hold_slack_ns,0.003282
iag-1g,max_delays_ns,22.8333
iag-1g,multicycles,7
iag-1g,period_ns,1
iag-1g,power_mw,116.073
iag-1g,setup_slack_ns,0.051132
iag-1g,synth_cells,135119
iag-1g,timed_endpoints,106788
iag-1g,wire_length_um,1.53302e+06
iag-eco,bench_axi_msgs_per_kcycle,1000
iag-eco,bench_chatter_msgs_per_kcycle,537
iag-eco,bench_edge_to_awvalid_cycles,28
iag-eco,bench_one_group_msgs_per_kcycle,1000
iag-eco,bench_prot_msgs_per_kcycle,1000
iag-eco,cell_area_um2,18812.7
iag-eco,core_area_um2,54734.6
iag-eco,die_area_um2,56571.9
iag-eco,excepted_endpoints,16488
iag-eco,exceptions,17
iag-eco,hold_slack_ns,0.010647
iag-eco,max_delays_ns,23.1863
iag-eco,multicycles,7
iag-eco,period_ns,1.17647
iag-eco,power_mw,97.2565
iag-eco,setup_slack_ns,0.040761
iag-eco,synth_cells,116525
iag-eco,timed_endpoints,91800
iag-eco,wire_length_um,1.28144e+06
