name,figure,value
vlsu,bench_gather_cycles,2106
vlsu,bench_gather_elements,16384
vlsu,bench_index_buffered_cycles,17
vlsu,bench_index_stream_cycles,30
vlsu,bench_narrow1_cycles,84
vlsu,bench_narrow2_cycles,42
vlsu,bench_narrow4_cycles,26
vlsu,bench_offset64_cycles,16
vlsu,bench_unaligned4_cycles,29
vlsu,bench_unaligned_cycles,16
vlsu,bench_unit_stride_cycles,16
vlsu,cell_area_um2,10440.8
vlsu,core_area_um2,120847
vlsu,die_area_um2,122654
vlsu,excepted_endpoints,56
vlsu,exceptions,16
vlsu,hold_slack_ns,0.007137
vlsu,max_delays_ns,1.111
vlsu,period_ns,1.111
vlsu,power_mw,159.805
vlsu,setup_slack_ns,0.010635
vlsu,synth_cells,57565
vlsu,timed_endpoints,47398
vlsu,wire_length_um,1.65724e+06
vlsu_tile,bench_conflict_free_cycles,16
vlsu_tile,bench_gather_cycles,2096
vlsu_tile,bench_gather_elements,16384
vlsu_tile,bench_index_buffered_cycles,17
vlsu_tile,bench_index_stream_cycles,30
vlsu_tile,bench_narrow1_cycles,68
vlsu_tile,bench_narrow2_cycles,37
vlsu_tile,bench_narrow4_cycles,18
vlsu_tile,bench_offset64_cycles,17
vlsu_tile,bench_unaligned4_cycles,30
vlsu_tile,bench_unaligned_cycles,16
vlsu_tile,bench_unit_stride_cycles,16
vlsu_tile,cell_area_um2,3156.07
vlsu_tile,core_area_um2,5566.53
vlsu_tile,die_area_um2,5658.35
vlsu_tile,excepted_endpoints,1036
vlsu_tile,exceptions,6
vlsu_tile,hold_slack_ns,0.008854
vlsu_tile,max_delays_ns,1.111
vlsu_tile,period_ns,1.111
vlsu_tile,power_mw,4.28847
vlsu_tile,setup_slack_ns,0.005517
vlsu_tile,synth_cells,18337
vlsu_tile,timed_endpoints,14638
vlsu_tile,wire_length_um,124717
