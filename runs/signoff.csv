name,figure,value
mdp_parser,bench_drain_next_latency,12
mdp_parser,bench_latency_cycles,12
mdp_parser,bench_payload_gbps,281.628
mdp_parser,bench_r4_beat_one_latency,12
mdp_parser,bench_r5_first_beat_latency,12
mdp_parser,bench_r5_first_beat_second_latency,12
mdp_parser,bench_r5_third_start_latency,12
mdp_parser,bench_s1_last_record_latency,12
mdp_parser,bench_s5_last_record_latency,12
mdp_parser,cell_area_um2,7999
mdp_parser,core_area_um2,40444.2
mdp_parser,die_area_um2,42715.9
mdp_parser,excepted_endpoints,2694
mdp_parser,exceptions,10
mdp_parser,hold_slack_ns,0.010331
mdp_parser,max_delays_ns,0.909
mdp_parser,period_ns,0.909
mdp_parser,power_mw,51.3284
mdp_parser,setup_slack_ns,0.051742
mdp_parser,synth_cells,41391
mdp_parser,timed_endpoints,55124
mdp_parser,wire_length_um,698041
mdp_parser-eco,bench_drain_next_latency,12
mdp_parser-eco,bench_eos_after_backlog_latency,12
mdp_parser-eco,bench_eos_alone_latency,12
mdp_parser-eco,bench_eos_cut_latency,13
mdp_parser-eco,bench_latency_cycles,12
mdp_parser-eco,bench_payload_gbps,281.628
mdp_parser-eco,bench_r4_beat_one_latency,12
mdp_parser-eco,bench_r5_first_beat_latency,12
mdp_parser-eco,bench_r5_first_beat_second_latency,12
mdp_parser-eco,bench_r5_third_start_latency,12
mdp_parser-eco,bench_s1_last_record_latency,12
mdp_parser-eco,bench_s5_last_record_latency,12
mdp_parser-eco,cell_area_um2,8060.1
mdp_parser-eco,core_area_um2,40444.2
mdp_parser-eco,die_area_um2,42715.9
mdp_parser-eco,excepted_endpoints,2694
mdp_parser-eco,exceptions,10
mdp_parser-eco,hold_slack_ns,0.010888
mdp_parser-eco,max_delays_ns,0.909
mdp_parser-eco,period_ns,0.909
mdp_parser-eco,power_mw,51.5256
mdp_parser-eco,setup_slack_ns,0.037663
mdp_parser-eco,synth_cells,41688
mdp_parser-eco,timed_endpoints,55124
mdp_parser-eco,wire_length_um,712126
mdp_parser_1200,bench_drain_next_latency,12
mdp_parser_1200,bench_eos_after_backlog_latency,12
mdp_parser_1200,bench_eos_alone_latency,12
mdp_parser_1200,bench_eos_cut_latency,13
mdp_parser_1200,bench_latency_cycles,12
mdp_parser_1200,bench_payload_gbps,307.323
mdp_parser_1200,bench_r4_beat_one_latency,12
mdp_parser_1200,bench_r5_first_beat_latency,12
mdp_parser_1200,bench_r5_first_beat_second_latency,12
mdp_parser_1200,bench_r5_third_start_latency,12
mdp_parser_1200,bench_s1_last_record_latency,12
mdp_parser_1200,bench_s5_last_record_latency,12
mdp_parser_1200,cell_area_um2,8244.77
mdp_parser_1200,core_area_um2,40444.2
mdp_parser_1200,die_area_um2,42715.9
mdp_parser_1200,excepted_endpoints,2572
mdp_parser_1200,exceptions,10
mdp_parser_1200,hold_slack_ns,0.01037
mdp_parser_1200,max_delays_ns,0.833
mdp_parser_1200,period_ns,0.833
mdp_parser_1200,power_mw,53.8266
mdp_parser_1200,setup_slack_ns,0.078465
mdp_parser_1200,synth_cells,41670
mdp_parser_1200,timed_endpoints,55140
mdp_parser_1200,wire_length_um,716744
mdp_parser_1200-metal-eco,bench_drain_next_latency,12
mdp_parser_1200-metal-eco,bench_eos_after_backlog_latency,12
mdp_parser_1200-metal-eco,bench_eos_alone_latency,12
mdp_parser_1200-metal-eco,bench_eos_cut_latency,13
mdp_parser_1200-metal-eco,bench_latency_cycles,12
mdp_parser_1200-metal-eco,bench_payload_gbps,307.323
mdp_parser_1200-metal-eco,bench_r4_beat_one_latency,12
mdp_parser_1200-metal-eco,bench_r5_first_beat_latency,12
mdp_parser_1200-metal-eco,bench_r5_first_beat_second_latency,12
mdp_parser_1200-metal-eco,bench_r5_third_start_latency,12
mdp_parser_1200-metal-eco,bench_s1_last_record_latency,12
mdp_parser_1200-metal-eco,bench_s5_last_record_latency,12
mdp_parser_1200-metal-eco,cell_area_um2,8145.15
mdp_parser_1200-metal-eco,core_area_um2,40444.2
mdp_parser_1200-metal-eco,die_area_um2,42715.9
mdp_parser_1200-metal-eco,excepted_endpoints,2698
mdp_parser_1200-metal-eco,exceptions,10
mdp_parser_1200-metal-eco,hold_slack_ns,0.010285
mdp_parser_1200-metal-eco,max_delays_ns,0.833
mdp_parser_1200-metal-eco,period_ns,0.833
mdp_parser_1200-metal-eco,power_mw,53.3614
mdp_parser_1200-metal-eco,setup_slack_ns,0.037517
mdp_parser_1200-metal-eco,synth_cells,41410
mdp_parser_1200-metal-eco,timed_endpoints,55148
mdp_parser_1200-metal-eco,wire_length_um,711770
mdp_parser_1200-metal-eco-full-beat,bench_drain_next_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_eos_after_backlog_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_eos_alone_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_eos_cut_latency,13
mdp_parser_1200-metal-eco-full-beat,bench_latency_cycles,12
mdp_parser_1200-metal-eco-full-beat,bench_payload_gbps,307.323
mdp_parser_1200-metal-eco-full-beat,bench_r4_beat_one_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_r5_first_beat_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_r5_first_beat_second_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_r5_third_start_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_s1_last_record_latency,12
mdp_parser_1200-metal-eco-full-beat,bench_s5_last_record_latency,12
mdp_parser_1200-metal-eco-full-beat,cell_area_um2,8145.15
mdp_parser_1200-metal-eco-full-beat,core_area_um2,40444.2
mdp_parser_1200-metal-eco-full-beat,die_area_um2,42715.9
mdp_parser_1200-metal-eco-full-beat,excepted_endpoints,2696
mdp_parser_1200-metal-eco-full-beat,exceptions,10
mdp_parser_1200-metal-eco-full-beat,hold_slack_ns,0.010301
mdp_parser_1200-metal-eco-full-beat,max_delays_ns,0.833
mdp_parser_1200-metal-eco-full-beat,period_ns,0.833
mdp_parser_1200-metal-eco-full-beat,power_mw,53.3545
mdp_parser_1200-metal-eco-full-beat,setup_slack_ns,0.081398
mdp_parser_1200-metal-eco-full-beat,synth_cells,41331
mdp_parser_1200-metal-eco-full-beat,timed_endpoints,55128
mdp_parser_1200-metal-eco-full-beat,wire_length_um,710387
mdp_parser_1200_2x1,bench_drain_next_latency,12
mdp_parser_1200_2x1,bench_eos_after_backlog_latency,12
mdp_parser_1200_2x1,bench_eos_alone_latency,12
mdp_parser_1200_2x1,bench_eos_cut_latency,13
mdp_parser_1200_2x1,bench_latency_cycles,12
mdp_parser_1200_2x1,bench_payload_gbps,307.323
mdp_parser_1200_2x1,bench_r4_beat_one_latency,12
mdp_parser_1200_2x1,bench_r5_first_beat_latency,12
mdp_parser_1200_2x1,bench_r5_first_beat_second_latency,12
mdp_parser_1200_2x1,bench_r5_third_start_latency,12
mdp_parser_1200_2x1,bench_s1_last_record_latency,12
mdp_parser_1200_2x1,bench_s5_last_record_latency,12
mdp_parser_1200_2x1,cell_area_um2,8142.19
mdp_parser_1200_2x1,core_area_um2,40836.8
mdp_parser_1200_2x1,die_area_um2,42712.3
mdp_parser_1200_2x1,die_aspect,2.00185
mdp_parser_1200_2x1,excepted_endpoints,2572
mdp_parser_1200_2x1,exceptions,10
mdp_parser_1200_2x1,hold_slack_ns,0.011946
mdp_parser_1200_2x1,max_delays_ns,0.833
mdp_parser_1200_2x1,period_ns,0.833
mdp_parser_1200_2x1,power_mw,52.0542
mdp_parser_1200_2x1,setup_slack_ns,0.08066
mdp_parser_1200_2x1,synth_cells,41670
mdp_parser_1200_2x1,timed_endpoints,55140
mdp_parser_1200_2x1,wire_length_um,554221
mdp_parser_1200_2x1-metal-eco,bench_drain_next_latency,12
mdp_parser_1200_2x1-metal-eco,bench_eos_after_backlog_latency,12
mdp_parser_1200_2x1-metal-eco,bench_eos_alone_latency,12
mdp_parser_1200_2x1-metal-eco,bench_eos_cut_latency,13
mdp_parser_1200_2x1-metal-eco,bench_latency_cycles,12
mdp_parser_1200_2x1-metal-eco,bench_payload_gbps,307.323
mdp_parser_1200_2x1-metal-eco,bench_r4_beat_one_latency,12
mdp_parser_1200_2x1-metal-eco,bench_r5_first_beat_latency,12
mdp_parser_1200_2x1-metal-eco,bench_r5_first_beat_second_latency,12
mdp_parser_1200_2x1-metal-eco,bench_r5_third_start_latency,12
mdp_parser_1200_2x1-metal-eco,bench_s1_last_record_latency,12
mdp_parser_1200_2x1-metal-eco,bench_s5_last_record_latency,12
mdp_parser_1200_2x1-metal-eco,cell_area_um2,8058.13
mdp_parser_1200_2x1-metal-eco,core_area_um2,40836.8
mdp_parser_1200_2x1-metal-eco,die_area_um2,42712.3
mdp_parser_1200_2x1-metal-eco,die_aspect,2.00185
mdp_parser_1200_2x1-metal-eco,excepted_endpoints,2698
mdp_parser_1200_2x1-metal-eco,exceptions,10
mdp_parser_1200_2x1-metal-eco,hold_slack_ns,0.009754
mdp_parser_1200_2x1-metal-eco,max_delays_ns,0.833
mdp_parser_1200_2x1-metal-eco,period_ns,0.833
mdp_parser_1200_2x1-metal-eco,power_mw,51.6677
mdp_parser_1200_2x1-metal-eco,setup_slack_ns,0.008998
mdp_parser_1200_2x1-metal-eco,synth_cells,41410
mdp_parser_1200_2x1-metal-eco,timed_endpoints,55148
mdp_parser_1200_2x1-metal-eco,wire_length_um,555004
mdp_parser_1200_2x1-metal-eco-full-beat,bench_drain_next_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_eos_after_backlog_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_eos_alone_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_eos_cut_latency,13
mdp_parser_1200_2x1-metal-eco-full-beat,bench_latency_cycles,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_payload_gbps,307.323
mdp_parser_1200_2x1-metal-eco-full-beat,bench_r4_beat_one_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_r5_first_beat_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_r5_first_beat_second_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_r5_third_start_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_s1_last_record_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,bench_s5_last_record_latency,12
mdp_parser_1200_2x1-metal-eco-full-beat,cell_area_um2,8058.13
mdp_parser_1200_2x1-metal-eco-full-beat,core_area_um2,40836.8
mdp_parser_1200_2x1-metal-eco-full-beat,die_area_um2,42712.3
mdp_parser_1200_2x1-metal-eco-full-beat,die_aspect,2.00185
mdp_parser_1200_2x1-metal-eco-full-beat,excepted_endpoints,2696
mdp_parser_1200_2x1-metal-eco-full-beat,exceptions,10
mdp_parser_1200_2x1-metal-eco-full-beat,hold_slack_ns,0.009912
mdp_parser_1200_2x1-metal-eco-full-beat,max_delays_ns,0.833
mdp_parser_1200_2x1-metal-eco-full-beat,period_ns,0.833
mdp_parser_1200_2x1-metal-eco-full-beat,power_mw,51.6586
mdp_parser_1200_2x1-metal-eco-full-beat,setup_slack_ns,0.086619
mdp_parser_1200_2x1-metal-eco-full-beat,synth_cells,41331
mdp_parser_1200_2x1-metal-eco-full-beat,timed_endpoints,55128
mdp_parser_1200_2x1-metal-eco-full-beat,wire_length_um,554317
mdp_parser_1200_compact,bench_drain_next_latency,12
mdp_parser_1200_compact,bench_eos_after_backlog_latency,12
mdp_parser_1200_compact,bench_eos_alone_latency,12
mdp_parser_1200_compact,bench_eos_cut_latency,13
mdp_parser_1200_compact,bench_latency_cycles,12
mdp_parser_1200_compact,bench_payload_gbps,307.323
mdp_parser_1200_compact,bench_r4_beat_one_latency,12
mdp_parser_1200_compact,bench_r5_first_beat_latency,12
mdp_parser_1200_compact,bench_r5_first_beat_second_latency,12
mdp_parser_1200_compact,bench_r5_third_start_latency,12
mdp_parser_1200_compact,bench_s1_last_record_latency,12
mdp_parser_1200_compact,bench_s5_last_record_latency,12
mdp_parser_1200_compact,cell_area_um2,8210.68
mdp_parser_1200_compact,core_area_um2,32088.4
mdp_parser_1200_compact,die_area_um2,34116.5
mdp_parser_1200_compact,die_aspect,4.35
mdp_parser_1200_compact,excepted_endpoints,2572
mdp_parser_1200_compact,exceptions,10
mdp_parser_1200_compact,hold_slack_ns,0.008478
mdp_parser_1200_compact,max_delays_ns,0.833
mdp_parser_1200_compact,period_ns,0.833
mdp_parser_1200_compact,power_mw,53.2972
mdp_parser_1200_compact,setup_slack_ns,0.079755
mdp_parser_1200_compact,synth_cells,41670
mdp_parser_1200_compact,timed_endpoints,55140
mdp_parser_1200_compact,wire_length_um,706819
mdp_parser_1200_compact-metal-eco,bench_drain_next_latency,12
mdp_parser_1200_compact-metal-eco,bench_eos_after_backlog_latency,12
mdp_parser_1200_compact-metal-eco,bench_eos_alone_latency,12
mdp_parser_1200_compact-metal-eco,bench_eos_cut_latency,13
mdp_parser_1200_compact-metal-eco,bench_latency_cycles,12
mdp_parser_1200_compact-metal-eco,bench_payload_gbps,307.323
mdp_parser_1200_compact-metal-eco,bench_r4_beat_one_latency,12
mdp_parser_1200_compact-metal-eco,bench_r5_first_beat_latency,12
mdp_parser_1200_compact-metal-eco,bench_r5_first_beat_second_latency,12
mdp_parser_1200_compact-metal-eco,bench_r5_third_start_latency,12
mdp_parser_1200_compact-metal-eco,bench_s1_last_record_latency,12
mdp_parser_1200_compact-metal-eco,bench_s5_last_record_latency,12
mdp_parser_1200_compact-metal-eco,cell_area_um2,8238.22
mdp_parser_1200_compact-metal-eco,core_area_um2,32088.4
mdp_parser_1200_compact-metal-eco,die_area_um2,34116.5
mdp_parser_1200_compact-metal-eco,die_aspect,4.35
mdp_parser_1200_compact-metal-eco,excepted_endpoints,2698
mdp_parser_1200_compact-metal-eco,exceptions,10
mdp_parser_1200_compact-metal-eco,hold_slack_ns,0.008473
mdp_parser_1200_compact-metal-eco,max_delays_ns,0.833
mdp_parser_1200_compact-metal-eco,period_ns,0.833
mdp_parser_1200_compact-metal-eco,power_mw,53.252
mdp_parser_1200_compact-metal-eco,setup_slack_ns,0.033835
mdp_parser_1200_compact-metal-eco,synth_cells,41410
mdp_parser_1200_compact-metal-eco,timed_endpoints,55148
mdp_parser_1200_compact-metal-eco,wire_length_um,693746
mdp_parser_1200_compact-metal-eco-full-beat,bench_drain_next_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_eos_after_backlog_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_eos_alone_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_eos_cut_latency,13
mdp_parser_1200_compact-metal-eco-full-beat,bench_latency_cycles,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_payload_gbps,307.323
mdp_parser_1200_compact-metal-eco-full-beat,bench_r4_beat_one_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_r5_first_beat_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_r5_first_beat_second_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_r5_third_start_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_s1_last_record_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,bench_s5_last_record_latency,12
mdp_parser_1200_compact-metal-eco-full-beat,cell_area_um2,8238.22
mdp_parser_1200_compact-metal-eco-full-beat,core_area_um2,32088.4
mdp_parser_1200_compact-metal-eco-full-beat,die_area_um2,34116.5
mdp_parser_1200_compact-metal-eco-full-beat,die_aspect,4.35
mdp_parser_1200_compact-metal-eco-full-beat,excepted_endpoints,2696
mdp_parser_1200_compact-metal-eco-full-beat,exceptions,10
mdp_parser_1200_compact-metal-eco-full-beat,hold_slack_ns,0.009916
mdp_parser_1200_compact-metal-eco-full-beat,max_delays_ns,0.833
mdp_parser_1200_compact-metal-eco-full-beat,period_ns,0.833
mdp_parser_1200_compact-metal-eco-full-beat,power_mw,53.2356
mdp_parser_1200_compact-metal-eco-full-beat,setup_slack_ns,0.085324
mdp_parser_1200_compact-metal-eco-full-beat,synth_cells,41331
mdp_parser_1200_compact-metal-eco-full-beat,timed_endpoints,55128
mdp_parser_1200_compact-metal-eco-full-beat,wire_length_um,692653
