name,figure,value
sandpoint_link,bench_cycles,30429
sandpoint_link,cell_area_um2,3570.42
sandpoint_link,core_area_um2,6275.47
sandpoint_link,die_area_um2,6622.35
sandpoint_link,excepted_endpoints,761
sandpoint_link,exceptions,9
sandpoint_link,hold_slack_ns,0.003055
sandpoint_link,max_delays_ns,0.85
sandpoint_link,period_ns,0.941
sandpoint_link,power_mw,6.89575
sandpoint_link,setup_slack_ns,0.009172
sandpoint_link,synth_cells,18776
sandpoint_link,timed_endpoints,22792
sandpoint_link,wire_length_um,107608
