name,figure,value
timer_wheel,bench_cascade_per_kcycle,490
timer_wheel,bench_cmd_per_kcycle,566
timer_wheel,bench_cycles,44287
timer_wheel,bench_first_event_cycles,9
timer_wheel,bench_moved_per_kcycle,587
timer_wheel,bench_one_bank_arm_per_kcycle,338
timer_wheel,bench_one_bank_moved_per_kcycle,334
timer_wheel,bench_one_level_arm_per_kcycle,501
timer_wheel,bench_r4_cmd_wait_max_cycles,21
timer_wheel,bench_r7_slot_after_cascade_cycles,520
timer_wheel,bench_rearm_per_kcycle,56
timer_wheel,bench_slot256_cycles,519
timer_wheel,cell_area_um2,13250.3
timer_wheel,core_area_um2,64024
timer_wheel,die_area_um2,64166.6
timer_wheel,excepted_endpoints,12
timer_wheel,exceptions,14
timer_wheel,hold_slack_ns,0.010025
timer_wheel,max_delays_ns,5.625
timer_wheel,period_ns,1.25
timer_wheel,power_mw,49.8591
timer_wheel,setup_slack_ns,0.068688
timer_wheel,synth_cells,72230
timer_wheel,timed_endpoints,56376
timer_wheel,wire_length_um,638181
timer_wheel-15,bench_cascade_per_kcycle,490
timer_wheel-15,bench_cmd_per_kcycle,560
timer_wheel-15,bench_cycles,46189
timer_wheel-15,bench_first_event_cycles,9
timer_wheel-15,bench_moved_per_kcycle,520
timer_wheel-15,bench_one_bank_arm_per_kcycle,338
timer_wheel-15,bench_one_bank_moved_per_kcycle,334
timer_wheel-15,bench_one_level_arm_per_kcycle,501
timer_wheel-15,bench_r4_cmd_wait_max_cycles,21
timer_wheel-15,bench_r7_slot_after_cascade_cycles,520
timer_wheel-15,bench_rearm_per_kcycle,56
timer_wheel-15,bench_slot256_cycles,519
timer_wheel-15,cell_area_um2,12906.1
timer_wheel-15,core_area_um2,64024
timer_wheel-15,die_area_um2,64166.6
timer_wheel-15,excepted_endpoints,12
timer_wheel-15,exceptions,14
timer_wheel-15,hold_slack_ns,0.01326
timer_wheel-15,max_delays_ns,5.625
timer_wheel-15,period_ns,1.111
timer_wheel-15,power_mw,51.3611
timer_wheel-15,setup_slack_ns,0.033369
timer_wheel-15,synth_cells,66056
timer_wheel-15,timed_endpoints,57270
timer_wheel-15,wire_length_um,687798
timer_wheel-15-800,bench_cascade_per_kcycle,490
timer_wheel-15-800,bench_cmd_per_kcycle,560
timer_wheel-15-800,bench_cycles,46189
timer_wheel-15-800,bench_first_event_cycles,9
timer_wheel-15-800,bench_moved_per_kcycle,520
timer_wheel-15-800,bench_one_bank_arm_per_kcycle,338
timer_wheel-15-800,bench_one_bank_moved_per_kcycle,334
timer_wheel-15-800,bench_one_level_arm_per_kcycle,501
timer_wheel-15-800,bench_r4_cmd_wait_max_cycles,21
timer_wheel-15-800,bench_r7_slot_after_cascade_cycles,520
timer_wheel-15-800,bench_rearm_per_kcycle,56
timer_wheel-15-800,bench_slot256_cycles,519
timer_wheel-15-800,cell_area_um2,12906.1
timer_wheel-15-800,core_area_um2,64024
timer_wheel-15-800,die_area_um2,64166.6
timer_wheel-15-800,excepted_endpoints,12
timer_wheel-15-800,exceptions,14
timer_wheel-15-800,hold_slack_ns,0.01326
timer_wheel-15-800,max_delays_ns,5.625
timer_wheel-15-800,period_ns,1.25
timer_wheel-15-800,power_mw,45.815
timer_wheel-15-800,setup_slack_ns,0.120022
timer_wheel-15-800,synth_cells,66056
timer_wheel-15-800,timed_endpoints,57270
timer_wheel-15-800,wire_length_um,687798
timer_wheel-16,bench_cascade_per_kcycle,490
timer_wheel-16,bench_cmd_per_kcycle,561
timer_wheel-16,bench_cycles,46169
timer_wheel-16,bench_first_event_cycles,9
timer_wheel-16,bench_moved_per_kcycle,516
timer_wheel-16,bench_one_bank_arm_per_kcycle,338
timer_wheel-16,bench_one_bank_moved_per_kcycle,334
timer_wheel-16,bench_one_level_arm_per_kcycle,501
timer_wheel-16,bench_r4_cmd_wait_max_cycles,21
timer_wheel-16,bench_r7_slot_after_cascade_cycles,520
timer_wheel-16,bench_rearm_per_kcycle,56
timer_wheel-16,bench_slot256_cycles,519
timer_wheel-16,cell_area_um2,12754.7
timer_wheel-16,core_area_um2,64024
timer_wheel-16,die_area_um2,64166.6
timer_wheel-16,excepted_endpoints,12
timer_wheel-16,exceptions,14
timer_wheel-16,hold_slack_ns,0.012355
timer_wheel-16,max_delays_ns,5.625
timer_wheel-16,period_ns,1.111
timer_wheel-16,power_mw,50.8826
timer_wheel-16,setup_slack_ns,0.03272
timer_wheel-16,synth_cells,67202
timer_wheel-16,timed_endpoints,57266
timer_wheel-16,wire_length_um,630230
timer_wheel-16-800,bench_cascade_per_kcycle,490
timer_wheel-16-800,bench_cmd_per_kcycle,561
timer_wheel-16-800,bench_cycles,46169
timer_wheel-16-800,bench_first_event_cycles,9
timer_wheel-16-800,bench_moved_per_kcycle,516
timer_wheel-16-800,bench_one_bank_arm_per_kcycle,338
timer_wheel-16-800,bench_one_bank_moved_per_kcycle,334
timer_wheel-16-800,bench_one_level_arm_per_kcycle,501
timer_wheel-16-800,bench_r4_cmd_wait_max_cycles,21
timer_wheel-16-800,bench_r7_slot_after_cascade_cycles,520
timer_wheel-16-800,bench_rearm_per_kcycle,56
timer_wheel-16-800,bench_slot256_cycles,519
timer_wheel-16-800,cell_area_um2,12754.7
timer_wheel-16-800,core_area_um2,64024
timer_wheel-16-800,die_area_um2,64166.6
timer_wheel-16-800,excepted_endpoints,12
timer_wheel-16-800,exceptions,14
timer_wheel-16-800,hold_slack_ns,0.012355
timer_wheel-16-800,max_delays_ns,5.625
timer_wheel-16-800,period_ns,1.25
timer_wheel-16-800,power_mw,45.3899
timer_wheel-16-800,setup_slack_ns,0.117608
timer_wheel-16-800,synth_cells,67202
timer_wheel-16-800,timed_endpoints,57266
timer_wheel-16-800,wire_length_um,630230
timer_wheel-900,bench_cascade_per_kcycle,490
timer_wheel-900,bench_cmd_per_kcycle,566
timer_wheel-900,bench_cycles,44287
timer_wheel-900,bench_first_event_cycles,9
timer_wheel-900,bench_moved_per_kcycle,587
timer_wheel-900,bench_one_bank_arm_per_kcycle,338
timer_wheel-900,bench_one_bank_moved_per_kcycle,334
timer_wheel-900,bench_one_level_arm_per_kcycle,501
timer_wheel-900,bench_r4_cmd_wait_max_cycles,21
timer_wheel-900,bench_r7_slot_after_cascade_cycles,520
timer_wheel-900,bench_rearm_per_kcycle,56
timer_wheel-900,bench_slot256_cycles,519
timer_wheel-900,cell_area_um2,12531.5
timer_wheel-900,core_area_um2,64024
timer_wheel-900,die_area_um2,64166.6
timer_wheel-900,excepted_endpoints,12
timer_wheel-900,exceptions,14
timer_wheel-900,hold_slack_ns,0.011307
timer_wheel-900,max_delays_ns,5.625
timer_wheel-900,period_ns,1.111
timer_wheel-900,power_mw,50.6158
timer_wheel-900,setup_slack_ns,0.051961
timer_wheel-900,synth_cells,66404
timer_wheel-900,timed_endpoints,57046
timer_wheel-900,wire_length_um,645578
timer_wheel-eco,bench_cascade_per_kcycle,490
timer_wheel-eco,bench_cmd_per_kcycle,566
timer_wheel-eco,bench_cycles,44287
timer_wheel-eco,bench_first_event_cycles,9
timer_wheel-eco,bench_moved_per_kcycle,587
timer_wheel-eco,bench_one_bank_arm_per_kcycle,338
timer_wheel-eco,bench_one_bank_moved_per_kcycle,334
timer_wheel-eco,bench_one_level_arm_per_kcycle,501
timer_wheel-eco,bench_r4_cmd_wait_max_cycles,21
timer_wheel-eco,bench_r7_slot_after_cascade_cycles,520
timer_wheel-eco,bench_rearm_per_kcycle,56
timer_wheel-eco,bench_slot256_cycles,519
timer_wheel-eco,cell_area_um2,13273
timer_wheel-eco,core_area_um2,64024
timer_wheel-eco,die_area_um2,64166.6
timer_wheel-eco,excepted_endpoints,12
timer_wheel-eco,exceptions,14
timer_wheel-eco,hold_slack_ns,0.010033
timer_wheel-eco,max_delays_ns,5.625
timer_wheel-eco,period_ns,1.25
timer_wheel-eco,power_mw,49.8847
timer_wheel-eco,setup_slack_ns,0.036655
timer_wheel-eco,synth_cells,72702
timer_wheel-eco,timed_endpoints,56508
timer_wheel-eco,wire_length_um,644734
timer_wheel-r12,bench_cascade_per_kcycle,490
timer_wheel-r12,bench_cmd_per_kcycle,566
timer_wheel-r12,bench_cycles,44287
timer_wheel-r12,bench_first_event_cycles,9
timer_wheel-r12,bench_moved_per_kcycle,587
timer_wheel-r12,bench_one_bank_arm_per_kcycle,338
timer_wheel-r12,bench_one_bank_moved_per_kcycle,334
timer_wheel-r12,bench_one_level_arm_per_kcycle,501
timer_wheel-r12,bench_r4_cmd_wait_max_cycles,21
timer_wheel-r12,bench_r7_slot_after_cascade_cycles,520
timer_wheel-r12,bench_rearm_per_kcycle,56
timer_wheel-r12,bench_slot256_cycles,519
timer_wheel-r12,cell_area_um2,12273.2
timer_wheel-r12,core_area_um2,64024
timer_wheel-r12,die_area_um2,64166.6
timer_wheel-r12,excepted_endpoints,12
timer_wheel-r12,exceptions,14
timer_wheel-r12,hold_slack_ns,0.013712
timer_wheel-r12,max_delays_ns,5.625
timer_wheel-r12,period_ns,1.25
timer_wheel-r12,power_mw,45.2274
timer_wheel-r12,setup_slack_ns,0.052443
timer_wheel-r12,synth_cells,64435
timer_wheel-r12,timed_endpoints,57046
timer_wheel-r12,wire_length_um,712484
