name,figure,value
vfe,bench_cycles_per_read_beat,1
vfe,bench_cycles_per_work_item,1.3349
vfe,bench_refill_cycles_per_work_item,1.3925
vfe,bench_refill_longest_wait_cycles,66
vfe,bench_unblock_latency_cycles,12
vfe,cell_area_um2,8773.28
vfe,core_area_um2,37658.7
vfe,die_area_um2,39796
vfe,excepted_endpoints,244
vfe,exceptions,31
vfe,hold_slack_ns,0.011389
vfe,max_delays_ns,16.176
vfe,period_ns,1.176
vfe,power_mw,54.4923
vfe,setup_slack_ns,0.131548
vfe,synth_cells,47401
vfe,timed_endpoints,55984
vfe,wire_length_um,552556
vfe_1ghz,bench_cycles_per_read_beat,1
vfe_1ghz,bench_cycles_per_work_item,1.339
vfe_1ghz,bench_refill_cycles_per_work_item,1.3873
vfe_1ghz,bench_refill_longest_wait_cycles,38
vfe_1ghz,bench_unblock_latency_cycles,12
vfe_1ghz,cell_area_um2,8955.4
vfe_1ghz,core_area_um2,37658.7
vfe_1ghz,die_area_um2,39796
vfe_1ghz,excepted_endpoints,244
vfe_1ghz,exceptions,31
vfe_1ghz,hold_slack_ns,0.011147
vfe_1ghz,max_delays_ns,16
vfe_1ghz,period_ns,1
vfe_1ghz,power_mw,64.0721
vfe_1ghz,setup_slack_ns,0.110083
vfe_1ghz,synth_cells,47670
vfe_1ghz,timed_endpoints,55984
vfe_1ghz,wire_length_um,563406
vfe_1ghz_lp,bench_cycles_per_read_beat,1
vfe_1ghz_lp,bench_cycles_per_work_item,1.339
vfe_1ghz_lp,bench_refill_cycles_per_work_item,1.3873
vfe_1ghz_lp,bench_refill_longest_wait_cycles,38
vfe_1ghz_lp,bench_unblock_latency_cycles,12
vfe_1ghz_lp,cell_area_um2,8444.4
vfe_1ghz_lp,cell_power_mw,12.5551
vfe_1ghz_lp,core_area_um2,37658.7
vfe_1ghz_lp,die_area_um2,39796
vfe_1ghz_lp,excepted_endpoints,244
vfe_1ghz_lp,exceptions,31
vfe_1ghz_lp,hold_slack_ns,0.006932
vfe_1ghz_lp,max_delays_ns,16
vfe_1ghz_lp,period_ns,1
vfe_1ghz_lp,power_mw,61.0021
vfe_1ghz_lp,setup_slack_ns,0.062044
vfe_1ghz_lp,synth_cells,42157
vfe_1ghz_lp,timed_endpoints,56880
vfe_1ghz_lp,wire_length_um,548946
vfe_1ghz_spare,bench_cycles_per_read_beat,1
vfe_1ghz_spare,bench_cycles_per_work_item,1.339
vfe_1ghz_spare,bench_refill_cycles_per_work_item,1.3873
vfe_1ghz_spare,bench_refill_longest_wait_cycles,38
vfe_1ghz_spare,bench_unblock_latency_cycles,12
vfe_1ghz_spare,cell_area_um2,8550.57
vfe_1ghz_spare,cell_power_mw,12.4509
vfe_1ghz_spare,core_area_um2,37658.7
vfe_1ghz_spare,die_area_um2,39796
vfe_1ghz_spare,excepted_endpoints,244
vfe_1ghz_spare,exceptions,31
vfe_1ghz_spare,hold_slack_ns,0.008375
vfe_1ghz_spare,max_delays_ns,16
vfe_1ghz_spare,period_ns,1
vfe_1ghz_spare,power_mw,60.9
vfe_1ghz_spare,setup_slack_ns,0.110445
vfe_1ghz_spare,synth_cells,42157
vfe_1ghz_spare,timed_endpoints,56880
vfe_1ghz_spare,wire_length_um,547161
vfe_1ghz_spare_flop,bench_cycles_per_read_beat,1
vfe_1ghz_spare_flop,bench_cycles_per_work_item,1.339
vfe_1ghz_spare_flop,bench_refill_cycles_per_work_item,1.3873
vfe_1ghz_spare_flop,bench_refill_longest_wait_cycles,38
vfe_1ghz_spare_flop,bench_unblock_latency_cycles,12
vfe_1ghz_spare_flop,cell_area_um2,8550.57
vfe_1ghz_spare_flop,cell_power_mw,12.4527
vfe_1ghz_spare_flop,core_area_um2,37658.7
vfe_1ghz_spare_flop,die_area_um2,39796
vfe_1ghz_spare_flop,excepted_endpoints,244
vfe_1ghz_spare_flop,exceptions,31
vfe_1ghz_spare_flop,hold_slack_ns,0.008059
vfe_1ghz_spare_flop,max_delays_ns,16
vfe_1ghz_spare_flop,period_ns,1
vfe_1ghz_spare_flop,power_mw,60.9018
vfe_1ghz_spare_flop,setup_slack_ns,0.110446
vfe_1ghz_spare_flop,synth_cells,42157
vfe_1ghz_spare_flop,timed_endpoints,56884
vfe_1ghz_spare_flop,wire_length_um,547175
vfe_1ghz_spare_trial,bench_cycles_per_read_beat,1
vfe_1ghz_spare_trial,bench_cycles_per_work_item,1.339
vfe_1ghz_spare_trial,bench_refill_cycles_per_work_item,1.3873
vfe_1ghz_spare_trial,bench_refill_longest_wait_cycles,38
vfe_1ghz_spare_trial,bench_unblock_latency_cycles,12
vfe_1ghz_spare_trial,cell_area_um2,8550.57
vfe_1ghz_spare_trial,cell_power_mw,12.4534
vfe_1ghz_spare_trial,core_area_um2,37658.7
vfe_1ghz_spare_trial,die_area_um2,39796
vfe_1ghz_spare_trial,excepted_endpoints,244
vfe_1ghz_spare_trial,exceptions,31
vfe_1ghz_spare_trial,hold_slack_ns,0.008703
vfe_1ghz_spare_trial,max_delays_ns,16
vfe_1ghz_spare_trial,period_ns,1
vfe_1ghz_spare_trial,power_mw,60.9026
vfe_1ghz_spare_trial,setup_slack_ns,0.110487
vfe_1ghz_spare_trial,synth_cells,42157
vfe_1ghz_spare_trial,timed_endpoints,56882
vfe_1ghz_spare_trial,wire_length_um,547376
vfe_fetch_stop,bench_cycles_per_read_beat,1
vfe_fetch_stop,bench_cycles_per_work_item,1.3349
vfe_fetch_stop,bench_refill_cycles_per_work_item,1.3925
vfe_fetch_stop,bench_refill_longest_wait_cycles,66
vfe_fetch_stop,bench_unblock_latency_cycles,12
vfe_fetch_stop,cell_area_um2,8777.68
vfe_fetch_stop,core_area_um2,37658.7
vfe_fetch_stop,die_area_um2,39796
vfe_fetch_stop,excepted_endpoints,244
vfe_fetch_stop,exceptions,31
vfe_fetch_stop,hold_slack_ns,0.011389
vfe_fetch_stop,max_delays_ns,16.176
vfe_fetch_stop,period_ns,1.176
vfe_fetch_stop,power_mw,54.4931
vfe_fetch_stop,setup_slack_ns,0.131543
vfe_fetch_stop,synth_cells,47355
vfe_fetch_stop,timed_endpoints,55984
vfe_fetch_stop,wire_length_um,553137
vfe_repair,bench_cycles_per_read_beat,1
vfe_repair,bench_cycles_per_work_item,1.3541
vfe_repair,bench_refill_cycles_per_work_item,1.3937
vfe_repair,bench_refill_longest_wait_cycles,66
vfe_repair,bench_unblock_latency_cycles,12
vfe_repair,bench_wait_cycles_per_read_beat,1
vfe_repair,bench_wait_cycles_per_work_item,1.4853
vfe_repair,bench_wait_refill_cycles_per_work_item,1.5921
vfe_repair,bench_wait_refill_longest_wait_cycles,68
vfe_repair,bench_wait_unblock_latency_cycles,12
vfe_repair,cell_area_um2,8592.48
vfe_repair,cell_power_mw,12.5338
vfe_repair,core_area_um2,37658.7
vfe_repair,die_area_um2,39796
vfe_repair,excepted_endpoints,244
vfe_repair,exceptions,31
vfe_repair,hold_slack_ns,0.008561
vfe_repair,max_delays_ns,16
vfe_repair,period_ns,1
vfe_repair,power_mw,61.0152
vfe_repair,setup_slack_ns,0.033118
vfe_repair,synth_cells,42275
vfe_repair,timed_endpoints,56888
vfe_repair,wire_length_um,535731
vfe_wait_records,bench_cycles_per_read_beat,1
vfe_wait_records,bench_cycles_per_work_item,1.339
vfe_wait_records,bench_refill_cycles_per_work_item,1.387
vfe_wait_records,bench_refill_longest_wait_cycles,46
vfe_wait_records,bench_unblock_latency_cycles,12
vfe_wait_records,bench_wait_cycles_per_read_beat,1
vfe_wait_records,bench_wait_cycles_per_work_item,1.4987
vfe_wait_records,bench_wait_refill_cycles_per_work_item,1.5934
vfe_wait_records,bench_wait_refill_longest_wait_cycles,47
vfe_wait_records,bench_wait_unblock_latency_cycles,12
vfe_wait_records,cell_area_um2,8550.57
vfe_wait_records,cell_power_mw,12.453
vfe_wait_records,core_area_um2,37658.7
vfe_wait_records,die_area_um2,39796
vfe_wait_records,excepted_endpoints,244
vfe_wait_records,exceptions,31
vfe_wait_records,hold_slack_ns,0.008502
vfe_wait_records,max_delays_ns,16
vfe_wait_records,period_ns,1
vfe_wait_records,power_mw,60.9021
vfe_wait_records,setup_slack_ns,0.110443
vfe_wait_records,synth_cells,42029
vfe_wait_records,timed_endpoints,56884
vfe_wait_records,wire_length_um,547549
