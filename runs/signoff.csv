name,figure,value
cre_slice,bench_cycles,15901
cre_slice,bench_fabric_requests_per_100_cycles,79
cre_slice,bench_idle_end_ns,3061
cre_slice,bench_idle_start_ns,331
cre_slice,bench_local_copy_beats_per_100_cycles,45
cre_slice,bench_peer_copy_beats_per_100_cycles,92
cre_slice,bench_peer_reduce_beats_per_100_cycles,44
cre_slice,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_slice,bench_staged_beats_per_100_cycles,100
cre_slice,cell_area_um2,2001.99
cre_slice,core_area_um2,5485
cre_slice,die_area_um2,5892.22
cre_slice,excepted_endpoints,0
cre_slice,exceptions,1
cre_slice,hold_slack_ns,0.003604
cre_slice,period_ns,0.909
cre_slice,power_mw,30.5423
cre_slice,setup_slack_ns,0.072181
cre_slice,synth_cells,11575
cre_slice,timed_endpoints,11632
cre_slice,wire_length_um,79949.7
cre_slice_1200,bench_cycles,15633
cre_slice_1200,bench_fabric_requests_per_100_cycles,78
cre_slice_1200,bench_idle_end_ns,2765
cre_slice_1200,bench_idle_start_ns,263
cre_slice_1200,bench_local_copy_beats_per_100_cycles,46
cre_slice_1200,bench_peer_copy_beats_per_100_cycles,92
cre_slice_1200,bench_peer_reduce_beats_per_100_cycles,44
cre_slice_1200,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_slice_1200,bench_staged_beats_per_100_cycles,100
cre_slice_1200,cell_area_um2,2007.71
cre_slice_1200,core_area_um2,5485
cre_slice_1200,die_area_um2,5892.22
cre_slice_1200,excepted_endpoints,0
cre_slice_1200,exceptions,1
cre_slice_1200,hold_slack_ns,0.009247
cre_slice_1200,period_ns,0.833
cre_slice_1200,power_mw,33.0195
cre_slice_1200,setup_slack_ns,0.028239
cre_slice_1200,synth_cells,11575
cre_slice_1200,timed_endpoints,11632
cre_slice_1200,wire_length_um,79998.3
cre_slice_eco,bench_cycles,16517
cre_slice_eco,bench_fabric_requests_per_100_cycles,81
cre_slice_eco,bench_idle_end_ns,2898
cre_slice_eco,bench_idle_start_ns,288
cre_slice_eco,bench_local_copy_beats_per_100_cycles,45
cre_slice_eco,bench_peer_copy_beats_per_100_cycles,92
cre_slice_eco,bench_peer_reduce_beats_per_100_cycles,44
cre_slice_eco,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_slice_eco,bench_staged_beats_per_100_cycles,100
cre_slice_eco,cell_area_um2,2006.91
cre_slice_eco,core_area_um2,5485
cre_slice_eco,die_area_um2,5892.22
cre_slice_eco,excepted_endpoints,0
cre_slice_eco,exceptions,1
cre_slice_eco,hold_slack_ns,0.009221
cre_slice_eco,period_ns,0.869
cre_slice_eco,power_mw,32.0631
cre_slice_eco,setup_slack_ns,0.032229
cre_slice_eco,synth_cells,11575
cre_slice_eco,timed_endpoints,11632
cre_slice_eco,wire_length_um,79996.3
cre_slice_portrait,bench_cycles,15901
cre_slice_portrait,bench_fabric_requests_per_100_cycles,79
cre_slice_portrait,bench_idle_end_ns,3061
cre_slice_portrait,bench_idle_start_ns,331
cre_slice_portrait,bench_local_copy_beats_per_100_cycles,45
cre_slice_portrait,bench_peer_copy_beats_per_100_cycles,92
cre_slice_portrait,bench_peer_reduce_beats_per_100_cycles,44
cre_slice_portrait,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_slice_portrait,bench_staged_beats_per_100_cycles,100
cre_slice_portrait,cell_area_um2,2024.08
cre_slice_portrait,core_area_um2,5485
cre_slice_portrait,die_area_um2,5892.22
cre_slice_portrait,excepted_endpoints,0
cre_slice_portrait,exceptions,1
cre_slice_portrait,hold_slack_ns,0.005956
cre_slice_portrait,period_ns,0.909
cre_slice_portrait,power_mw,30.423
cre_slice_portrait,setup_slack_ns,0.059063
cre_slice_portrait,synth_cells,11575
cre_slice_portrait,timed_endpoints,11632
cre_slice_portrait,wire_length_um,75018.6
cre_slice_portrait_eco,bench_cycles,16517
cre_slice_portrait_eco,bench_fabric_requests_per_100_cycles,81
cre_slice_portrait_eco,bench_idle_end_ns,2898
cre_slice_portrait_eco,bench_idle_start_ns,288
cre_slice_portrait_eco,bench_local_copy_beats_per_100_cycles,45
cre_slice_portrait_eco,bench_peer_copy_beats_per_100_cycles,92
cre_slice_portrait_eco,bench_peer_reduce_beats_per_100_cycles,44
cre_slice_portrait_eco,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_slice_portrait_eco,bench_staged_beats_per_100_cycles,100
cre_slice_portrait_eco,cell_area_um2,2028.24
cre_slice_portrait_eco,core_area_um2,5485
cre_slice_portrait_eco,die_area_um2,5892.22
cre_slice_portrait_eco,excepted_endpoints,0
cre_slice_portrait_eco,exceptions,1
cre_slice_portrait_eco,hold_slack_ns,0.009061
cre_slice_portrait_eco,period_ns,0.869
cre_slice_portrait_eco,power_mw,31.9345
cre_slice_portrait_eco,setup_slack_ns,0.019062
cre_slice_portrait_eco,synth_cells,11575
cre_slice_portrait_eco,timed_endpoints,11632
cre_slice_portrait_eco,wire_length_um,75067.5
cre_top,bench_cycles,15901
cre_top,bench_fabric_requests_per_100_cycles,79
cre_top,bench_idle_end_ns,3061
cre_top,bench_idle_start_ns,331
cre_top,bench_local_copy_beats_per_100_cycles,45
cre_top,bench_peer_copy_beats_per_100_cycles,92
cre_top,bench_peer_reduce_beats_per_100_cycles,44
cre_top,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_top,bench_staged_beats_per_100_cycles,100
cre_top,cell_area_um2,7667.52
cre_top,core_area_um2,46477.5
cre_top,die_area_um2,47831.9
cre_top,excepted_endpoints,1112
cre_top,exceptions,7
cre_top,hold_slack_ns,0.010077
cre_top,max_delays_ns,0.909
cre_top,period_ns,0.909
cre_top,power_mw,150.738
cre_top,setup_slack_ns,0.063765
cre_top,synth_cells,30513
cre_top,timed_endpoints,50064
cre_top,wire_length_um,353447
cre_top_1200,bench_cycles,15633
cre_top_1200,bench_fabric_requests_per_100_cycles,78
cre_top_1200,bench_idle_end_ns,2765
cre_top_1200,bench_idle_start_ns,263
cre_top_1200,bench_local_copy_beats_per_100_cycles,46
cre_top_1200,bench_peer_copy_beats_per_100_cycles,92
cre_top_1200,bench_peer_reduce_beats_per_100_cycles,44
cre_top_1200,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_top_1200,bench_staged_beats_per_100_cycles,100
cre_top_1200,cell_area_um2,7667.34
cre_top_1200,core_area_um2,46477.5
cre_top_1200,die_area_um2,47831.9
cre_top_1200,excepted_endpoints,1112
cre_top_1200,exceptions,7
cre_top_1200,hold_slack_ns,0.00478
cre_top_1200,max_delays_ns,0.833
cre_top_1200,period_ns,0.833
cre_top_1200,power_mw,162.812
cre_top_1200,setup_slack_ns,0.019228
cre_top_1200,staged_beats_per_ns,1.20048
cre_top_1200,synth_cells,30513
cre_top_1200,timed_endpoints,50064
cre_top_1200,wire_length_um,353155
cre_top_eco,bench_cycles,16517
cre_top_eco,bench_fabric_requests_per_100_cycles,81
cre_top_eco,bench_idle_end_ns,2898
cre_top_eco,bench_idle_start_ns,288
cre_top_eco,bench_local_copy_beats_per_100_cycles,45
cre_top_eco,bench_peer_copy_beats_per_100_cycles,92
cre_top_eco,bench_peer_reduce_beats_per_100_cycles,44
cre_top_eco,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_top_eco,bench_staged_beats_per_100_cycles,100
cre_top_eco,cell_area_um2,7667.52
cre_top_eco,core_area_um2,46477.5
cre_top_eco,die_area_um2,47831.9
cre_top_eco,excepted_endpoints,1112
cre_top_eco,exceptions,7
cre_top_eco,hold_slack_ns,0.010077
cre_top_eco,max_delays_ns,0.869
cre_top_eco,period_ns,0.869
cre_top_eco,power_mw,157.887
cre_top_eco,setup_slack_ns,0.032538
cre_top_eco,staged_beats_per_ns,1.15075
cre_top_eco,synth_cells,30513
cre_top_eco,timed_endpoints,50064
cre_top_eco,wire_length_um,353447
cre_top_portrait,bench_cycles,15901
cre_top_portrait,bench_fabric_requests_per_100_cycles,79
cre_top_portrait,bench_idle_end_ns,3061
cre_top_portrait,bench_idle_start_ns,331
cre_top_portrait,bench_local_copy_beats_per_100_cycles,45
cre_top_portrait,bench_peer_copy_beats_per_100_cycles,92
cre_top_portrait,bench_peer_reduce_beats_per_100_cycles,44
cre_top_portrait,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_top_portrait,bench_staged_beats_per_100_cycles,100
cre_top_portrait,cell_area_um2,7836.65
cre_top_portrait,core_area_um2,44395.3
cre_top_portrait,die_area_um2,45721.9
cre_top_portrait,excepted_endpoints,1112
cre_top_portrait,exceptions,7
cre_top_portrait,hold_slack_ns,0.007189
cre_top_portrait,max_delays_ns,0.909
cre_top_portrait,period_ns,0.909
cre_top_portrait,power_mw,150.427
cre_top_portrait,setup_slack_ns,0.052817
cre_top_portrait,synth_cells,30513
cre_top_portrait,timed_endpoints,50064
cre_top_portrait,wire_length_um,381313
cre_top_portrait_eco,bench_cycles,16517
cre_top_portrait_eco,bench_fabric_requests_per_100_cycles,81
cre_top_portrait_eco,bench_idle_end_ns,2898
cre_top_portrait_eco,bench_idle_start_ns,288
cre_top_portrait_eco,bench_local_copy_beats_per_100_cycles,45
cre_top_portrait_eco,bench_peer_copy_beats_per_100_cycles,92
cre_top_portrait_eco,bench_peer_reduce_beats_per_100_cycles,44
cre_top_portrait_eco,bench_staged_beats_in_peer_order_per_100_cycles,100
cre_top_portrait_eco,bench_staged_beats_per_100_cycles,100
cre_top_portrait_eco,cell_area_um2,7836.65
cre_top_portrait_eco,core_area_um2,44395.3
cre_top_portrait_eco,die_area_um2,45721.9
cre_top_portrait_eco,excepted_endpoints,1112
cre_top_portrait_eco,exceptions,7
cre_top_portrait_eco,hold_slack_ns,0.007189
cre_top_portrait_eco,max_delays_ns,0.869
cre_top_portrait_eco,period_ns,0.869
cre_top_portrait_eco,power_mw,157.551
cre_top_portrait_eco,setup_slack_ns,0.018487
cre_top_portrait_eco,staged_beats_per_ns,1.15075
cre_top_portrait_eco,synth_cells,30513
cre_top_portrait_eco,timed_endpoints,50064
cre_top_portrait_eco,wire_length_um,381313
