name,figure,value
despina_rge,bench_barrier_tag_ready_low_cycles,36
despina_rge,bench_cycles,10618
despina_rge,bench_head_latency_cycles,13.2
despina_rge,bench_head_latency_tag_run_cycles,12.1
despina_rge,bench_indices_per_cycle,3.628
despina_rge,bench_indices_per_cycle_interleave32,3.349
despina_rge,bench_indices_per_cycle_interleave4,3.603
despina_rge,bench_pressure_ships,9
despina_rge,bench_timeout_tag_list_cycles,455
despina_rge,bench_window_end_ns,8192
despina_rge,bench_window_start_ns,2738
despina_rge,cell_area_um2,3620.24
despina_rge,core_area_um2,95124
despina_rge,die_area_um2,96815.8
despina_rge,excepted_endpoints,146
despina_rge,exceptions,13
despina_rge,hold_slack_ns,0.007602
despina_rge,max_delays_ns,0.909
despina_rge,period_ns,0.909
despina_rge,power_mw,301.524
despina_rge,setup_slack_ns,0.071702
despina_rge,synth_cells,15059
despina_rge,timed_endpoints,20682
despina_rge,wire_length_um,635595
despina_rge_1200,bench_barrier_tag_ready_low_cycles,36
despina_rge_1200,bench_cycles,34918
despina_rge_1200,bench_head_latency_cycles,14.41
despina_rge_1200,bench_head_latency_tag_run_cycles,12
despina_rge_1200,bench_head_stall_behind_cycles,298
despina_rge_1200,bench_head_stall_bound_cycles,875
despina_rge_1200,bench_head_stall_cycles,431
despina_rge_1200,bench_head_stall_lists_ahead,30
despina_rge_1200,bench_indices_per_cycle,3.284
despina_rge_1200,bench_indices_per_cycle_accepted,3.285
despina_rge_1200,bench_indices_per_cycle_interleave32,3.124
despina_rge_1200,bench_indices_per_cycle_interleave32_accepted,3.124
despina_rge_1200,bench_indices_per_cycle_interleave32_link_list_flits,23403
despina_rge_1200,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.78
despina_rge_1200,bench_indices_per_cycle_interleave32_responded,3.128
despina_rge_1200,bench_indices_per_cycle_interleave4,3.28
despina_rge_1200,bench_indices_per_cycle_interleave4_accepted,3.281
despina_rge_1200,bench_indices_per_cycle_interleave4_link_list_flits,24613
despina_rge_1200,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.82
despina_rge_1200,bench_indices_per_cycle_interleave4_responded,3.28
despina_rge_1200,bench_indices_per_cycle_link_list_flits,24627
despina_rge_1200,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.821
despina_rge_1200,bench_indices_per_cycle_responded,3.284
despina_rge_1200,bench_normal_list_passed_lists,63
despina_rge_1200,bench_normal_list_wait_bound_cycles,20631
despina_rge_1200,bench_normal_list_wait_cycles,726
despina_rge_1200,bench_pressure_ships,9
despina_rge_1200,bench_timeout_load_indices_per_cycle,1.89
despina_rge_1200,bench_timeout_load_window_peak,723
despina_rge_1200,bench_timeout_tag_list_cycles,452
despina_rge_1200,bench_window_end_ns,27525
despina_rge_1200,bench_window_start_ns,2535
despina_rge_1200,cell_area_um2,3621.5
despina_rge_1200,core_area_um2,95124
despina_rge_1200,die_area_um2,96815.8
despina_rge_1200,excepted_endpoints,146
despina_rge_1200,exceptions,13
despina_rge_1200,hold_slack_ns,0.011884
despina_rge_1200,max_delays_ns,0.833
despina_rge_1200,period_ns,0.833
despina_rge_1200,power_mw,325.515
despina_rge_1200,setup_slack_ns,0.082294
despina_rge_1200,synth_cells,15114
despina_rge_1200,timed_endpoints,20684
despina_rge_1200,wire_length_um,639031
despina_rge_eco,bench_barrier_tag_ready_low_cycles,36
despina_rge_eco,bench_cycles,10618
despina_rge_eco,bench_head_latency_cycles,13.2
despina_rge_eco,bench_head_latency_tag_run_cycles,12.1
despina_rge_eco,bench_indices_per_cycle,3.628
despina_rge_eco,bench_indices_per_cycle_interleave32,3.349
despina_rge_eco,bench_indices_per_cycle_interleave4,3.603
despina_rge_eco,bench_pressure_ships,9
despina_rge_eco,bench_timeout_tag_list_cycles,455
despina_rge_eco,bench_window_end_ns,8192
despina_rge_eco,bench_window_start_ns,2738
despina_rge_eco,cell_area_um2,3620.48
despina_rge_eco,core_area_um2,95124
despina_rge_eco,die_area_um2,96815.8
despina_rge_eco,excepted_endpoints,146
despina_rge_eco,exceptions,13
despina_rge_eco,hold_slack_ns,0.00864
despina_rge_eco,max_delays_ns,0.909
despina_rge_eco,period_ns,0.909
despina_rge_eco,power_mw,302.651
despina_rge_eco,setup_slack_ns,0.066462
despina_rge_eco,synth_cells,15059
despina_rge_eco,timed_endpoints,20682
despina_rge_eco,wire_length_um,635598
despina_rge_rev2,bench_barrier_tag_ready_low_cycles,36
despina_rge_rev2,bench_cycles,34826
despina_rge_rev2,bench_head_latency_cycles,13.2
despina_rge_rev2,bench_head_latency_tag_run_cycles,12.1
despina_rge_rev2,bench_head_stall_behind_cycles,232
despina_rge_rev2,bench_head_stall_bound_cycles,833
despina_rge_rev2,bench_head_stall_cycles,468
despina_rge_rev2,bench_head_stall_lists_ahead,30
despina_rge_rev2,bench_indices_per_cycle,3.583
despina_rge_rev2,bench_indices_per_cycle_accepted,3.583
despina_rge_rev2,bench_indices_per_cycle_interleave32,3.356
despina_rge_rev2,bench_indices_per_cycle_interleave32_accepted,3.356
despina_rge_rev2,bench_indices_per_cycle_interleave32_link_list_flits,25175
despina_rge_rev2,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.839
despina_rge_rev2,bench_indices_per_cycle_interleave32_responded,3.357
despina_rge_rev2,bench_indices_per_cycle_interleave4,3.583
despina_rge_rev2,bench_indices_per_cycle_interleave4_accepted,3.584
despina_rge_rev2,bench_indices_per_cycle_interleave4_link_list_flits,26837
despina_rge_rev2,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.895
despina_rge_rev2,bench_indices_per_cycle_interleave4_responded,3.583
despina_rge_rev2,bench_indices_per_cycle_link_list_flits,26814
despina_rge_rev2,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.894
despina_rge_rev2,bench_indices_per_cycle_responded,3.583
despina_rge_rev2,bench_normal_list_passed_lists,46
despina_rge_rev2,bench_normal_list_wait_bound_cycles,18911
despina_rge_rev2,bench_normal_list_wait_cycles,400
despina_rge_rev2,bench_pressure_ships,10
despina_rge_rev2,bench_timeout_load_indices_per_cycle,1.924
despina_rge_rev2,bench_timeout_load_window_peak,620
despina_rge_rev2,bench_timeout_tag_list_cycles,454
despina_rge_rev2,bench_window_end_ns,30008
despina_rge_rev2,bench_window_start_ns,2738
despina_rge_rev2,cell_area_um2,3620.48
despina_rge_rev2,core_area_um2,95124
despina_rge_rev2,die_area_um2,96815.8
despina_rge_rev2,excepted_endpoints,146
despina_rge_rev2,exceptions,13
despina_rge_rev2,hold_slack_ns,0.009676
despina_rge_rev2,max_delays_ns,0.909
despina_rge_rev2,period_ns,0.909
despina_rge_rev2,power_mw,306.746
despina_rge_rev2,setup_slack_ns,0.066471
despina_rge_rev2,synth_cells,15049
despina_rge_rev2,timed_endpoints,20684
despina_rge_rev2,wire_length_um,635942
rge_partition,bench_barrier_tag_ready_low_cycles,36
rge_partition,bench_cycles,10618
rge_partition,bench_head_latency_cycles,13.2
rge_partition,bench_head_latency_tag_run_cycles,12.1
rge_partition,bench_indices_per_cycle,3.628
rge_partition,bench_indices_per_cycle_interleave32,3.349
rge_partition,bench_indices_per_cycle_interleave4,3.603
rge_partition,bench_pressure_ships,9
rge_partition,bench_timeout_tag_list_cycles,455
rge_partition,bench_window_end_ns,8192
rge_partition,bench_window_start_ns,2738
rge_partition,cell_area_um2,5659.46
rge_partition,core_area_um2,18837.7
rge_partition,die_area_um2,19416.3
rge_partition,excepted_endpoints,0
rge_partition,exceptions,2
rge_partition,hold_slack_ns,0.001487
rge_partition,period_ns,0.909
rge_partition,power_mw,55.9823
rge_partition,setup_slack_ns,0.032952
rge_partition,synth_cells,27231
rge_partition,timed_endpoints,37242
rge_partition,wire_length_um,275883
rge_partition_1200,bench_barrier_tag_ready_low_cycles,36
rge_partition_1200,bench_cycles,34918
rge_partition_1200,bench_head_latency_cycles,14.41
rge_partition_1200,bench_head_latency_tag_run_cycles,12
rge_partition_1200,bench_head_stall_behind_cycles,298
rge_partition_1200,bench_head_stall_bound_cycles,875
rge_partition_1200,bench_head_stall_cycles,431
rge_partition_1200,bench_head_stall_lists_ahead,30
rge_partition_1200,bench_indices_per_cycle,3.284
rge_partition_1200,bench_indices_per_cycle_accepted,3.285
rge_partition_1200,bench_indices_per_cycle_interleave32,3.124
rge_partition_1200,bench_indices_per_cycle_interleave32_accepted,3.124
rge_partition_1200,bench_indices_per_cycle_interleave32_link_list_flits,23403
rge_partition_1200,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.78
rge_partition_1200,bench_indices_per_cycle_interleave32_responded,3.128
rge_partition_1200,bench_indices_per_cycle_interleave4,3.28
rge_partition_1200,bench_indices_per_cycle_interleave4_accepted,3.281
rge_partition_1200,bench_indices_per_cycle_interleave4_link_list_flits,24613
rge_partition_1200,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.82
rge_partition_1200,bench_indices_per_cycle_interleave4_responded,3.28
rge_partition_1200,bench_indices_per_cycle_link_list_flits,24627
rge_partition_1200,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.821
rge_partition_1200,bench_indices_per_cycle_responded,3.284
rge_partition_1200,bench_normal_list_passed_lists,63
rge_partition_1200,bench_normal_list_wait_bound_cycles,20631
rge_partition_1200,bench_normal_list_wait_cycles,726
rge_partition_1200,bench_pressure_ships,9
rge_partition_1200,bench_timeout_load_indices_per_cycle,1.89
rge_partition_1200,bench_timeout_load_window_peak,723
rge_partition_1200,bench_timeout_tag_list_cycles,452
rge_partition_1200,bench_window_end_ns,27525
rge_partition_1200,bench_window_start_ns,2535
rge_partition_1200,cell_area_um2,5635.67
rge_partition_1200,core_area_um2,18837.7
rge_partition_1200,die_area_um2,19416.3
rge_partition_1200,excepted_endpoints,0
rge_partition_1200,exceptions,2
rge_partition_1200,hold_slack_ns,0.010452
rge_partition_1200,period_ns,0.833
rge_partition_1200,power_mw,60.5398
rge_partition_1200,setup_slack_ns,0.031506
rge_partition_1200,synth_cells,27352
rge_partition_1200,timed_endpoints,37242
rge_partition_1200,wire_length_um,267582
rge_partition_eco,bench_barrier_tag_ready_low_cycles,36
rge_partition_eco,bench_cycles,10618
rge_partition_eco,bench_head_latency_cycles,13.2
rge_partition_eco,bench_head_latency_tag_run_cycles,12.1
rge_partition_eco,bench_indices_per_cycle,3.628
rge_partition_eco,bench_indices_per_cycle_interleave32,3.349
rge_partition_eco,bench_indices_per_cycle_interleave4,3.603
rge_partition_eco,bench_pressure_ships,9
rge_partition_eco,bench_timeout_tag_list_cycles,455
rge_partition_eco,bench_window_end_ns,8192
rge_partition_eco,bench_window_start_ns,2738
rge_partition_eco,cell_area_um2,5660.34
rge_partition_eco,core_area_um2,18837.7
rge_partition_eco,die_area_um2,19416.3
rge_partition_eco,excepted_endpoints,0
rge_partition_eco,exceptions,2
rge_partition_eco,hold_slack_ns,0.010095
rge_partition_eco,period_ns,0.909
rge_partition_eco,power_mw,56.2276
rge_partition_eco,setup_slack_ns,0.011034
rge_partition_eco,synth_cells,27231
rge_partition_eco,timed_endpoints,37242
rge_partition_eco,wire_length_um,275897
rge_partition_rev2,bench_barrier_tag_ready_low_cycles,36
rge_partition_rev2,bench_cycles,34826
rge_partition_rev2,bench_head_latency_cycles,13.2
rge_partition_rev2,bench_head_latency_tag_run_cycles,12.1
rge_partition_rev2,bench_head_stall_behind_cycles,232
rge_partition_rev2,bench_head_stall_bound_cycles,833
rge_partition_rev2,bench_head_stall_cycles,468
rge_partition_rev2,bench_head_stall_lists_ahead,30
rge_partition_rev2,bench_indices_per_cycle,3.583
rge_partition_rev2,bench_indices_per_cycle_accepted,3.583
rge_partition_rev2,bench_indices_per_cycle_interleave32,3.356
rge_partition_rev2,bench_indices_per_cycle_interleave32_accepted,3.356
rge_partition_rev2,bench_indices_per_cycle_interleave32_link_list_flits,25175
rge_partition_rev2,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.839
rge_partition_rev2,bench_indices_per_cycle_interleave32_responded,3.357
rge_partition_rev2,bench_indices_per_cycle_interleave4,3.583
rge_partition_rev2,bench_indices_per_cycle_interleave4_accepted,3.584
rge_partition_rev2,bench_indices_per_cycle_interleave4_link_list_flits,26837
rge_partition_rev2,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.895
rge_partition_rev2,bench_indices_per_cycle_interleave4_responded,3.583
rge_partition_rev2,bench_indices_per_cycle_link_list_flits,26814
rge_partition_rev2,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.894
rge_partition_rev2,bench_indices_per_cycle_responded,3.583
rge_partition_rev2,bench_normal_list_passed_lists,46
rge_partition_rev2,bench_normal_list_wait_bound_cycles,18911
rge_partition_rev2,bench_normal_list_wait_cycles,400
rge_partition_rev2,bench_pressure_ships,10
rge_partition_rev2,bench_timeout_load_indices_per_cycle,1.924
rge_partition_rev2,bench_timeout_load_window_peak,620
rge_partition_rev2,bench_timeout_tag_list_cycles,454
rge_partition_rev2,bench_window_end_ns,30008
rge_partition_rev2,bench_window_start_ns,2738
rge_partition_rev2,cell_area_um2,5660.34
rge_partition_rev2,core_area_um2,18837.7
rge_partition_rev2,die_area_um2,19416.3
rge_partition_rev2,excepted_endpoints,0
rge_partition_rev2,exceptions,2
rge_partition_rev2,hold_slack_ns,0.010096
rge_partition_rev2,period_ns,0.909
rge_partition_rev2,power_mw,56.9457
rge_partition_rev2,setup_slack_ns,0.011034
rge_partition_rev2,synth_cells,27191
rge_partition_rev2,timed_endpoints,37242
rge_partition_rev2,wire_length_um,275981
