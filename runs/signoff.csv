name,figure,value
wcc_slice,bench_cycles,2057
wcc_slice,bench_empty_flush_ack_cycles,10
wcc_slice,bench_flush_queue_depth,8
wcc_slice,bench_flush_reads_share_cycles,94
wcc_slice,bench_flush_reads_share_window_stalls,4
wcc_slice,bench_flush_under_load_cycles,30
wcc_slice,bench_full_line_latency_cycles,8
wcc_slice,bench_hclk_reset_to_snapshot_cycles,11
wcc_slice,bench_hreadyout_rise_cycles,2
wcc_slice,bench_markers_release_to_last_ack_cycles,46
wcc_slice,bench_max_ack_latency_cycles,3101
wcc_slice,bench_mclk_reset_length_cycles,70
wcc_slice,bench_mrst_release_to_write_cycles,13
wcc_slice,bench_partial_drains,8357
wcc_slice,bench_settings_busy_reads,4
wcc_slice,bench_settings_transfer_hclk_cycles,5
wcc_slice,bench_slice_writes_per_kcycle,1000
wcc_slice,bench_slice_writes_per_kcycle_window_end_ns,1403
wcc_slice,bench_slice_writes_per_kcycle_window_start_ns,261
wcc_slice,bench_writes_in_100_cycles_after_flush,93
wcc_slice,bench_writes_per_kcycle,2000
wcc_slice,bench_writes_per_kcycle_window_end_ns,1403
wcc_slice,bench_writes_per_kcycle_window_start_ns,261
wcc_slice,cell_area_um2,3990.87
wcc_slice,core_area_um2,11908.2
wcc_slice,die_area_um2,12394
wcc_slice,excepted_endpoints,0
wcc_slice,exceptions,2
wcc_slice,hold_slack_ns,0.007946
wcc_slice,period_ns,1.142
wcc_slice,power_mw,76.4683
wcc_slice,setup_slack_ns,0.001667
wcc_slice,synth_cells,22944
wcc_slice,timed_endpoints,25362
wcc_slice,wire_length_um,234047
wcc_top,bench_cycles,2057
wcc_top,bench_empty_flush_ack_cycles,10
wcc_top,bench_evict_writes_per_kcycle,400
wcc_top,bench_evict_writes_per_kcycle_all_slices,2000
wcc_top,bench_flush_queue_depth,8
wcc_top,bench_flush_reads_share_cycles,94
wcc_top,bench_flush_reads_share_window_stalls,4
wcc_top,bench_flush_under_load_cycles,30
wcc_top,bench_full_line_latency_cycles,8
wcc_top,bench_hclk_reset_to_snapshot_cycles,11
wcc_top,bench_hreadyout_rise_cycles,2
wcc_top,bench_markers_release_to_last_ack_cycles,46
wcc_top,bench_max_ack_latency_cycles,3101
wcc_top,bench_mclk_reset_length_cycles,70
wcc_top,bench_mrst_fall_to_status_max_hclk_cycles,5
wcc_top,bench_mrst_fall_to_status_min_hclk_cycles,4
wcc_top,bench_mrst_release_to_ready_max_cycles,13
wcc_top,bench_mrst_release_to_ready_min_cycles,11
wcc_top,bench_mrst_release_to_write_cycles,13
wcc_top,bench_mrst_rise_to_status_max_hclk_cycles,5
wcc_top,bench_mrst_rise_to_status_min_hclk_cycles,4
wcc_top,bench_partial_drains,8357
wcc_top,bench_settings_busy_reads,4
wcc_top,bench_settings_transfer_hclk_cycles,5
wcc_top,bench_slice_writes_per_kcycle,1000
wcc_top,bench_slice_writes_per_kcycle_window_end_ns,1403
wcc_top,bench_slice_writes_per_kcycle_window_start_ns,261
wcc_top,bench_writes_in_100_cycles_after_flush,93
wcc_top,bench_writes_per_kcycle,2000
wcc_top,bench_writes_per_kcycle_window_end_ns,1403
wcc_top,bench_writes_per_kcycle_window_start_ns,261
wcc_top,cell_area_um2,5173.25
wcc_top,core_area_um2,147500
wcc_top,die_area_um2,148581
wcc_top,excepted_endpoints,550
wcc_top,exceptions,38
wcc_top,hold_slack_ns,0.006806
wcc_top,max_delays_ns,3.642
wcc_top,period_ns,1.142
wcc_top,power_mw,630.143
wcc_top,setup_slack_ns,0.024226
wcc_top,synth_cells,19013
wcc_top,timed_endpoints,36190
wcc_top,wire_length_um,792482
