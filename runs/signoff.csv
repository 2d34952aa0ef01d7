name,figure,value
drogue_rdoq,bench_block_cycles,263
drogue_rdoq,bench_group_cycles_32_4,385
drogue_rdoq,bench_group_cycles_420,462
drogue_rdoq,bench_group_cycles_420_stall,1800
drogue_rdoq,bench_idle_end_ns,4530
drogue_rdoq,bench_idle_start_ns,1769
drogue_rdoq,bench_lanes,4
drogue_rdoq,bench_latency_cycles,537
drogue_rdoq,bench_load_end_ns,9508
drogue_rdoq,bench_load_start_ns,2016
drogue_rdoq,cell_area_um2,10698.2
drogue_rdoq,core_area_um2,29505.3
drogue_rdoq,die_area_um2,31054.2
drogue_rdoq,excepted_endpoints,4
drogue_rdoq,exceptions,4
drogue_rdoq,hold_slack_ns,0.009082
drogue_rdoq,latency_margin_cycles,23
drogue_rdoq,max_delays_ns,1
drogue_rdoq,period_ns,0.9524
drogue_rdoq,power_mw,59.3765
drogue_rdoq,setup_slack_ns,0.032167
drogue_rdoq,synth_cells,55626
drogue_rdoq,throughput_margin_cycles,9
drogue_rdoq,timed_endpoints,55249
drogue_rdoq,wire_length_um,429331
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
drogue_rdoq_l2,bench_block_cycles,515
drogue_rdoq_l2,bench_group_cycles_32_4,604
drogue_rdoq_l2,bench_group_cycles_420,769
drogue_rdoq_l2,bench_group_cycles_420_stall,1691
drogue_rdoq_l2,bench_idle_end_ns,5225
drogue_rdoq_l2,bench_idle_start_ns,2203
drogue_rdoq_l2,bench_lanes,2
drogue_rdoq_l2,bench_latency_cycles,1045
drogue_rdoq_l2,bench_load_end_ns,20151
drogue_rdoq_l2,bench_load_start_ns,4052
drogue_rdoq_l2,cell_area_um2,8727.21
drogue_rdoq_l2,core_area_um2,24307.1
drogue_rdoq_l2,die_area_um2,25705.1
drogue_rdoq_l2,excepted_endpoints,4
drogue_rdoq_l2,exceptions,4
drogue_rdoq_l2,hold_slack_ns,0.011847
drogue_rdoq_l2,latency_margin_cycles,27
drogue_rdoq_l2,max_delays_ns,1
drogue_rdoq_l2,period_ns,1.0416
drogue_rdoq_l2,power_mw,50.0798
drogue_rdoq_l2,setup_slack_ns,0.022613
drogue_rdoq_l2,synth_cells,43224
drogue_rdoq_l2,throughput_margin_cycles,13
drogue_rdoq_l2,timed_endpoints,49391
drogue_rdoq_l2,wire_length_um,371779
