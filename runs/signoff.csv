name,figure,value
pifo,bench_advertise_latency,4
pifo,bench_enqueue_interval,1.0145
pifo,bench_grant_interval,1.3375
pifo,bench_refill_grant_interval,1.5
pifo,bench_refill_interval,1.5025
pifo,bench_sparse_enqueue_interval,1.4286
pifo,bench_sparse_grant_interval,1.5
pifo,cell_area_um2,6468.39
pifo,core_area_um2,21766.8
pifo,die_area_um2,23097.6
pifo,excepted_endpoints,79
pifo,exceptions,15
pifo,hold_slack_ns,0.002549
pifo,max_delays_ns,1.1198
pifo,period_ns,1.1198
pifo,power_mw,67.2305
pifo,setup_slack_ns,0.063994
pifo,synth_cells,49699
pifo,timed_endpoints,29024
pifo,wire_length_um,416309
pifo_12,bench_advertise_latency,4
pifo_12,bench_appends_enqueue_interval,1.5
pifo_12,bench_appends_grant_interval,1.5
pifo_12,bench_enqueue_interval,1.0306
pifo_12,bench_grant_interval,1.3345
pifo_12,bench_hot_enqueue_interval,1.0909
pifo_12,bench_hot_grant_interval,1.3986
pifo_12,bench_pairs_enqueue_interval_241_242,1.0147
pifo_12,bench_pairs_enqueue_interval_241_301,1.0137
pifo_12,bench_pairs_grant_interval_241_242,1.3486
pifo_12,bench_pairs_grant_interval_241_301,1.3559
pifo_12,bench_reach_advertise_cycles,18
pifo_12,bench_reach_below_advertise_cycles,9
pifo_12,bench_reach_below_grant_gap_cycles,8
pifo_12,bench_reach_grant_gap_cycles,8
pifo_12,bench_refill_grant_interval,1.5
pifo_12,bench_refill_interval,1.5025
pifo_12,bench_relist_races_out_of_order,0
pifo_12,bench_sparse_enqueue_interval,1.2295
pifo_12,bench_sparse_grant_interval,1.5
pifo_12,cell_area_um2,6710.75
pifo_12,core_area_um2,21766.8
pifo_12,die_area_um2,23097.6
pifo_12,excepted_endpoints,81
pifo_12,exceptions,17
pifo_12,hold_slack_ns,0.011632
pifo_12,max_delays_ns,1.1198
pifo_12,period_ns,1.1198
pifo_12,power_mw,67.3132
pifo_12,setup_slack_ns,0.049638
pifo_12,synth_cells,52112
pifo_12,timed_endpoints,29982
pifo_12,wire_length_um,410992
pifo_13,bench_advertise_latency,4
pifo_13,bench_appends_enqueue_interval,1.5
pifo_13,bench_appends_grant_interval,1.5
pifo_13,bench_enqueue_interval,1.0306
pifo_13,bench_give_way_advertise_cycles,4
pifo_13,bench_give_way_grant_gap_cycles,13
pifo_13,bench_give_way_lower_advertise_cycles,25
pifo_13,bench_grant_interval,1.3345
pifo_13,bench_hot_enqueue_interval,1.0909
pifo_13,bench_hot_grant_interval,1.3986
pifo_13,bench_pairs_enqueue_interval_241_242,1.0147
pifo_13,bench_pairs_enqueue_interval_241_301,1.0137
pifo_13,bench_pairs_grant_interval_241_242,1.3486
pifo_13,bench_pairs_grant_interval_241_301,1.3559
pifo_13,bench_pass_advertise_cycles,58
pifo_13,bench_pass_below_advertise_cycles,25
pifo_13,bench_pass_below_grant_gap_cycles,12
pifo_13,bench_pass_busy_advertise_cycles,17
pifo_13,bench_pass_grant_gap_cycles,11
pifo_13,bench_pass_many_advertise_cycles,76
pifo_13,bench_pass_many_grant_gap_cycles,11
pifo_13,bench_pass_soon_advertise_cycles,0
pifo_13,bench_pass_soon_grant_gap_cycles,11
pifo_13,bench_reach_advertise_cycles,58
pifo_13,bench_reach_below_advertise_cycles,58
pifo_13,bench_reach_below_grant_gap_cycles,11
pifo_13,bench_reach_grant_gap_cycles,11
pifo_13,bench_refill_grant_interval,1.5
pifo_13,bench_refill_interval,1.5025
pifo_13,bench_relist_races_out_of_order,0
pifo_13,bench_sparse_enqueue_interval,1.2295
pifo_13,bench_sparse_grant_interval,1.5
pifo_13,cell_area_um2,7103.2
pifo_13,core_area_um2,21766.8
pifo_13,die_area_um2,23097.6
pifo_13,excepted_endpoints,81
pifo_13,exceptions,17
pifo_13,hold_slack_ns,0.012751
pifo_13,max_delays_ns,1.1198
pifo_13,period_ns,1.1198
pifo_13,power_mw,68.1761
pifo_13,setup_slack_ns,0.033443
pifo_13,synth_cells,54802
pifo_13,timed_endpoints,30518
pifo_13,wire_length_um,459320
pifo_14,bench_advertise_latency,4
pifo_14,bench_appends_enqueue_interval,1.5
pifo_14,bench_appends_grant_interval,1.5
pifo_14,bench_enqueue_interval,1.0306
pifo_14,bench_give_way_advertise_cycles,4
pifo_14,bench_give_way_grant_gap_cycles,13
pifo_14,bench_give_way_lower_advertise_cycles,25
pifo_14,bench_grant_interval,1.3345
pifo_14,bench_hot_enqueue_interval,1.0909
pifo_14,bench_hot_grant_interval,1.3986
pifo_14,bench_mark_pair_appended_advertise_cycles,28
pifo_14,bench_mark_pair_appended_late_advertise_cycles,32
pifo_14,bench_mark_pair_appended_third_advertise_cycles,19
pifo_14,bench_mark_pair_first_first_advertise_cycles,29
pifo_14,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_14,bench_mark_pair_second_first_advertise_cycles,28
pifo_14,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_14,bench_mark_tail_append_first_advertise_cycles,17
pifo_14,bench_mark_tail_refill_first_advertise_cycles,19
pifo_14,bench_pairs_enqueue_interval_241_242,1.0147
pifo_14,bench_pairs_enqueue_interval_241_301,1.0137
pifo_14,bench_pairs_grant_interval_241_242,1.3486
pifo_14,bench_pairs_grant_interval_241_301,1.3559
pifo_14,bench_pass_advertise_cycles,61
pifo_14,bench_pass_behind_advertise_cycles,119
pifo_14,bench_pass_behind_grant_gap_cycles,60
pifo_14,bench_pass_below_advertise_cycles,25
pifo_14,bench_pass_below_grant_gap_cycles,12
pifo_14,bench_pass_below_stop_advertise_cycles,25
pifo_14,bench_pass_below_stop_behind_advertise_cycles,17
pifo_14,bench_pass_below_stop_grant_gap_cycles,21
pifo_14,bench_pass_busy_advertise_cycles,23
pifo_14,bench_pass_busy_behind_advertise_cycles,645
pifo_14,bench_pass_busy_grant_gap_cycles,260
pifo_14,bench_pass_grant_gap_cycles,11
pifo_14,bench_pass_many_advertise_cycles,89
pifo_14,bench_pass_many_grant_gap_cycles,11
pifo_14,bench_pass_same_above_advertise_cycles,66
pifo_14,bench_pass_same_above_grant_gap_cycles,16
pifo_14,bench_pass_same_advertise_cycles,32
pifo_14,bench_pass_same_bucket_advertise_cycles,64
pifo_14,bench_pass_same_bucket_grant_gap_cycles,22
pifo_14,bench_pass_same_grant_gap_cycles,22
pifo_14,bench_pass_soon_advertise_cycles,0
pifo_14,bench_pass_soon_grant_gap_cycles,11
pifo_14,bench_reach_advertise_cycles,61
pifo_14,bench_reach_below_advertise_cycles,61
pifo_14,bench_reach_below_grant_gap_cycles,11
pifo_14,bench_reach_grant_gap_cycles,11
pifo_14,bench_refill_grant_interval,1.5
pifo_14,bench_refill_interval,1.5025
pifo_14,bench_relist_races_out_of_order,0
pifo_14,bench_sparse_enqueue_interval,1.2295
pifo_14,bench_sparse_grant_interval,1.5
pifo_14,cell_area_um2,6981.24
pifo_14,core_area_um2,21766.8
pifo_14,die_area_um2,23097.6
pifo_14,excepted_endpoints,81
pifo_14,exceptions,17
pifo_14,hold_slack_ns,0.009691
pifo_14,max_delays_ns,1.1198
pifo_14,period_ns,1.1198
pifo_14,power_mw,67.86
pifo_14,setup_slack_ns,0.036347
pifo_14,synth_cells,54326
pifo_14,timed_endpoints,30418
pifo_14,wire_length_um,423662
pifo_15,bench_advertise_latency,4
pifo_15,bench_appends_enqueue_interval,1.5
pifo_15,bench_appends_grant_interval,1.5
pifo_15,bench_enqueue_interval,1.0306
pifo_15,bench_give_way_advertise_cycles,4
pifo_15,bench_give_way_grant_gap_cycles,13
pifo_15,bench_give_way_lower_advertise_cycles,25
pifo_15,bench_grant_interval,1.3345
pifo_15,bench_hot_enqueue_interval,1.0909
pifo_15,bench_hot_grant_interval,1.3986
pifo_15,bench_mark_pair_appended_advertise_cycles,28
pifo_15,bench_mark_pair_appended_late_advertise_cycles,32
pifo_15,bench_mark_pair_appended_third_advertise_cycles,19
pifo_15,bench_mark_pair_first_first_advertise_cycles,29
pifo_15,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_15,bench_mark_pair_second_first_advertise_cycles,28
pifo_15,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_15,bench_mark_switch_gap1_later_first_next_advertise_cycles,28
pifo_15,bench_mark_switch_gap1_next_advertise_cycles,28
pifo_15,bench_mark_switch_gap2_later_first_next_advertise_cycles,27
pifo_15,bench_mark_switch_gap2_next_advertise_cycles,27
pifo_15,bench_mark_switch_gap3_later_first_next_advertise_cycles,26
pifo_15,bench_mark_switch_gap3_next_advertise_cycles,26
pifo_15,bench_mark_switch_gap4_later_first_next_advertise_cycles,25
pifo_15,bench_mark_switch_gap4_next_advertise_cycles,25
pifo_15,bench_mark_tail_append_first_advertise_cycles,17
pifo_15,bench_mark_tail_refill_first_advertise_cycles,19
pifo_15,bench_pairs_enqueue_interval_241_242,1.0147
pifo_15,bench_pairs_enqueue_interval_241_301,1.0137
pifo_15,bench_pairs_grant_interval_241_242,1.3486
pifo_15,bench_pairs_grant_interval_241_301,1.3559
pifo_15,bench_pass_advertise_cycles,61
pifo_15,bench_pass_behind_advertise_cycles,119
pifo_15,bench_pass_behind_grant_gap_cycles,60
pifo_15,bench_pass_below_advertise_cycles,25
pifo_15,bench_pass_below_grant_gap_cycles,12
pifo_15,bench_pass_below_stop_advertise_cycles,25
pifo_15,bench_pass_below_stop_behind_advertise_cycles,17
pifo_15,bench_pass_below_stop_grant_gap_cycles,21
pifo_15,bench_pass_busy_advertise_cycles,23
pifo_15,bench_pass_busy_behind_advertise_cycles,645
pifo_15,bench_pass_busy_grant_gap_cycles,260
pifo_15,bench_pass_grant_gap_cycles,11
pifo_15,bench_pass_many_advertise_cycles,89
pifo_15,bench_pass_many_grant_gap_cycles,11
pifo_15,bench_pass_same_above_advertise_cycles,66
pifo_15,bench_pass_same_above_grant_gap_cycles,16
pifo_15,bench_pass_same_advertise_cycles,32
pifo_15,bench_pass_same_bucket_advertise_cycles,64
pifo_15,bench_pass_same_bucket_grant_gap_cycles,22
pifo_15,bench_pass_same_grant_gap_cycles,22
pifo_15,bench_pass_soon_advertise_cycles,0
pifo_15,bench_pass_soon_grant_gap_cycles,11
pifo_15,bench_reach_advertise_cycles,61
pifo_15,bench_reach_below_advertise_cycles,61
pifo_15,bench_reach_below_grant_gap_cycles,11
pifo_15,bench_reach_grant_gap_cycles,11
pifo_15,bench_refill_grant_interval,1.5
pifo_15,bench_refill_interval,1.5025
pifo_15,bench_relist_races_out_of_order,0
pifo_15,bench_sparse_enqueue_interval,1.2295
pifo_15,bench_sparse_grant_interval,1.5
pifo_15,bench_walk_enqueue_100_advertise_cycles,4
pifo_15,bench_walk_enqueue_20_advertise_cycles,4
pifo_15,bench_walk_enqueue_40_advertise_cycles,4
pifo_15,bench_walk_enqueue_60_advertise_cycles,4
pifo_15,bench_walk_enqueue_80_advertise_cycles,4
pifo_15,cell_area_um2,7132.16
pifo_15,core_area_um2,21766.8
pifo_15,die_area_um2,23097.6
pifo_15,excepted_endpoints,81
pifo_15,exceptions,17
pifo_15,hold_slack_ns,0.011599
pifo_15,max_delays_ns,1.1198
pifo_15,period_ns,1.1198
pifo_15,power_mw,68.0195
pifo_15,setup_slack_ns,0.052658
pifo_15,synth_cells,55878
pifo_15,timed_endpoints,30422
pifo_15,wire_length_um,427569
pifo_22,bench_advertise_latency,4
pifo_22,bench_appends_enqueue_interval,1.5
pifo_22,bench_appends_grant_interval,1.5
pifo_22,bench_enqueue_interval,1.0306
pifo_22,bench_grant_interval,1.3345
pifo_22,bench_hot_enqueue_interval,1.0909
pifo_22,bench_hot_grant_interval,1.3986
pifo_22,bench_pairs_enqueue_interval_241_242,1.0147
pifo_22,bench_pairs_enqueue_interval_241_301,1.0137
pifo_22,bench_pairs_grant_interval_241_242,1.3486
pifo_22,bench_pairs_grant_interval_241_301,1.3559
pifo_22,bench_reach_advertise_cycles,18
pifo_22,bench_reach_below_advertise_cycles,9
pifo_22,bench_reach_below_grant_gap_cycles,8
pifo_22,bench_reach_grant_gap_cycles,8
pifo_22,bench_refill_grant_interval,1.5
pifo_22,bench_refill_interval,1.5025
pifo_22,bench_relist_races_out_of_order,0
pifo_22,bench_sparse_enqueue_interval,1.2295
pifo_22,bench_sparse_grant_interval,1.5
pifo_22,cell_area_um2,6842.25
pifo_22,core_area_um2,18754.8
pifo_22,die_area_um2,19991.6
pifo_22,die_aspect,1.6
pifo_22,excepted_endpoints,81
pifo_22,exceptions,17
pifo_22,hold_slack_ns,0.009789
pifo_22,max_delays_ns,1.1198
pifo_22,period_ns,1.1198
pifo_22,power_mw,67.3319
pifo_22,setup_slack_ns,0.068967
pifo_22,synth_cells,52112
pifo_22,timed_endpoints,30052
pifo_22,wire_length_um,391365
pifo_23,bench_advertise_latency,4
pifo_23,bench_appends_enqueue_interval,1.5
pifo_23,bench_appends_grant_interval,1.5
pifo_23,bench_enqueue_interval,1.0306
pifo_23,bench_give_way_advertise_cycles,4
pifo_23,bench_give_way_grant_gap_cycles,13
pifo_23,bench_give_way_lower_advertise_cycles,25
pifo_23,bench_grant_interval,1.3345
pifo_23,bench_hot_enqueue_interval,1.0909
pifo_23,bench_hot_grant_interval,1.3986
pifo_23,bench_pairs_enqueue_interval_241_242,1.0147
pifo_23,bench_pairs_enqueue_interval_241_301,1.0137
pifo_23,bench_pairs_grant_interval_241_242,1.3486
pifo_23,bench_pairs_grant_interval_241_301,1.3559
pifo_23,bench_pass_advertise_cycles,58
pifo_23,bench_pass_below_advertise_cycles,25
pifo_23,bench_pass_below_grant_gap_cycles,12
pifo_23,bench_pass_busy_advertise_cycles,17
pifo_23,bench_pass_grant_gap_cycles,11
pifo_23,bench_pass_many_advertise_cycles,76
pifo_23,bench_pass_many_grant_gap_cycles,11
pifo_23,bench_pass_soon_advertise_cycles,0
pifo_23,bench_pass_soon_grant_gap_cycles,11
pifo_23,bench_reach_advertise_cycles,58
pifo_23,bench_reach_below_advertise_cycles,58
pifo_23,bench_reach_below_grant_gap_cycles,11
pifo_23,bench_reach_grant_gap_cycles,11
pifo_23,bench_refill_grant_interval,1.5
pifo_23,bench_refill_interval,1.5025
pifo_23,bench_relist_races_out_of_order,0
pifo_23,bench_sparse_enqueue_interval,1.2295
pifo_23,bench_sparse_grant_interval,1.5
pifo_23,cell_area_um2,7236.97
pifo_23,core_area_um2,18754.8
pifo_23,die_area_um2,19991.6
pifo_23,die_aspect,1.6
pifo_23,excepted_endpoints,81
pifo_23,exceptions,17
pifo_23,hold_slack_ns,0.01078
pifo_23,max_delays_ns,1.1198
pifo_23,period_ns,1.1198
pifo_23,power_mw,67.9026
pifo_23,setup_slack_ns,0.048256
pifo_23,synth_cells,54802
pifo_23,timed_endpoints,30588
pifo_23,wire_length_um,420880
pifo_24,bench_advertise_latency,4
pifo_24,bench_appends_enqueue_interval,1.5
pifo_24,bench_appends_grant_interval,1.5
pifo_24,bench_enqueue_interval,1.0306
pifo_24,bench_give_way_advertise_cycles,4
pifo_24,bench_give_way_grant_gap_cycles,13
pifo_24,bench_give_way_lower_advertise_cycles,25
pifo_24,bench_grant_interval,1.3345
pifo_24,bench_hot_enqueue_interval,1.0909
pifo_24,bench_hot_grant_interval,1.3986
pifo_24,bench_mark_pair_appended_advertise_cycles,28
pifo_24,bench_mark_pair_appended_late_advertise_cycles,32
pifo_24,bench_mark_pair_appended_third_advertise_cycles,19
pifo_24,bench_mark_pair_first_first_advertise_cycles,29
pifo_24,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_24,bench_mark_pair_second_first_advertise_cycles,28
pifo_24,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_24,bench_mark_tail_append_first_advertise_cycles,17
pifo_24,bench_mark_tail_refill_first_advertise_cycles,19
pifo_24,bench_pairs_enqueue_interval_241_242,1.0147
pifo_24,bench_pairs_enqueue_interval_241_301,1.0137
pifo_24,bench_pairs_grant_interval_241_242,1.3486
pifo_24,bench_pairs_grant_interval_241_301,1.3559
pifo_24,bench_pass_advertise_cycles,61
pifo_24,bench_pass_behind_advertise_cycles,119
pifo_24,bench_pass_behind_grant_gap_cycles,60
pifo_24,bench_pass_below_advertise_cycles,25
pifo_24,bench_pass_below_grant_gap_cycles,12
pifo_24,bench_pass_below_stop_advertise_cycles,25
pifo_24,bench_pass_below_stop_behind_advertise_cycles,17
pifo_24,bench_pass_below_stop_grant_gap_cycles,21
pifo_24,bench_pass_busy_advertise_cycles,23
pifo_24,bench_pass_busy_behind_advertise_cycles,645
pifo_24,bench_pass_busy_grant_gap_cycles,260
pifo_24,bench_pass_grant_gap_cycles,11
pifo_24,bench_pass_many_advertise_cycles,89
pifo_24,bench_pass_many_grant_gap_cycles,11
pifo_24,bench_pass_same_above_advertise_cycles,66
pifo_24,bench_pass_same_above_grant_gap_cycles,16
pifo_24,bench_pass_same_advertise_cycles,32
pifo_24,bench_pass_same_bucket_advertise_cycles,64
pifo_24,bench_pass_same_bucket_grant_gap_cycles,22
pifo_24,bench_pass_same_grant_gap_cycles,22
pifo_24,bench_pass_soon_advertise_cycles,0
pifo_24,bench_pass_soon_grant_gap_cycles,11
pifo_24,bench_reach_advertise_cycles,61
pifo_24,bench_reach_below_advertise_cycles,61
pifo_24,bench_reach_below_grant_gap_cycles,11
pifo_24,bench_reach_grant_gap_cycles,11
pifo_24,bench_refill_grant_interval,1.5
pifo_24,bench_refill_interval,1.5025
pifo_24,bench_relist_races_out_of_order,0
pifo_24,bench_sparse_enqueue_interval,1.2295
pifo_24,bench_sparse_grant_interval,1.5
pifo_24,cell_area_um2,7175.39
pifo_24,core_area_um2,18754.8
pifo_24,die_area_um2,19991.6
pifo_24,die_aspect,1.6
pifo_24,excepted_endpoints,81
pifo_24,exceptions,17
pifo_24,hold_slack_ns,0.004182
pifo_24,max_delays_ns,1.1198
pifo_24,period_ns,1.1198
pifo_24,power_mw,67.6953
pifo_24,setup_slack_ns,0.039803
pifo_24,synth_cells,54326
pifo_24,timed_endpoints,30488
pifo_24,wire_length_um,407140
pifo_25,bench_advertise_latency,4
pifo_25,bench_appends_enqueue_interval,1.5
pifo_25,bench_appends_grant_interval,1.5
pifo_25,bench_enqueue_interval,1.0306
pifo_25,bench_give_way_advertise_cycles,4
pifo_25,bench_give_way_grant_gap_cycles,13
pifo_25,bench_give_way_lower_advertise_cycles,25
pifo_25,bench_grant_interval,1.3345
pifo_25,bench_hot_enqueue_interval,1.0909
pifo_25,bench_hot_grant_interval,1.3986
pifo_25,bench_mark_pair_appended_advertise_cycles,28
pifo_25,bench_mark_pair_appended_late_advertise_cycles,32
pifo_25,bench_mark_pair_appended_third_advertise_cycles,19
pifo_25,bench_mark_pair_first_first_advertise_cycles,29
pifo_25,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_25,bench_mark_pair_second_first_advertise_cycles,28
pifo_25,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_25,bench_mark_switch_gap1_later_first_next_advertise_cycles,28
pifo_25,bench_mark_switch_gap1_next_advertise_cycles,28
pifo_25,bench_mark_switch_gap2_later_first_next_advertise_cycles,27
pifo_25,bench_mark_switch_gap2_next_advertise_cycles,27
pifo_25,bench_mark_switch_gap3_later_first_next_advertise_cycles,26
pifo_25,bench_mark_switch_gap3_next_advertise_cycles,26
pifo_25,bench_mark_switch_gap4_later_first_next_advertise_cycles,25
pifo_25,bench_mark_switch_gap4_next_advertise_cycles,25
pifo_25,bench_mark_tail_append_first_advertise_cycles,17
pifo_25,bench_mark_tail_refill_first_advertise_cycles,19
pifo_25,bench_pairs_enqueue_interval_241_242,1.0147
pifo_25,bench_pairs_enqueue_interval_241_301,1.0137
pifo_25,bench_pairs_grant_interval_241_242,1.3486
pifo_25,bench_pairs_grant_interval_241_301,1.3559
pifo_25,bench_pass_advertise_cycles,61
pifo_25,bench_pass_behind_advertise_cycles,119
pifo_25,bench_pass_behind_grant_gap_cycles,60
pifo_25,bench_pass_below_advertise_cycles,25
pifo_25,bench_pass_below_grant_gap_cycles,12
pifo_25,bench_pass_below_stop_advertise_cycles,25
pifo_25,bench_pass_below_stop_behind_advertise_cycles,17
pifo_25,bench_pass_below_stop_grant_gap_cycles,21
pifo_25,bench_pass_busy_advertise_cycles,23
pifo_25,bench_pass_busy_behind_advertise_cycles,645
pifo_25,bench_pass_busy_grant_gap_cycles,260
pifo_25,bench_pass_grant_gap_cycles,11
pifo_25,bench_pass_many_advertise_cycles,89
pifo_25,bench_pass_many_grant_gap_cycles,11
pifo_25,bench_pass_same_above_advertise_cycles,66
pifo_25,bench_pass_same_above_grant_gap_cycles,16
pifo_25,bench_pass_same_advertise_cycles,32
pifo_25,bench_pass_same_bucket_advertise_cycles,64
pifo_25,bench_pass_same_bucket_grant_gap_cycles,22
pifo_25,bench_pass_same_grant_gap_cycles,22
pifo_25,bench_pass_soon_advertise_cycles,0
pifo_25,bench_pass_soon_grant_gap_cycles,11
pifo_25,bench_reach_advertise_cycles,61
pifo_25,bench_reach_below_advertise_cycles,61
pifo_25,bench_reach_below_grant_gap_cycles,11
pifo_25,bench_reach_grant_gap_cycles,11
pifo_25,bench_refill_grant_interval,1.5
pifo_25,bench_refill_interval,1.5025
pifo_25,bench_relist_races_out_of_order,0
pifo_25,bench_sparse_enqueue_interval,1.2295
pifo_25,bench_sparse_grant_interval,1.5
pifo_25,bench_walk_enqueue_100_advertise_cycles,4
pifo_25,bench_walk_enqueue_20_advertise_cycles,4
pifo_25,bench_walk_enqueue_40_advertise_cycles,4
pifo_25,bench_walk_enqueue_60_advertise_cycles,4
pifo_25,bench_walk_enqueue_80_advertise_cycles,4
pifo_25,cell_area_um2,7240.76
pifo_25,core_area_um2,18754.8
pifo_25,die_area_um2,19991.6
pifo_25,die_aspect,1.6
pifo_25,excepted_endpoints,81
pifo_25,exceptions,17
pifo_25,hold_slack_ns,0.012019
pifo_25,max_delays_ns,1.1198
pifo_25,period_ns,1.1198
pifo_25,power_mw,67.9083
pifo_25,setup_slack_ns,0.057357
pifo_25,synth_cells,55878
pifo_25,timed_endpoints,30492
pifo_25,wire_length_um,401798
pifo_251,bench_advertise_latency,4
pifo_251,bench_appends_enqueue_interval,1.5
pifo_251,bench_appends_grant_interval,1.5
pifo_251,bench_enqueue_interval,1.0306
pifo_251,bench_give_way_advertise_cycles,4
pifo_251,bench_give_way_grant_gap_cycles,13
pifo_251,bench_give_way_lower_advertise_cycles,25
pifo_251,bench_grant_interval,1.3345
pifo_251,bench_hot_enqueue_interval,1.0909
pifo_251,bench_hot_grant_interval,1.3986
pifo_251,bench_mark_pair_appended_advertise_cycles,28
pifo_251,bench_mark_pair_appended_late_advertise_cycles,32
pifo_251,bench_mark_pair_appended_third_advertise_cycles,19
pifo_251,bench_mark_pair_first_first_advertise_cycles,29
pifo_251,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_251,bench_mark_pair_second_first_advertise_cycles,28
pifo_251,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_251,bench_mark_switch_gap1_later_first_next_advertise_cycles,28
pifo_251,bench_mark_switch_gap1_next_advertise_cycles,28
pifo_251,bench_mark_switch_gap2_later_first_next_advertise_cycles,27
pifo_251,bench_mark_switch_gap2_next_advertise_cycles,27
pifo_251,bench_mark_switch_gap3_later_first_next_advertise_cycles,26
pifo_251,bench_mark_switch_gap3_next_advertise_cycles,26
pifo_251,bench_mark_switch_gap4_later_first_next_advertise_cycles,25
pifo_251,bench_mark_switch_gap4_next_advertise_cycles,25
pifo_251,bench_mark_tail_append_first_advertise_cycles,17
pifo_251,bench_mark_tail_refill_first_advertise_cycles,19
pifo_251,bench_pairs_enqueue_interval_241_242,1.0147
pifo_251,bench_pairs_enqueue_interval_241_301,1.0137
pifo_251,bench_pairs_grant_interval_241_242,1.3486
pifo_251,bench_pairs_grant_interval_241_301,1.3559
pifo_251,bench_pass_advertise_cycles,61
pifo_251,bench_pass_behind_advertise_cycles,119
pifo_251,bench_pass_behind_grant_gap_cycles,60
pifo_251,bench_pass_below_advertise_cycles,25
pifo_251,bench_pass_below_grant_gap_cycles,12
pifo_251,bench_pass_below_stop_advertise_cycles,25
pifo_251,bench_pass_below_stop_behind_advertise_cycles,17
pifo_251,bench_pass_below_stop_grant_gap_cycles,21
pifo_251,bench_pass_busy_advertise_cycles,23
pifo_251,bench_pass_busy_behind_advertise_cycles,645
pifo_251,bench_pass_busy_grant_gap_cycles,260
pifo_251,bench_pass_grant_gap_cycles,11
pifo_251,bench_pass_many_advertise_cycles,89
pifo_251,bench_pass_many_grant_gap_cycles,11
pifo_251,bench_pass_same_above_advertise_cycles,66
pifo_251,bench_pass_same_above_grant_gap_cycles,16
pifo_251,bench_pass_same_advertise_cycles,32
pifo_251,bench_pass_same_bucket_advertise_cycles,64
pifo_251,bench_pass_same_bucket_grant_gap_cycles,22
pifo_251,bench_pass_same_grant_gap_cycles,22
pifo_251,bench_pass_soon_advertise_cycles,0
pifo_251,bench_pass_soon_grant_gap_cycles,11
pifo_251,bench_reach_advertise_cycles,61
pifo_251,bench_reach_below_advertise_cycles,61
pifo_251,bench_reach_below_grant_gap_cycles,11
pifo_251,bench_reach_grant_gap_cycles,11
pifo_251,bench_refill_grant_interval,1.5
pifo_251,bench_refill_interval,1.5025
pifo_251,bench_relist_races_out_of_order,0
pifo_251,bench_sparse_enqueue_interval,1.2295
pifo_251,bench_sparse_grant_interval,1.5
pifo_251,bench_walk_enqueue_100_advertise_cycles,4
pifo_251,bench_walk_enqueue_20_advertise_cycles,4
pifo_251,bench_walk_enqueue_40_advertise_cycles,4
pifo_251,bench_walk_enqueue_60_advertise_cycles,4
pifo_251,bench_walk_enqueue_80_advertise_cycles,4
pifo_251,cell_area_um2,7258.06
pifo_251,core_area_um2,18754.8
pifo_251,die_area_um2,19991.6
pifo_251,die_aspect,1.6
pifo_251,excepted_endpoints,81
pifo_251,exceptions,17
pifo_251,hold_slack_ns,0.011462
pifo_251,max_delays_ns,1.1198
pifo_251,period_ns,1.1198
pifo_251,power_mw,67.7314
pifo_251,setup_slack_ns,0.049624
pifo_251,synth_cells,55878
pifo_251,timed_endpoints,30492
pifo_251,wire_length_um,403520
pifo_31,bench_advertise_latency,4
pifo_31,bench_appends_enqueue_interval,1.5
pifo_31,bench_appends_grant_interval,1.5
pifo_31,bench_enqueue_interval,1.0235
pifo_31,bench_grant_interval,1.3345
pifo_31,bench_hot_enqueue_interval,1.0909
pifo_31,bench_hot_grant_interval,1.3986
pifo_31,bench_pairs_enqueue_interval_241_242,1.0121
pifo_31,bench_pairs_enqueue_interval_241_301,1.016
pifo_31,bench_pairs_grant_interval_241_242,1.3491
pifo_31,bench_pairs_grant_interval_241_301,1.3482
pifo_31,bench_reach_advertise_cycles,18
pifo_31,bench_reach_below_advertise_cycles,9
pifo_31,bench_reach_below_grant_gap_cycles,8
pifo_31,bench_reach_grant_gap_cycles,8
pifo_31,bench_refill_grant_interval,1.5
pifo_31,bench_refill_interval,1.5025
pifo_31,bench_relist_races_out_of_order,0
pifo_31,bench_sparse_enqueue_interval,1.2295
pifo_31,bench_sparse_grant_interval,1.5
pifo_31,cell_area_um2,6892.65
pifo_31,core_area_um2,18754.8
pifo_31,die_area_um2,19991.6
pifo_31,die_aspect,1.6
pifo_31,excepted_endpoints,81
pifo_31,exceptions,17
pifo_31,hold_slack_ns,0.011923
pifo_31,max_delays_ns,1
pifo_31,period_ns,1
pifo_31,power_mw,75.5842
pifo_31,setup_slack_ns,0.039419
pifo_31,synth_cells,52241
pifo_31,timed_endpoints,30052
pifo_31,wire_length_um,388827
pifo_32,bench_advertise_latency,4
pifo_32,bench_appends_enqueue_interval,1.5
pifo_32,bench_appends_grant_interval,1.5
pifo_32,bench_enqueue_interval,1.0235
pifo_32,bench_give_way_advertise_cycles,4
pifo_32,bench_give_way_grant_gap_cycles,13
pifo_32,bench_give_way_lower_advertise_cycles,25
pifo_32,bench_grant_interval,1.3345
pifo_32,bench_hot_enqueue_interval,1.0909
pifo_32,bench_hot_grant_interval,1.3986
pifo_32,bench_pairs_enqueue_interval_241_242,1.0121
pifo_32,bench_pairs_enqueue_interval_241_301,1.016
pifo_32,bench_pairs_grant_interval_241_242,1.3491
pifo_32,bench_pairs_grant_interval_241_301,1.3482
pifo_32,bench_pass_advertise_cycles,58
pifo_32,bench_pass_below_advertise_cycles,25
pifo_32,bench_pass_below_grant_gap_cycles,11
pifo_32,bench_pass_busy_advertise_cycles,17
pifo_32,bench_pass_grant_gap_cycles,11
pifo_32,bench_pass_many_advertise_cycles,76
pifo_32,bench_pass_many_grant_gap_cycles,11
pifo_32,bench_pass_soon_advertise_cycles,0
pifo_32,bench_pass_soon_grant_gap_cycles,12
pifo_32,bench_reach_advertise_cycles,58
pifo_32,bench_reach_below_advertise_cycles,58
pifo_32,bench_reach_below_grant_gap_cycles,11
pifo_32,bench_reach_grant_gap_cycles,11
pifo_32,bench_refill_grant_interval,1.5
pifo_32,bench_refill_interval,1.5025
pifo_32,bench_relist_races_out_of_order,0
pifo_32,bench_sparse_enqueue_interval,1.2295
pifo_32,bench_sparse_grant_interval,1.5
pifo_32,cell_area_um2,7290.19
pifo_32,core_area_um2,18754.8
pifo_32,die_area_um2,19991.6
pifo_32,die_aspect,1.6
pifo_32,excepted_endpoints,81
pifo_32,exceptions,17
pifo_32,hold_slack_ns,0.009423
pifo_32,max_delays_ns,1
pifo_32,period_ns,1
pifo_32,power_mw,76.4284
pifo_32,setup_slack_ns,0.035592
pifo_32,synth_cells,55349
pifo_32,timed_endpoints,30588
pifo_32,wire_length_um,425704
pifo_33,bench_advertise_latency,4
pifo_33,bench_appends_enqueue_interval,1.5
pifo_33,bench_appends_grant_interval,1.5
pifo_33,bench_enqueue_interval,1.0235
pifo_33,bench_give_way_advertise_cycles,4
pifo_33,bench_give_way_grant_gap_cycles,13
pifo_33,bench_give_way_lower_advertise_cycles,25
pifo_33,bench_grant_interval,1.3345
pifo_33,bench_hot_enqueue_interval,1.0909
pifo_33,bench_hot_grant_interval,1.3986
pifo_33,bench_mark_pair_appended_advertise_cycles,28
pifo_33,bench_mark_pair_appended_late_advertise_cycles,32
pifo_33,bench_mark_pair_appended_third_advertise_cycles,19
pifo_33,bench_mark_pair_first_first_advertise_cycles,29
pifo_33,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_33,bench_mark_pair_second_first_advertise_cycles,28
pifo_33,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_33,bench_mark_tail_append_first_advertise_cycles,17
pifo_33,bench_mark_tail_refill_first_advertise_cycles,19
pifo_33,bench_pairs_enqueue_interval_241_242,1.0121
pifo_33,bench_pairs_enqueue_interval_241_301,1.016
pifo_33,bench_pairs_grant_interval_241_242,1.3491
pifo_33,bench_pairs_grant_interval_241_301,1.3482
pifo_33,bench_pass_advertise_cycles,61
pifo_33,bench_pass_behind_advertise_cycles,119
pifo_33,bench_pass_behind_grant_gap_cycles,60
pifo_33,bench_pass_below_advertise_cycles,25
pifo_33,bench_pass_below_grant_gap_cycles,11
pifo_33,bench_pass_below_stop_advertise_cycles,25
pifo_33,bench_pass_below_stop_behind_advertise_cycles,17
pifo_33,bench_pass_below_stop_grant_gap_cycles,21
pifo_33,bench_pass_busy_advertise_cycles,23
pifo_33,bench_pass_busy_behind_advertise_cycles,645
pifo_33,bench_pass_busy_grant_gap_cycles,260
pifo_33,bench_pass_grant_gap_cycles,11
pifo_33,bench_pass_many_advertise_cycles,91
pifo_33,bench_pass_many_grant_gap_cycles,11
pifo_33,bench_pass_same_above_advertise_cycles,68
pifo_33,bench_pass_same_above_grant_gap_cycles,16
pifo_33,bench_pass_same_advertise_cycles,32
pifo_33,bench_pass_same_bucket_advertise_cycles,64
pifo_33,bench_pass_same_bucket_grant_gap_cycles,22
pifo_33,bench_pass_same_grant_gap_cycles,22
pifo_33,bench_pass_soon_advertise_cycles,0
pifo_33,bench_pass_soon_grant_gap_cycles,12
pifo_33,bench_reach_advertise_cycles,61
pifo_33,bench_reach_below_advertise_cycles,61
pifo_33,bench_reach_below_grant_gap_cycles,11
pifo_33,bench_reach_grant_gap_cycles,11
pifo_33,bench_refill_grant_interval,1.5
pifo_33,bench_refill_interval,1.5025
pifo_33,bench_relist_races_out_of_order,0
pifo_33,bench_sparse_enqueue_interval,1.2295
pifo_33,bench_sparse_grant_interval,1.5
pifo_33,cell_area_um2,7310.62
pifo_33,core_area_um2,18754.8
pifo_33,die_area_um2,19991.6
pifo_33,die_aspect,1.6
pifo_33,excepted_endpoints,81
pifo_33,exceptions,17
pifo_33,hold_slack_ns,0.011918
pifo_33,max_delays_ns,1
pifo_33,period_ns,1
pifo_33,power_mw,76.0438
pifo_33,setup_slack_ns,0.039718
pifo_33,synth_cells,54379
pifo_33,timed_endpoints,30488
pifo_33,wire_length_um,417584
pifo_34,bench_advertise_latency,4
pifo_34,bench_appends_enqueue_interval,1.5
pifo_34,bench_appends_grant_interval,1.5
pifo_34,bench_enqueue_interval,1.0235
pifo_34,bench_give_way_advertise_cycles,4
pifo_34,bench_give_way_grant_gap_cycles,13
pifo_34,bench_give_way_lower_advertise_cycles,25
pifo_34,bench_grant_interval,1.3345
pifo_34,bench_hot_enqueue_interval,1.0909
pifo_34,bench_hot_grant_interval,1.3986
pifo_34,bench_mark_pair_appended_advertise_cycles,28
pifo_34,bench_mark_pair_appended_late_advertise_cycles,32
pifo_34,bench_mark_pair_appended_third_advertise_cycles,19
pifo_34,bench_mark_pair_first_first_advertise_cycles,29
pifo_34,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_34,bench_mark_pair_second_first_advertise_cycles,28
pifo_34,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_34,bench_mark_switch_gap1_later_first_next_advertise_cycles,28
pifo_34,bench_mark_switch_gap1_next_advertise_cycles,28
pifo_34,bench_mark_switch_gap2_later_first_next_advertise_cycles,27
pifo_34,bench_mark_switch_gap2_next_advertise_cycles,27
pifo_34,bench_mark_switch_gap3_later_first_next_advertise_cycles,26
pifo_34,bench_mark_switch_gap3_next_advertise_cycles,26
pifo_34,bench_mark_switch_gap4_later_first_next_advertise_cycles,25
pifo_34,bench_mark_switch_gap4_next_advertise_cycles,25
pifo_34,bench_mark_tail_append_first_advertise_cycles,17
pifo_34,bench_mark_tail_refill_first_advertise_cycles,19
pifo_34,bench_pairs_enqueue_interval_241_242,1.0121
pifo_34,bench_pairs_enqueue_interval_241_301,1.016
pifo_34,bench_pairs_grant_interval_241_242,1.3491
pifo_34,bench_pairs_grant_interval_241_301,1.3482
pifo_34,bench_pass_advertise_cycles,61
pifo_34,bench_pass_behind_advertise_cycles,119
pifo_34,bench_pass_behind_grant_gap_cycles,60
pifo_34,bench_pass_below_advertise_cycles,25
pifo_34,bench_pass_below_grant_gap_cycles,11
pifo_34,bench_pass_below_stop_advertise_cycles,25
pifo_34,bench_pass_below_stop_behind_advertise_cycles,17
pifo_34,bench_pass_below_stop_grant_gap_cycles,21
pifo_34,bench_pass_busy_advertise_cycles,23
pifo_34,bench_pass_busy_behind_advertise_cycles,645
pifo_34,bench_pass_busy_grant_gap_cycles,260
pifo_34,bench_pass_grant_gap_cycles,11
pifo_34,bench_pass_many_advertise_cycles,91
pifo_34,bench_pass_many_grant_gap_cycles,11
pifo_34,bench_pass_same_above_advertise_cycles,68
pifo_34,bench_pass_same_above_grant_gap_cycles,16
pifo_34,bench_pass_same_advertise_cycles,32
pifo_34,bench_pass_same_bucket_advertise_cycles,64
pifo_34,bench_pass_same_bucket_grant_gap_cycles,22
pifo_34,bench_pass_same_grant_gap_cycles,22
pifo_34,bench_pass_soon_advertise_cycles,0
pifo_34,bench_pass_soon_grant_gap_cycles,12
pifo_34,bench_reach_advertise_cycles,61
pifo_34,bench_reach_below_advertise_cycles,61
pifo_34,bench_reach_below_grant_gap_cycles,11
pifo_34,bench_reach_grant_gap_cycles,11
pifo_34,bench_refill_grant_interval,1.5
pifo_34,bench_refill_interval,1.5025
pifo_34,bench_relist_races_out_of_order,0
pifo_34,bench_sparse_enqueue_interval,1.2295
pifo_34,bench_sparse_grant_interval,1.5
pifo_34,bench_walk_enqueue_100_advertise_cycles,4
pifo_34,bench_walk_enqueue_20_advertise_cycles,4
pifo_34,bench_walk_enqueue_40_advertise_cycles,4
pifo_34,bench_walk_enqueue_60_advertise_cycles,4
pifo_34,bench_walk_enqueue_80_advertise_cycles,4
pifo_34,cell_area_um2,7351.82
pifo_34,core_area_um2,18754.8
pifo_34,die_area_um2,19991.6
pifo_34,die_aspect,1.6
pifo_34,excepted_endpoints,81
pifo_34,exceptions,17
pifo_34,hold_slack_ns,0.011882
pifo_34,max_delays_ns,1
pifo_34,period_ns,1
pifo_34,power_mw,76.0078
pifo_34,setup_slack_ns,0.040639
pifo_34,synth_cells,55693
pifo_34,timed_endpoints,30492
pifo_34,wire_length_um,408754
pifo_341,bench_advertise_latency,4
pifo_341,bench_appends_enqueue_interval,1.5
pifo_341,bench_appends_grant_interval,1.5
pifo_341,bench_enqueue_interval,1.0235
pifo_341,bench_give_way_advertise_cycles,4
pifo_341,bench_give_way_grant_gap_cycles,13
pifo_341,bench_give_way_lower_advertise_cycles,25
pifo_341,bench_grant_interval,1.3345
pifo_341,bench_hot_enqueue_interval,1.0909
pifo_341,bench_hot_grant_interval,1.3986
pifo_341,bench_mark_pair_appended_advertise_cycles,28
pifo_341,bench_mark_pair_appended_late_advertise_cycles,32
pifo_341,bench_mark_pair_appended_third_advertise_cycles,19
pifo_341,bench_mark_pair_first_first_advertise_cycles,29
pifo_341,bench_mark_pair_first_first_third_advertise_cycles,16
pifo_341,bench_mark_pair_second_first_advertise_cycles,28
pifo_341,bench_mark_pair_second_first_third_advertise_cycles,16
pifo_341,bench_mark_switch_gap1_later_first_next_advertise_cycles,28
pifo_341,bench_mark_switch_gap1_next_advertise_cycles,28
pifo_341,bench_mark_switch_gap2_later_first_next_advertise_cycles,27
pifo_341,bench_mark_switch_gap2_next_advertise_cycles,27
pifo_341,bench_mark_switch_gap3_later_first_next_advertise_cycles,26
pifo_341,bench_mark_switch_gap3_next_advertise_cycles,26
pifo_341,bench_mark_switch_gap4_later_first_next_advertise_cycles,25
pifo_341,bench_mark_switch_gap4_next_advertise_cycles,25
pifo_341,bench_mark_tail_append_first_advertise_cycles,17
pifo_341,bench_mark_tail_refill_first_advertise_cycles,19
pifo_341,bench_pairs_enqueue_interval_241_242,1.0121
pifo_341,bench_pairs_enqueue_interval_241_301,1.016
pifo_341,bench_pairs_grant_interval_241_242,1.3491
pifo_341,bench_pairs_grant_interval_241_301,1.3482
pifo_341,bench_pass_advertise_cycles,61
pifo_341,bench_pass_behind_advertise_cycles,119
pifo_341,bench_pass_behind_grant_gap_cycles,60
pifo_341,bench_pass_below_advertise_cycles,25
pifo_341,bench_pass_below_grant_gap_cycles,11
pifo_341,bench_pass_below_stop_advertise_cycles,25
pifo_341,bench_pass_below_stop_behind_advertise_cycles,17
pifo_341,bench_pass_below_stop_grant_gap_cycles,21
pifo_341,bench_pass_busy_advertise_cycles,23
pifo_341,bench_pass_busy_behind_advertise_cycles,645
pifo_341,bench_pass_busy_grant_gap_cycles,260
pifo_341,bench_pass_grant_gap_cycles,11
pifo_341,bench_pass_many_advertise_cycles,91
pifo_341,bench_pass_many_grant_gap_cycles,11
pifo_341,bench_pass_same_above_advertise_cycles,68
pifo_341,bench_pass_same_above_grant_gap_cycles,16
pifo_341,bench_pass_same_advertise_cycles,32
pifo_341,bench_pass_same_bucket_advertise_cycles,64
pifo_341,bench_pass_same_bucket_grant_gap_cycles,22
pifo_341,bench_pass_same_grant_gap_cycles,22
pifo_341,bench_pass_soon_advertise_cycles,0
pifo_341,bench_pass_soon_grant_gap_cycles,12
pifo_341,bench_reach_advertise_cycles,61
pifo_341,bench_reach_below_advertise_cycles,61
pifo_341,bench_reach_below_grant_gap_cycles,11
pifo_341,bench_reach_grant_gap_cycles,11
pifo_341,bench_refill_grant_interval,1.5
pifo_341,bench_refill_interval,1.5025
pifo_341,bench_relist_races_out_of_order,0
pifo_341,bench_sparse_enqueue_interval,1.2295
pifo_341,bench_sparse_grant_interval,1.5
pifo_341,bench_walk_enqueue_100_advertise_cycles,4
pifo_341,bench_walk_enqueue_20_advertise_cycles,4
pifo_341,bench_walk_enqueue_40_advertise_cycles,4
pifo_341,bench_walk_enqueue_60_advertise_cycles,4
pifo_341,bench_walk_enqueue_80_advertise_cycles,4
pifo_341,cell_area_um2,7402.59
pifo_341,core_area_um2,18754.8
pifo_341,die_area_um2,19991.6
pifo_341,die_aspect,1.6
pifo_341,excepted_endpoints,81
pifo_341,exceptions,17
pifo_341,hold_slack_ns,0.011656
pifo_341,max_delays_ns,1
pifo_341,period_ns,1
pifo_341,power_mw,76.2632
pifo_341,setup_slack_ns,0.038271
pifo_341,synth_cells,55693
pifo_341,timed_endpoints,30492
pifo_341,wire_length_um,412346
pifo_eco1,bench_advertise_latency,4
pifo_eco1,bench_appends_enqueue_interval,1.5
pifo_eco1,bench_appends_grant_interval,1.5
pifo_eco1,bench_enqueue_interval,1.0306
pifo_eco1,bench_grant_interval,1.3345
pifo_eco1,bench_hot_enqueue_interval,1.0909
pifo_eco1,bench_hot_grant_interval,1.3986
pifo_eco1,bench_refill_grant_interval,1.5
pifo_eco1,bench_refill_interval,1.5025
pifo_eco1,bench_sparse_enqueue_interval,1.2295
pifo_eco1,bench_sparse_grant_interval,1.5
pifo_eco1,cell_area_um2,6642.91
pifo_eco1,core_area_um2,21766.8
pifo_eco1,die_area_um2,23097.6
pifo_eco1,excepted_endpoints,81
pifo_eco1,exceptions,15
pifo_eco1,hold_slack_ns,0.006652
pifo_eco1,max_delays_ns,1.1198
pifo_eco1,period_ns,1.1198
pifo_eco1,power_mw,67.5419
pifo_eco1,setup_slack_ns,0.018259
pifo_eco1,synth_cells,50300
pifo_eco1,timed_endpoints,29381
pifo_eco1,wire_length_um,446574
