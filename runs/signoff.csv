name,figure,value
sandpoint,bench_bank_burst_per_kcycle,692
sandpoint,bench_cycles,7308
sandpoint,bench_egress_per_kcycle,1000
sandpoint,bench_ingress_per_kcycle,1000
sandpoint,bench_inorder_latency_cycles,6
sandpoint,bench_one_dest_egress_per_kcycle,223
sandpoint,bench_one_dest_per_kcycle,202
sandpoint,bench_oneway_egress_per_kcycle,1000
sandpoint,bench_oneway_ingress_per_kcycle,1000
sandpoint,bench_window_end_ns,5943
sandpoint,bench_window_start_ns,2179
sandpoint,cell_area_um2,8170.49
sandpoint,core_area_um2,78742.8
sandpoint,die_area_um2,80034.4
sandpoint,excepted_endpoints,9618
sandpoint,exceptions,10
sandpoint,hold_slack_ns,0.001868
sandpoint,max_delays_ns,0.85
sandpoint,period_ns,0.941
sandpoint,power_mw,113.364
sandpoint,setup_slack_ns,0.028373
sandpoint,synth_cells,41523
sandpoint,timed_endpoints,46092
sandpoint,wire_length_um,672211
sandpoint_link,bench_cycles,30429
sandpoint_link,cell_area_um2,3611.23
sandpoint_link,core_area_um2,6275.47
sandpoint_link,die_area_um2,6622.35
sandpoint_link,excepted_endpoints,5942
sandpoint_link,exceptions,10
sandpoint_link,hold_slack_ns,0.00408
sandpoint_link,max_delays_ns,0.85
sandpoint_link,period_ns,0.941
sandpoint_link,power_mw,6.93823
sandpoint_link,setup_slack_ns,0.01248
sandpoint_link,synth_cells,18829
sandpoint_link,timed_endpoints,22852
sandpoint_link,wire_length_um,108490
