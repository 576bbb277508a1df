name,figure,value
teq_asap7,bench_latency_cycles,6
teq_asap7,bench_output_msps,2000
teq_asap7,bench_update_cycles,10
teq_asap7,cell_area_um2,3937.99
teq_asap7,core_area_um2,7263.64
teq_asap7,die_area_um2,7452.83
teq_asap7,excepted_endpoints,304
teq_asap7,exceptions,27
teq_asap7,hold_slack_ns,0.01022
teq_asap7,max_delays_ns,13
teq_asap7,period_ns,1
teq_asap7,power_mw,11.5598
teq_asap7,setup_slack_ns,0.045093
teq_asap7,synth_cells,26636
teq_asap7,timed_endpoints,13949
teq_asap7,wire_length_um,134836
teq_asap7_1g2,bench_latency_cycles,6
teq_asap7_1g2,bench_output_msps,2392
teq_asap7_1g2,bench_update_cycles,10
teq_asap7_1g2,cell_area_um2,3952.77
teq_asap7_1g2,core_area_um2,7263.64
teq_asap7_1g2,die_area_um2,7452.83
teq_asap7_1g2,excepted_endpoints,304
teq_asap7_1g2,exceptions,27
teq_asap7_1g2,hold_slack_ns,0.007771
teq_asap7_1g2,max_delays_ns,12.8334
teq_asap7_1g2,period_ns,0.8334
teq_asap7_1g2,power_mw,13.805
teq_asap7_1g2,setup_slack_ns,0.03055
teq_asap7_1g2,synth_cells,26680
teq_asap7_1g2,timed_endpoints,13953
teq_asap7_1g2,wire_length_um,136989
teq_asap7_r1,bench_latency_cycles,6
teq_asap7_r1,bench_output_msps,2000
teq_asap7_r1,bench_update_cycles,10
teq_asap7_r1,cell_area_um2,3939.63
teq_asap7_r1,core_area_um2,7263.64
teq_asap7_r1,die_area_um2,7452.83
teq_asap7_r1,excepted_endpoints,304
teq_asap7_r1,exceptions,27
teq_asap7_r1,hold_slack_ns,0.010212
teq_asap7_r1,max_delays_ns,13
teq_asap7_r1,period_ns,1
teq_asap7_r1,power_mw,11.562
teq_asap7_r1,setup_slack_ns,0.045092
teq_asap7_r1,synth_cells,26518
teq_asap7_r1,timed_endpoints,13953
teq_asap7_r1,wire_length_um,135088
teq_ihp,bench_latency_cycles,6
teq_ihp,bench_output_msps,332
teq_ihp,bench_update_cycles,10
teq_ihp,cell_area_um2,648303
teq_ihp,core_area_um2,1.18183e+06
teq_ihp,die_area_um2,1.21597e+06
teq_ihp,excepted_endpoints,306
teq_ihp,exceptions,27
teq_ihp,hold_slack_ns,0.074264
teq_ihp,max_delays_ns,56.024
teq_ihp,period_ns,6.024
teq_ihp,power_mw,56.571
teq_ihp,setup_slack_ns,0.515773
teq_ihp,synth_cells,45944
teq_ihp,timed_endpoints,13950
teq_ihp,wire_length_um,2.18268e+06
teq_ihp_r1,bench_latency_cycles,6
teq_ihp_r1,bench_output_msps,332
teq_ihp_r1,bench_update_cycles,10
teq_ihp_r1,cell_area_um2,648516
teq_ihp_r1,core_area_um2,1.18183e+06
teq_ihp_r1,die_area_um2,1.21597e+06
teq_ihp_r1,excepted_endpoints,306
teq_ihp_r1,exceptions,27
teq_ihp_r1,hold_slack_ns,0.074264
teq_ihp_r1,max_delays_ns,56.024
teq_ihp_r1,period_ns,6.024
teq_ihp_r1,power_mw,56.5856
teq_ihp_r1,setup_slack_ns,0.305009
teq_ihp_r1,synth_cells,45914
teq_ihp_r1,timed_endpoints,13954
teq_ihp_r1,wire_length_um,2.18562e+06
teq_pair_asap7,bench_latency_cycles,6
teq_pair_asap7,bench_output_msps,2000
teq_pair_asap7,bench_update_cycles,10
teq_pair_asap7,cell_area_um2,57.0078
teq_pair_asap7,core_area_um2,16427.9
teq_pair_asap7,die_area_um2,17132.1
teq_pair_asap7,excepted_endpoints,4
teq_pair_asap7,exceptions,6
teq_pair_asap7,hold_slack_ns,0.048521
teq_pair_asap7,max_delays_ns,1
teq_pair_asap7,period_ns,1
teq_pair_asap7,power_mw,23.4482
teq_pair_asap7,setup_slack_ns,0.060948
teq_pair_asap7,synth_cells,0
teq_pair_asap7,timed_endpoints,722
teq_pair_asap7,wire_length_um,18858.6
teq_pair_ihp,bench_latency_cycles,6
teq_pair_ihp,bench_output_msps,332
teq_pair_ihp,bench_update_cycles,10
teq_pair_ihp,cell_area_um2,4457.98
teq_pair_ihp,core_area_um2,2.49383e+06
teq_pair_ihp,die_area_um2,2.5426e+06
teq_pair_ihp,excepted_endpoints,4
teq_pair_ihp,exceptions,6
teq_pair_ihp,hold_slack_ns,0.217264
teq_pair_ihp,max_delays_ns,6.024
teq_pair_ihp,period_ns,6.024
teq_pair_ihp,power_mw,113.985
teq_pair_ihp,setup_slack_ns,0.750942
teq_pair_ihp,synth_cells,0
teq_pair_ihp,timed_endpoints,722
teq_pair_ihp,wire_length_um,74325.1
