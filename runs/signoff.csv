name,figure,value
alnair_rob,bench_beats_per_kcycle,1000
alnair_rob,bench_core_reset_release_cycles,259
alnair_rob,bench_cycles,7963
alnair_rob,bench_event_latency_cycles,7
alnair_rob,bench_headers_per_kcycle,500
alnair_rob,bench_long_phase_end_ns,6880
alnair_rob,bench_long_phase_start_ns,4045
alnair_rob,bench_qp_headers_per_kcycle,250
alnair_rob,bench_write_latency_cycles,7
alnair_rob,cell_area_um2,7778.85
alnair_rob,core_area_um2,30785.8
alnair_rob,die_area_um2,31274.4
alnair_rob,excepted_endpoints,24
alnair_rob,exceptions,9
alnair_rob,hold_slack_ns,0.008856
alnair_rob,max_delays_ns,0.9
alnair_rob,period_ns,0.909
alnair_rob,power_mw,68.318
alnair_rob,setup_slack_ns,0.030335
alnair_rob,synth_cells,36457
alnair_rob,timed_endpoints,44670
alnair_rob,wire_length_um,609571
alnair_rob_1200,bench_beats_per_kcycle,1000
alnair_rob_1200,bench_core_reset_release_cycles,259
alnair_rob_1200,bench_cycles,7963
alnair_rob_1200,bench_event_latency_cycles,7
alnair_rob_1200,bench_headers_per_kcycle,500
alnair_rob_1200,bench_long_phase_end_ns,6305
alnair_rob_1200,bench_long_phase_start_ns,3706
alnair_rob_1200,bench_qp_headers_per_kcycle,250
alnair_rob_1200,bench_write_latency_cycles,7
alnair_rob_1200,cell_area_um2,7919.24
alnair_rob_1200,core_area_um2,30785.8
alnair_rob_1200,die_area_um2,31274.4
alnair_rob_1200,excepted_endpoints,24
alnair_rob_1200,exceptions,9
alnair_rob_1200,hold_slack_ns,0.008948
alnair_rob_1200,max_delays_ns,0.833
alnair_rob_1200,period_ns,0.833
alnair_rob_1200,power_mw,75.5668
alnair_rob_1200,setup_slack_ns,0.032932
alnair_rob_1200,synth_cells,36556
alnair_rob_1200,timed_endpoints,44674
alnair_rob_1200,wire_length_um,615148
alnair_rob_eco,bench_beats_per_kcycle,1000
alnair_rob_eco,bench_core_reset_release_cycles,259
alnair_rob_eco,bench_cycles,7963
alnair_rob_eco,bench_event_latency_cycles,7
alnair_rob_eco,bench_headers_per_kcycle,500
alnair_rob_eco,bench_long_phase_end_ns,6880
alnair_rob_eco,bench_long_phase_start_ns,4045
alnair_rob_eco,bench_qp_headers_per_kcycle,250
alnair_rob_eco,bench_write_latency_cycles,7
alnair_rob_eco,cell_area_um2,7778.85
alnair_rob_eco,core_area_um2,30785.8
alnair_rob_eco,die_area_um2,31274.4
alnair_rob_eco,excepted_endpoints,24
alnair_rob_eco,exceptions,9
alnair_rob_eco,hold_slack_ns,0.009307
alnair_rob_eco,max_delays_ns,0.9
alnair_rob_eco,period_ns,0.909
alnair_rob_eco,power_mw,69.6645
alnair_rob_eco,setup_slack_ns,0.010975
alnair_rob_eco,synth_cells,36457
alnair_rob_eco,timed_endpoints,44670
alnair_rob_eco,wire_length_um,609571
alnair_rob_lp,bench_beats_per_kcycle,1000
alnair_rob_lp,bench_core_reset_release_cycles,259
alnair_rob_lp,bench_cycles,7963
alnair_rob_lp,bench_event_latency_cycles,7
alnair_rob_lp,bench_headers_per_kcycle,500
alnair_rob_lp,bench_long_phase_end_ns,6880
alnair_rob_lp,bench_long_phase_start_ns,4045
alnair_rob_lp,bench_qp_headers_per_kcycle,250
alnair_rob_lp,bench_write_latency_cycles,7
alnair_rob_lp,cell_area_um2,7574.59
alnair_rob_lp,cell_power_mw,41.4237
alnair_rob_lp,core_area_um2,30785.8
alnair_rob_lp,die_area_um2,31274.4
alnair_rob_lp,excepted_endpoints,24
alnair_rob_lp,exceptions,9
alnair_rob_lp,hold_slack_ns,0.01237
alnair_rob_lp,max_delays_ns,0.9
alnair_rob_lp,period_ns,0.909
alnair_rob_lp,power_mw,67.7184
alnair_rob_lp,setup_slack_ns,0.037501
alnair_rob_lp,synth_cells,36570
alnair_rob_lp,timed_endpoints,44674
alnair_rob_lp,wire_length_um,611027
alnair_rob_metal_eco,bench_beats_per_kcycle,1000
alnair_rob_metal_eco,bench_core_reset_release_cycles,259
alnair_rob_metal_eco,bench_cycles,7963
alnair_rob_metal_eco,bench_event_latency_cycles,7
alnair_rob_metal_eco,bench_headers_per_kcycle,500
alnair_rob_metal_eco,bench_long_phase_end_ns,6880
alnair_rob_metal_eco,bench_long_phase_start_ns,4045
alnair_rob_metal_eco,bench_qp_headers_per_kcycle,250
alnair_rob_metal_eco,bench_write_latency_cycles,7
alnair_rob_metal_eco,cell_area_um2,7778.85
alnair_rob_metal_eco,core_area_um2,30785.8
alnair_rob_metal_eco,die_area_um2,31274.4
alnair_rob_metal_eco,excepted_endpoints,24
alnair_rob_metal_eco,exceptions,9
alnair_rob_metal_eco,hold_slack_ns,0.009297
alnair_rob_metal_eco,max_delays_ns,0.9
alnair_rob_metal_eco,period_ns,0.909
alnair_rob_metal_eco,power_mw,69.6667
alnair_rob_metal_eco,setup_slack_ns,0.011142
alnair_rob_metal_eco,synth_cells,36576
alnair_rob_metal_eco,timed_endpoints,44672
alnair_rob_metal_eco,wire_length_um,610070
alnair_rob_w128,bench_beats_per_kcycle,1000
alnair_rob_w128,bench_core_reset_release_cycles,259
alnair_rob_w128,bench_cycles,7963
alnair_rob_w128,bench_event_latency_cycles,7
alnair_rob_w128,bench_headers_per_kcycle,500
alnair_rob_w128,bench_long_phase_end_ns,6880
alnair_rob_w128,bench_long_phase_start_ns,4045
alnair_rob_w128,bench_qp_headers_per_kcycle,250
alnair_rob_w128,bench_write_latency_cycles,7
alnair_rob_w128,cell_area_um2,6828.95
alnair_rob_w128,core_area_um2,24575.4
alnair_rob_w128,die_area_um2,25015.1
alnair_rob_w128,excepted_endpoints,30
alnair_rob_w128,exceptions,9
alnair_rob_w128,hold_slack_ns,0.010978
alnair_rob_w128,max_delays_ns,0.9
alnair_rob_w128,period_ns,0.909
alnair_rob_w128,power_mw,61.3181
alnair_rob_w128,setup_slack_ns,0.041479
alnair_rob_w128,synth_cells,32871
alnair_rob_w128,timed_endpoints,41760
alnair_rob_w128,wire_length_um,503232
