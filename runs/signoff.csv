name,figure,value
iag,bench_axi_msgs_per_kcycle,1000
iag,bench_chatter_msgs_per_kcycle,537
iag,bench_edge_to_awvalid_cycles,28
iag,bench_one_group_msgs_per_kcycle,1000
iag,cell_area_um2,19538.1
iag,core_area_um2,54734.6
iag,die_area_um2,56571.9
iag,hold_slack_ns,0.001254
iag,period_ns,1.17647
iag,power_mw,97.3882
iag,setup_slack_ns,0.040259
iag,synth_cells,116382
iag,wire_length_um,1.29506e+06
