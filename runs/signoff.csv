name,figure,value
sre,bench_cycles_per_block,64
sre,bench_lanes,4
sre,bench_resize_cycles_per_block,64
sre,bench_resize_worst_cycles_per_block,64
sre,cell_area_um2,1.52049e+06
sre,core_area_um2,4.14293e+06
sre,die_area_um2,4.23263e+06
sre,excepted_endpoints,34
sre,exceptions,4
sre,hold_slack_ns,0.017962
sre,max_delays_ns,4
sre,period_ns,8.333
sre,power_mw,84.7091
sre,resize_rate_excess_cycles,0
sre,resize_worst_excess_cycles,0
sre,setup_slack_ns,0.034931
sre,synth_cells,64148
sre,timed_endpoints,47756
sre,wire_length_um,5.86525e+06
sre_b1,bench_cycles_per_block,64
sre_b1,bench_lanes,4
sre_b1,bench_resize_cycles_per_block,64
sre_b1,bench_resize_worst_cycles_per_block,64
sre_b1,cell_area_um2,1.52049e+06
sre_b1,core_area_um2,4.14293e+06
sre_b1,die_area_um2,4.23263e+06
sre_b1,excepted_endpoints,34
sre_b1,exceptions,4
sre_b1,hold_slack_ns,0.017971
sre_b1,max_delays_ns,4
sre_b1,period_ns,8.333
sre_b1,power_mw,84.7971
sre_b1,resize_rate_excess_cycles,0
sre_b1,resize_worst_excess_cycles,0
sre_b1,setup_slack_ns,0.034915
sre_b1,synth_cells,64198
sre_b1,timed_endpoints,47768
sre_b1,wire_length_um,5.86672e+06
sre_c0,bench_cycles_per_block,64
sre_c0,bench_lanes,4
sre_c0,bench_resize_cycles_per_block,64
sre_c0,bench_resize_worst_cycles_per_block,64
sre_c0,cell_area_um2,1.46144e+06
sre_c0,core_area_um2,3.97066e+06
sre_c0,die_area_um2,4.05849e+06
sre_c0,excepted_endpoints,32
sre_c0,exceptions,4
sre_c0,hold_slack_ns,0.061601
sre_c0,max_delays_ns,4
sre_c0,period_ns,8.333
sre_c0,power_mw,62.9236
sre_c0,resize_rate_excess_cycles,0
sre_c0,resize_worst_excess_cycles,0
sre_c0,setup_slack_ns,0.115755
sre_c0,synth_cells,53608
sre_c0,timed_endpoints,47743
sre_c0,wire_length_um,5.50944e+06
sre_d0,bench_cycles_per_block,64
sre_d0,bench_lanes,4
sre_d0,bench_resize_cycles_per_block,64
sre_d0,bench_resize_worst_cycles_per_block,64
sre_d0,cell_area_um2,1.46698e+06
sre_d0,core_area_um2,3.97142e+06
sre_d0,die_area_um2,4.05926e+06
sre_d0,excepted_endpoints,32
sre_d0,exceptions,4
sre_d0,hold_slack_ns,0.050451
sre_d0,max_delays_ns,4
sre_d0,period_ns,8
sre_d0,power_mw,67.443
sre_d0,resize_rate_excess_cycles,0
sre_d0,resize_worst_excess_cycles,0
sre_d0,setup_slack_ns,0.074103
sre_d0,synth_cells,53348
sre_d0,timed_endpoints,48307
sre_d0,wire_length_um,5.62205e+06
