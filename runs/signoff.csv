name,figure,value
cre_slice,bench_cycles,15923
cre_slice,bench_fabric_requests_per_100_cycles,80
cre_slice,bench_idle_end_ns,2993
cre_slice,bench_idle_start_ns,263
cre_slice,bench_local_copy_beats_per_100_cycles,45
cre_slice,bench_peer_copy_beats_per_100_cycles,92
cre_slice,bench_peer_reduce_beats_per_100_cycles,45
cre_slice,bench_staged_beats_per_100_cycles,95
cre_slice,cell_area_um2,2001.99
cre_slice,core_area_um2,5485
cre_slice,die_area_um2,5892.22
cre_slice,excepted_endpoints,0
cre_slice,exceptions,1
cre_slice,hold_slack_ns,0.003604
cre_slice,period_ns,0.909
cre_slice,power_mw,31.0176
cre_slice,setup_slack_ns,0.072181
cre_slice,synth_cells,11575
cre_slice,timed_endpoints,11632
cre_slice,wire_length_um,79949.7
