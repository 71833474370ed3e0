name,figure,value
despina_rge,bench_cycles,10570
despina_rge,bench_head_latency_cycles,13.2
despina_rge,bench_indices_per_cycle,3.6
despina_rge,bench_indices_per_cycle_interleave32,3.349
despina_rge,bench_indices_per_cycle_interleave4,3.559
despina_rge,bench_pressure_ships,12
despina_rge,bench_window_end_ns,8192
despina_rge,bench_window_start_ns,2738
despina_rge,cell_area_um2,3658.53
despina_rge,core_area_um2,95124
despina_rge,die_area_um2,96815.8
despina_rge,excepted_endpoints,146
despina_rge,exceptions,13
despina_rge,hold_slack_ns,0.011499
despina_rge,max_delays_ns,0.909
despina_rge,period_ns,0.909
despina_rge,power_mw,300.34
despina_rge,setup_slack_ns,0.065991
despina_rge,synth_cells,15059
despina_rge,timed_endpoints,20682
despina_rge,wire_length_um,631255
despina_rge_1200,bench_cycles,34814
despina_rge_1200,bench_head_latency_cycles,16.81
despina_rge_1200,bench_head_stall_behind_cycles,319
despina_rge_1200,bench_head_stall_bound_cycles,875
despina_rge_1200,bench_head_stall_cycles,540
despina_rge_1200,bench_head_stall_lists_ahead,30
despina_rge_1200,bench_indices_per_cycle,3.278
despina_rge_1200,bench_indices_per_cycle_accepted,3.28
despina_rge_1200,bench_indices_per_cycle_interleave32,3.089
despina_rge_1200,bench_indices_per_cycle_interleave32_accepted,3.089
despina_rge_1200,bench_indices_per_cycle_interleave32_link_list_flits,23129
despina_rge_1200,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.771
despina_rge_1200,bench_indices_per_cycle_interleave32_responded,3.092
despina_rge_1200,bench_indices_per_cycle_interleave4,3.276
despina_rge_1200,bench_indices_per_cycle_interleave4_accepted,3.277
despina_rge_1200,bench_indices_per_cycle_interleave4_link_list_flits,24544
despina_rge_1200,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.818
despina_rge_1200,bench_indices_per_cycle_interleave4_responded,3.276
despina_rge_1200,bench_indices_per_cycle_link_list_flits,24563
despina_rge_1200,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.819
despina_rge_1200,bench_indices_per_cycle_responded,3.278
despina_rge_1200,bench_normal_list_passed_lists,63
despina_rge_1200,bench_normal_list_wait_bound_cycles,20631
despina_rge_1200,bench_normal_list_wait_cycles,726
despina_rge_1200,bench_pressure_ships,8
despina_rge_1200,bench_timeout_load_indices_per_cycle,1.819
despina_rge_1200,bench_timeout_load_window_peak,635
despina_rge_1200,bench_window_end_ns,27525
despina_rge_1200,bench_window_start_ns,2535
despina_rge_1200,cell_area_um2,3640.42
despina_rge_1200,core_area_um2,95124
despina_rge_1200,die_area_um2,96815.8
despina_rge_1200,excepted_endpoints,146
despina_rge_1200,exceptions,13
despina_rge_1200,hold_slack_ns,0.010834
despina_rge_1200,max_delays_ns,0.833
despina_rge_1200,period_ns,0.833
despina_rge_1200,power_mw,325.796
despina_rge_1200,setup_slack_ns,0.065053
despina_rge_1200,synth_cells,15114
despina_rge_1200,timed_endpoints,20684
despina_rge_1200,wire_length_um,640237
despina_rge_eco,bench_cycles,10570
despina_rge_eco,bench_head_latency_cycles,13.2
despina_rge_eco,bench_indices_per_cycle,3.6
despina_rge_eco,bench_indices_per_cycle_interleave32,3.349
despina_rge_eco,bench_indices_per_cycle_interleave4,3.559
despina_rge_eco,bench_pressure_ships,12
despina_rge_eco,bench_window_end_ns,8192
despina_rge_eco,bench_window_start_ns,2738
despina_rge_eco,cell_area_um2,3658.53
despina_rge_eco,core_area_um2,95124
despina_rge_eco,die_area_um2,96815.8
despina_rge_eco,excepted_endpoints,146
despina_rge_eco,exceptions,13
despina_rge_eco,hold_slack_ns,0.012
despina_rge_eco,max_delays_ns,0.909
despina_rge_eco,period_ns,0.909
despina_rge_eco,power_mw,301.332
despina_rge_eco,setup_slack_ns,0.0616
despina_rge_eco,synth_cells,15059
despina_rge_eco,timed_endpoints,20682
despina_rge_eco,wire_length_um,631255
despina_rge_rev2,bench_cycles,34594
despina_rge_rev2,bench_head_latency_cycles,13.2
despina_rge_rev2,bench_head_stall_behind_cycles,116
despina_rge_rev2,bench_head_stall_bound_cycles,833
despina_rge_rev2,bench_head_stall_cycles,451
despina_rge_rev2,bench_head_stall_lists_ahead,30
despina_rge_rev2,bench_indices_per_cycle,3.58
despina_rge_rev2,bench_indices_per_cycle_accepted,3.58
despina_rge_rev2,bench_indices_per_cycle_interleave32,3.33
despina_rge_rev2,bench_indices_per_cycle_interleave32_accepted,3.331
despina_rge_rev2,bench_indices_per_cycle_interleave32_link_list_flits,24987
despina_rge_rev2,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.833
despina_rge_rev2,bench_indices_per_cycle_interleave32_responded,3.33
despina_rge_rev2,bench_indices_per_cycle_interleave4,3.573
despina_rge_rev2,bench_indices_per_cycle_interleave4_accepted,3.573
despina_rge_rev2,bench_indices_per_cycle_interleave4_link_list_flits,26798
despina_rge_rev2,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.893
despina_rge_rev2,bench_indices_per_cycle_interleave4_responded,3.576
despina_rge_rev2,bench_indices_per_cycle_link_list_flits,26831
despina_rge_rev2,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.894
despina_rge_rev2,bench_indices_per_cycle_responded,3.581
despina_rge_rev2,bench_normal_list_passed_lists,55
despina_rge_rev2,bench_normal_list_wait_bound_cycles,18911
despina_rge_rev2,bench_normal_list_wait_cycles,542
despina_rge_rev2,bench_pressure_ships,8
despina_rge_rev2,bench_timeout_load_indices_per_cycle,1.939
despina_rge_rev2,bench_timeout_load_window_peak,614
despina_rge_rev2,bench_window_end_ns,30008
despina_rge_rev2,bench_window_start_ns,2738
despina_rge_rev2,cell_area_um2,3658.53
despina_rge_rev2,core_area_um2,95124
despina_rge_rev2,die_area_um2,96815.8
despina_rge_rev2,excepted_endpoints,146
despina_rge_rev2,exceptions,13
despina_rge_rev2,hold_slack_ns,0.012001
despina_rge_rev2,max_delays_ns,0.909
despina_rge_rev2,period_ns,0.909
despina_rge_rev2,power_mw,305.243
despina_rge_rev2,setup_slack_ns,0.061646
despina_rge_rev2,synth_cells,15049
despina_rge_rev2,timed_endpoints,20684
despina_rge_rev2,wire_length_um,631623
rge_partition,bench_cycles,10570
rge_partition,bench_head_latency_cycles,13.2
rge_partition,bench_indices_per_cycle,3.6
rge_partition,bench_indices_per_cycle_interleave32,3.349
rge_partition,bench_indices_per_cycle_interleave4,3.559
rge_partition,bench_pressure_ships,12
rge_partition,bench_window_end_ns,8192
rge_partition,bench_window_start_ns,2738
rge_partition,cell_area_um2,5415.61
rge_partition,core_area_um2,18837.7
rge_partition,die_area_um2,19416.3
rge_partition,excepted_endpoints,0
rge_partition,exceptions,2
rge_partition,hold_slack_ns,0.008266
rge_partition,period_ns,0.909
rge_partition,power_mw,55.6383
rge_partition,setup_slack_ns,0.036019
rge_partition,synth_cells,25426
rge_partition,timed_endpoints,35778
rge_partition,wire_length_um,249602
rge_partition_1200,bench_cycles,34814
rge_partition_1200,bench_head_latency_cycles,16.81
rge_partition_1200,bench_head_stall_behind_cycles,319
rge_partition_1200,bench_head_stall_bound_cycles,875
rge_partition_1200,bench_head_stall_cycles,540
rge_partition_1200,bench_head_stall_lists_ahead,30
rge_partition_1200,bench_indices_per_cycle,3.278
rge_partition_1200,bench_indices_per_cycle_accepted,3.28
rge_partition_1200,bench_indices_per_cycle_interleave32,3.089
rge_partition_1200,bench_indices_per_cycle_interleave32_accepted,3.089
rge_partition_1200,bench_indices_per_cycle_interleave32_link_list_flits,23129
rge_partition_1200,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.771
rge_partition_1200,bench_indices_per_cycle_interleave32_responded,3.092
rge_partition_1200,bench_indices_per_cycle_interleave4,3.276
rge_partition_1200,bench_indices_per_cycle_interleave4_accepted,3.277
rge_partition_1200,bench_indices_per_cycle_interleave4_link_list_flits,24544
rge_partition_1200,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.818
rge_partition_1200,bench_indices_per_cycle_interleave4_responded,3.276
rge_partition_1200,bench_indices_per_cycle_link_list_flits,24563
rge_partition_1200,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.819
rge_partition_1200,bench_indices_per_cycle_responded,3.278
rge_partition_1200,bench_normal_list_passed_lists,63
rge_partition_1200,bench_normal_list_wait_bound_cycles,20631
rge_partition_1200,bench_normal_list_wait_cycles,726
rge_partition_1200,bench_pressure_ships,8
rge_partition_1200,bench_timeout_load_indices_per_cycle,1.819
rge_partition_1200,bench_timeout_load_window_peak,635
rge_partition_1200,bench_window_end_ns,27525
rge_partition_1200,bench_window_start_ns,2535
rge_partition_1200,cell_area_um2,5358.6
rge_partition_1200,core_area_um2,18837.7
rge_partition_1200,die_area_um2,19416.3
rge_partition_1200,excepted_endpoints,0
rge_partition_1200,exceptions,2
rge_partition_1200,hold_slack_ns,0.005596
rge_partition_1200,period_ns,0.833
rge_partition_1200,power_mw,60.5201
rge_partition_1200,setup_slack_ns,0.052828
rge_partition_1200,synth_cells,25786
rge_partition_1200,timed_endpoints,35778
rge_partition_1200,wire_length_um,255579
rge_partition_eco,bench_cycles,10570
rge_partition_eco,bench_head_latency_cycles,13.2
rge_partition_eco,bench_indices_per_cycle,3.6
rge_partition_eco,bench_indices_per_cycle_interleave32,3.349
rge_partition_eco,bench_indices_per_cycle_interleave4,3.559
rge_partition_eco,bench_pressure_ships,12
rge_partition_eco,bench_window_end_ns,8192
rge_partition_eco,bench_window_start_ns,2738
rge_partition_eco,cell_area_um2,5415.96
rge_partition_eco,core_area_um2,18837.7
rge_partition_eco,die_area_um2,19416.3
rge_partition_eco,excepted_endpoints,0
rge_partition_eco,exceptions,2
rge_partition_eco,hold_slack_ns,0.011662
rge_partition_eco,period_ns,0.909
rge_partition_eco,power_mw,55.8488
rge_partition_eco,setup_slack_ns,0.034429
rge_partition_eco,synth_cells,25426
rge_partition_eco,timed_endpoints,35778
rge_partition_eco,wire_length_um,249608
rge_partition_rev2,bench_cycles,34594
rge_partition_rev2,bench_head_latency_cycles,13.2
rge_partition_rev2,bench_head_stall_behind_cycles,116
rge_partition_rev2,bench_head_stall_bound_cycles,833
rge_partition_rev2,bench_head_stall_cycles,451
rge_partition_rev2,bench_head_stall_lists_ahead,30
rge_partition_rev2,bench_indices_per_cycle,3.58
rge_partition_rev2,bench_indices_per_cycle_accepted,3.58
rge_partition_rev2,bench_indices_per_cycle_interleave32,3.33
rge_partition_rev2,bench_indices_per_cycle_interleave32_accepted,3.331
rge_partition_rev2,bench_indices_per_cycle_interleave32_link_list_flits,24987
rge_partition_rev2,bench_indices_per_cycle_interleave32_link_list_flits_per_core_cycle,0.833
rge_partition_rev2,bench_indices_per_cycle_interleave32_responded,3.33
rge_partition_rev2,bench_indices_per_cycle_interleave4,3.573
rge_partition_rev2,bench_indices_per_cycle_interleave4_accepted,3.573
rge_partition_rev2,bench_indices_per_cycle_interleave4_link_list_flits,26798
rge_partition_rev2,bench_indices_per_cycle_interleave4_link_list_flits_per_core_cycle,0.893
rge_partition_rev2,bench_indices_per_cycle_interleave4_responded,3.576
rge_partition_rev2,bench_indices_per_cycle_link_list_flits,26831
rge_partition_rev2,bench_indices_per_cycle_link_list_flits_per_core_cycle,0.894
rge_partition_rev2,bench_indices_per_cycle_responded,3.581
rge_partition_rev2,bench_normal_list_passed_lists,55
rge_partition_rev2,bench_normal_list_wait_bound_cycles,18911
rge_partition_rev2,bench_normal_list_wait_cycles,542
rge_partition_rev2,bench_pressure_ships,8
rge_partition_rev2,bench_timeout_load_indices_per_cycle,1.939
rge_partition_rev2,bench_timeout_load_window_peak,614
rge_partition_rev2,bench_window_end_ns,30008
rge_partition_rev2,bench_window_start_ns,2738
rge_partition_rev2,cell_area_um2,5415.96
rge_partition_rev2,core_area_um2,18837.7
rge_partition_rev2,die_area_um2,19416.3
rge_partition_rev2,excepted_endpoints,0
rge_partition_rev2,exceptions,2
rge_partition_rev2,hold_slack_ns,0.011662
rge_partition_rev2,period_ns,0.909
rge_partition_rev2,power_mw,56.4839
rge_partition_rev2,setup_slack_ns,0.034429
rge_partition_rev2,synth_cells,25332
rge_partition_rev2,timed_endpoints,35778
rge_partition_rev2,wire_length_um,249640
