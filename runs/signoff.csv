name,figure,value
drogue_rdoq,bench_block_cycles,514
drogue_rdoq,bench_group_cycles_32_4,779
drogue_rdoq,bench_group_cycles_420,779
drogue_rdoq,bench_idle_end_ns,5224
drogue_rdoq,bench_idle_start_ns,2202
drogue_rdoq,bench_lanes,2
drogue_rdoq,bench_latency_cycles,793
drogue_rdoq,bench_load_end_ns,19855
drogue_rdoq,bench_load_start_ns,3787
drogue_rdoq,cell_area_um2,9257.85
drogue_rdoq,core_area_um2,24956.5
drogue_rdoq,die_area_um2,26377
drogue_rdoq,excepted_endpoints,4
drogue_rdoq,exceptions,4
drogue_rdoq,hold_slack_ns,0.012234
drogue_rdoq,latency_margin_cycles,279
drogue_rdoq,max_delays_ns,1
drogue_rdoq,period_ns,1.0416
drogue_rdoq,power_mw,52.7529
drogue_rdoq,setup_slack_ns,0.023027
drogue_rdoq,synth_cells,49499
drogue_rdoq,throughput_margin_cycles,14
drogue_rdoq,timed_endpoints,47425
drogue_rdoq,wire_length_um,326978
