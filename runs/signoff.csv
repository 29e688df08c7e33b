name,figure,value
jfu_bank,bench_activity_end_ns,5701.2
jfu_bank,bench_activity_start_ns,215.7
jfu_bank,bench_bank_double_credit_cycles,0
jfu_bank,bench_bank_full_credit_sends,0
jfu_bank,bench_bank_requests,6848
jfu_bank,bench_bank_subbanks_full,0
jfu_bank,bench_build_requests_per_cycle,1
jfu_bank,bench_cycles,7166
jfu_bank,bench_merge_requests_per_cycle,1
jfu_bank,bench_probe_requests_per_cycle,1
jfu_bank,cell_area_um2,3195.02
jfu_bank,core_area_um2,16343.1
jfu_bank,die_area_um2,16929
jfu_bank,excepted_endpoints,0
jfu_bank,exceptions,2
jfu_bank,hold_slack_ns,0.00634
jfu_bank,period_ns,0.8
jfu_bank,power_mw,36.6586
jfu_bank,setup_slack_ns,0.134611
jfu_bank,synth_cells,13928
jfu_bank,timed_endpoints,22132
jfu_bank,wire_length_um,153500
jfu_top,bench_activity_end_ns,5729.6
jfu_top,bench_activity_start_ns,234.4
jfu_top,bench_backlog_round_edges,10
jfu_top,bench_build_keys_per_cycle,4
jfu_top,bench_cycles,7239
jfu_top,bench_hot_subbank_sets_per_cycle,0.5
jfu_top,bench_hot_subbank_tests_per_cycle,1
jfu_top,bench_latency_cycles,13
jfu_top,bench_latency_empty_last_cycles,12
jfu_top,bench_latency_nearest_farthest_cycles,12
jfu_top,bench_latency_single_cycles,12
jfu_top,bench_latency_two_group_cycles,13
jfu_top,bench_merge_words_per_cycle,4
jfu_top,bench_probe_keys_per_cycle,4
jfu_top,bench_recovery_batches_per_cycle,1
jfu_top,bench_recovery_words_per_cycle,1
jfu_top,bench_reset_to_ready_cycles,283
jfu_top,bench_short_batch_keys_per_cycle,4
jfu_top,bench_stalled_words_held,260
jfu_top,bench_subbank_words_read_back,1120
jfu_top,cell_area_um2,4365.73
jfu_top,core_area_um2,17663.2
jfu_top,die_area_um2,89434
jfu_top,excepted_endpoints,0
jfu_top,exceptions,2
jfu_top,hold_slack_ns,0.004477
jfu_top,period_ns,0.8
jfu_top,power_mw,167.831
jfu_top,setup_slack_ns,0.033037
jfu_top,synth_cells,23871
jfu_top,timed_endpoints,21084
jfu_top,wire_length_um,266655
