name,figure,value
vlane,bench_full_issue_cycles,8
vlane,bench_load_issue_cycles,8
vlane,bench_mixed_issue_cycles,8
vlane,bench_store_issue_cycles,8
vlane,bench_writeback_latency_max,10
vlane,bench_writeback_latency_min,10
vlane,cell_area_um2,14382.8
vlane,core_area_um2,28119.7
vlane,die_area_um2,28868.9
vlane,excepted_endpoints,0
vlane,exceptions,1
vlane,hold_slack_ns,0.009416
vlane,period_ns,0.678
vlane,power_mw,165.35
vlane,setup_slack_ns,0.013071
vlane,synth_cells,80220
vlane,timed_endpoints,95632
vlane,wire_length_um,733489
vlane,writeback_latency_spread,0
vlane_2_0,bench_full_issue_cycles,8
vlane_2_0,bench_load_issue_cycles,8
vlane_2_0,bench_mixed_issue_cycles,8
vlane_2_0,bench_store_issue_cycles,8
vlane_2_0,bench_writeback_latency_max,10
vlane_2_0,bench_writeback_latency_min,10
vlane_2_0,cell_area_um2,13607.8
vlane_2_0,core_area_um2,28119.7
vlane_2_0,die_area_um2,28868.9
vlane_2_0,excepted_endpoints,0
vlane_2_0,exceptions,1
vlane_2_0,hold_slack_ns,0.006057
vlane_2_0,period_ns,0.678
vlane_2_0,power_mw,144.186
vlane_2_0,setup_slack_ns,0.002985
vlane_2_0,synth_cells,70986
vlane_2_0,timed_endpoints,96118
vlane_2_0,wire_length_um,734785
vlane_2_0,writeback_latency_spread,0
vlane_2_1,bench_full_issue_cycles,8
vlane_2_1,bench_load_issue_cycles,8
vlane_2_1,bench_mixed_issue_cycles,8
vlane_2_1,bench_store_issue_cycles,8
vlane_2_1,bench_writeback_latency_max,10
vlane_2_1,bench_writeback_latency_min,10
vlane_2_1,cell_area_um2,13808.9
vlane_2_1,core_area_um2,28119.7
vlane_2_1,die_area_um2,28868.9
vlane_2_1,excepted_endpoints,0
vlane_2_1,exceptions,1
vlane_2_1,hold_slack_ns,0.009574
vlane_2_1,period_ns,0.678
vlane_2_1,power_mw,147.549
vlane_2_1,setup_slack_ns,0.014293
vlane_2_1,synth_cells,70986
vlane_2_1,timed_endpoints,99781
vlane_2_1,wire_length_um,719708
vlane_2_1,writeback_latency_spread,0
vlane_2_2,bench_full_issue_cycles,8
vlane_2_2,bench_load_issue_cycles,8
vlane_2_2,bench_mixed_issue_cycles,8
vlane_2_2,bench_store_issue_cycles,8
vlane_2_2,bench_writeback_latency_max,10
vlane_2_2,bench_writeback_latency_min,10
vlane_2_2,cell_area_um2,13809.2
vlane_2_2,core_area_um2,28119.7
vlane_2_2,die_area_um2,28868.9
vlane_2_2,excepted_endpoints,0
vlane_2_2,exceptions,1
vlane_2_2,hold_slack_ns,0.009574
vlane_2_2,period_ns,0.678
vlane_2_2,power_mw,147.549
vlane_2_2,setup_slack_ns,0.014293
vlane_2_2,synth_cells,70633
vlane_2_2,timed_endpoints,99781
vlane_2_2,wire_length_um,719716
vlane_2_2,writeback_latency_spread,0
vlane_eco,bench_full_issue_cycles,8
vlane_eco,bench_load_issue_cycles,8
vlane_eco,bench_mixed_issue_cycles,8
vlane_eco,bench_store_issue_cycles,8
vlane_eco,bench_writeback_latency_max,10
vlane_eco,bench_writeback_latency_min,10
vlane_eco,cell_area_um2,14540.9
vlane_eco,core_area_um2,28119.7
vlane_eco,die_area_um2,28868.9
vlane_eco,excepted_endpoints,0
vlane_eco,exceptions,1
vlane_eco,hold_slack_ns,0.009416
vlane_eco,period_ns,0.678
vlane_eco,power_mw,165.374
vlane_eco,setup_slack_ns,0.011732
vlane_eco,synth_cells,78463
vlane_eco,timed_endpoints,95632
vlane_eco,wire_length_um,737140
vlane_eco,writeback_latency_spread,0
vlane_eco_1_2,bench_full_issue_cycles,8
vlane_eco_1_2,bench_load_issue_cycles,8
vlane_eco_1_2,bench_mixed_issue_cycles,8
vlane_eco_1_2,bench_store_issue_cycles,8
vlane_eco_1_2,bench_writeback_latency_max,10
vlane_eco_1_2,bench_writeback_latency_min,10
vlane_eco_1_2,cell_area_um2,14540.9
vlane_eco_1_2,core_area_um2,28119.7
vlane_eco_1_2,die_area_um2,28868.9
vlane_eco_1_2,excepted_endpoints,0
vlane_eco_1_2,exceptions,1
vlane_eco_1_2,hold_slack_ns,0.009416
vlane_eco_1_2,period_ns,0.678
vlane_eco_1_2,power_mw,165.377
vlane_eco_1_2,setup_slack_ns,0.005284
vlane_eco_1_2,synth_cells,80027
vlane_eco_1_2,timed_endpoints,95634
vlane_eco_1_2,wire_length_um,737560
vlane_eco_1_2,writeback_latency_spread,0
