name,figure,value
drogue_rdoq,bench_block_cycles,264
drogue_rdoq,bench_group_cycles_32_4,386
drogue_rdoq,bench_group_cycles_420,463
drogue_rdoq,bench_group_cycles_420_stall,1799
drogue_rdoq,bench_idle_end_ns,4530
drogue_rdoq,bench_idle_start_ns,1769
drogue_rdoq,bench_lanes,4
drogue_rdoq,bench_latency_cycles,536
drogue_rdoq,bench_load_end_ns,9543
drogue_rdoq,bench_load_start_ns,2023
drogue_rdoq,cell_area_um2,10776.8
drogue_rdoq,core_area_um2,29505.3
drogue_rdoq,die_area_um2,31054.2
drogue_rdoq,excepted_endpoints,4
drogue_rdoq,exceptions,4
drogue_rdoq,hold_slack_ns,0.006555
drogue_rdoq,latency_margin_cycles,21
drogue_rdoq,max_delays_ns,1
drogue_rdoq,period_ns,0.9524
drogue_rdoq,power_mw,59.8197
drogue_rdoq,setup_slack_ns,0.01357
drogue_rdoq,synth_cells,55702
drogue_rdoq,throughput_margin_cycles,8
drogue_rdoq,timed_endpoints,55261
drogue_rdoq,wire_length_um,438280
drogue_rdoq_clear_error,bench_block_cycles,263
drogue_rdoq_clear_error,bench_group_cycles_32_4,385
drogue_rdoq_clear_error,bench_group_cycles_420,462
drogue_rdoq_clear_error,bench_group_cycles_420_stall,1800
drogue_rdoq_clear_error,bench_idle_end_ns,4530
drogue_rdoq_clear_error,bench_idle_start_ns,1769
drogue_rdoq_clear_error,bench_lanes,4
drogue_rdoq_clear_error,bench_latency_cycles,537
drogue_rdoq_clear_error,bench_load_end_ns,9508
drogue_rdoq_clear_error,bench_load_start_ns,2016
drogue_rdoq_clear_error,cell_area_um2,10698.2
drogue_rdoq_clear_error,core_area_um2,29505.3
drogue_rdoq_clear_error,die_area_um2,31054.2
drogue_rdoq_clear_error,excepted_endpoints,4
drogue_rdoq_clear_error,exceptions,4
drogue_rdoq_clear_error,hold_slack_ns,0.009079
drogue_rdoq_clear_error,latency_margin_cycles,23
drogue_rdoq_clear_error,max_delays_ns,1
drogue_rdoq_clear_error,period_ns,0.9524
drogue_rdoq_clear_error,power_mw,59.3775
drogue_rdoq_clear_error,setup_slack_ns,0.0334
drogue_rdoq_clear_error,synth_cells,55809
drogue_rdoq_clear_error,throughput_margin_cycles,9
drogue_rdoq_clear_error,timed_endpoints,55249
drogue_rdoq_clear_error,wire_length_um,429830
drogue_rdoq_l2,bench_block_cycles,517
drogue_rdoq_l2,bench_group_cycles_32_4,605
drogue_rdoq_l2,bench_group_cycles_420,777
drogue_rdoq_l2,bench_group_cycles_420_stall,1691
drogue_rdoq_l2,bench_idle_end_ns,5225
drogue_rdoq_l2,bench_idle_start_ns,2203
drogue_rdoq_l2,bench_lanes,2
drogue_rdoq_l2,bench_latency_cycles,1043
drogue_rdoq_l2,bench_load_end_ns,20203
drogue_rdoq_l2,bench_load_start_ns,4057
drogue_rdoq_l2,cell_area_um2,8623.56
drogue_rdoq_l2,core_area_um2,24307.1
drogue_rdoq_l2,die_area_um2,25705.1
drogue_rdoq_l2,excepted_endpoints,4
drogue_rdoq_l2,exceptions,4
drogue_rdoq_l2,hold_slack_ns,0.011436
drogue_rdoq_l2,latency_margin_cycles,29
drogue_rdoq_l2,max_delays_ns,1
drogue_rdoq_l2,period_ns,1.0416
drogue_rdoq_l2,power_mw,49.6313
drogue_rdoq_l2,setup_slack_ns,0.019863
drogue_rdoq_l2,synth_cells,43074
drogue_rdoq_l2,throughput_margin_cycles,11
drogue_rdoq_l2,timed_endpoints,49403
drogue_rdoq_l2,wire_length_um,384768
