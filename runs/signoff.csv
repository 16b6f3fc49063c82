name,figure,value
snap_slice,bench_cycles,6515
snap_slice,bench_enqueue_visible_cycles,0
snap_slice,bench_latency_core_release_event,3
snap_slice,bench_latency_core_release_trigger,3
snap_slice,bench_latency_core_reset_length,72
snap_slice,bench_latency_dequeue_walk,2
snap_slice,bench_latency_drain,13
snap_slice,bench_latency_drain_record,1
snap_slice,bench_latency_empty_walk,9
snap_slice,bench_latency_enqueue_walk,2
snap_slice,bench_latency_hop,2
snap_slice,bench_latency_overflow_record,8
snap_slice,bench_latency_record_buffer,5
snap_slice,bench_latency_ring_access,7
snap_slice,bench_latency_ring_forward,2
snap_slice,bench_latency_ring_release_flit,2
snap_slice,bench_latency_ring_reset_length,8
snap_slice,bench_latency_trigger_capture,3
snap_slice,bench_latency_trigger_walk,4
snap_slice,bench_latency_trigger_walk_even_capture,5
snap_slice,bench_overload_records_per_100_cycles,100
snap_slice,bench_walk_cycles_per_100_nodes,200
snap_slice,cell_area_um2,4171.96
snap_slice,core_area_um2,16275.5
snap_slice,die_area_um2,16837.2
snap_slice,excepted_endpoints,0
snap_slice,exceptions,2
snap_slice,hold_slack_ns,0.011555
snap_slice,period_ns,1.111
snap_slice,power_mw,31.8598
snap_slice,setup_slack_ns,0.020444
snap_slice,synth_cells,27922
snap_slice,timed_endpoints,17418
snap_slice,wire_length_um,309014
snap_top,bench_cycles,6515
snap_top,bench_enqueue_visible_cycles,0
snap_top,bench_latency_core_release_event,3
snap_top,bench_latency_core_release_trigger,3
snap_top,bench_latency_core_reset_length,72
snap_top,bench_latency_dequeue_walk,2
snap_top,bench_latency_drain,13
snap_top,bench_latency_drain_record,1
snap_top,bench_latency_empty_walk,9
snap_top,bench_latency_enqueue_walk,2
snap_top,bench_latency_hop,2
snap_top,bench_latency_overflow_record,8
snap_top,bench_latency_record_buffer,5
snap_top,bench_latency_ring_access,7
snap_top,bench_latency_ring_forward,2
snap_top,bench_latency_ring_release_flit,2
snap_top,bench_latency_ring_reset_length,8
snap_top,bench_latency_trigger_capture,3
snap_top,bench_latency_trigger_walk,4
snap_top,bench_latency_trigger_walk_even_capture,5
snap_top,bench_overload_records_per_100_cycles,100
snap_top,bench_walk_cycles_per_100_nodes,200
snap_top,cell_area_um2,3078.99
snap_top,core_area_um2,94842.3
snap_top,die_area_um2,95047.6
snap_top,excepted_endpoints,5532
snap_top,exceptions,10
snap_top,hold_slack_ns,0.015066
snap_top,max_delays_ns,11.111
snap_top,period_ns,1.111
snap_top,power_mw,135.075
snap_top,setup_slack_ns,0.028289
snap_top,synth_cells,19795
snap_top,timed_endpoints,14462
snap_top,wire_length_um,179350
