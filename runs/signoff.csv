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
pifo_1g,bench_advertise_latency,4
pifo_1g,bench_appends_enqueue_interval,1.5
pifo_1g,bench_appends_grant_interval,1.5
pifo_1g,bench_enqueue_interval,1.0235
pifo_1g,bench_grant_interval,1.3345
pifo_1g,bench_hot_enqueue_interval,1.0909
pifo_1g,bench_hot_grant_interval,1.3986
pifo_1g,bench_refill_grant_interval,1.5
pifo_1g,bench_refill_interval,1.5025
pifo_1g,bench_sparse_enqueue_interval,1.2295
pifo_1g,bench_sparse_grant_interval,1.5
pifo_1g,cell_area_um2,6826.25
pifo_1g,core_area_um2,18754.8
pifo_1g,die_area_um2,19991.6
pifo_1g,die_aspect,1.6
pifo_1g,excepted_endpoints,79
pifo_1g,exceptions,15
pifo_1g,hold_slack_ns,0.012262
pifo_1g,max_delays_ns,1
pifo_1g,period_ns,1
pifo_1g,power_mw,75.6396
pifo_1g,setup_slack_ns,0.027152
pifo_1g,synth_cells,51115
pifo_1g,timed_endpoints,29450
pifo_1g,wire_length_um,405471
pifo_compact,bench_advertise_latency,4
pifo_compact,bench_appends_enqueue_interval,1.5
pifo_compact,bench_appends_grant_interval,1.5
pifo_compact,bench_enqueue_interval,1.0306
pifo_compact,bench_grant_interval,1.3345
pifo_compact,bench_hot_enqueue_interval,1.0909
pifo_compact,bench_hot_grant_interval,1.3986
pifo_compact,bench_refill_grant_interval,1.5
pifo_compact,bench_refill_interval,1.5025
pifo_compact,bench_sparse_enqueue_interval,1.2295
pifo_compact,bench_sparse_grant_interval,1.5
pifo_compact,cell_area_um2,6787.15
pifo_compact,core_area_um2,18754.8
pifo_compact,die_area_um2,19991.6
pifo_compact,die_aspect,1.6
pifo_compact,excepted_endpoints,79
pifo_compact,exceptions,15
pifo_compact,hold_slack_ns,0.011915
pifo_compact,max_delays_ns,1.1198
pifo_compact,period_ns,1.1198
pifo_compact,power_mw,67.8073
pifo_compact,setup_slack_ns,0.037735
pifo_compact,synth_cells,50300
pifo_compact,timed_endpoints,29450
pifo_compact,wire_length_um,417453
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
