name,figure,value
ddc_slice,bench_cycles,42243
ddc_slice,bench_frames_end_ns,46926
ddc_slice,bench_frames_start_ns,8516
ddc_slice,bench_latency_captured,7
ddc_slice,bench_latency_coverage,11
ddc_slice,bench_pixels_per_cycle,1
ddc_slice,cell_area_um2,5973.27
ddc_slice,core_area_um2,26458.6
ddc_slice,die_area_um2,27209.8
ddc_slice,die_aspect,2
ddc_slice,excepted_endpoints,1138
ddc_slice,exceptions,9
ddc_slice,hold_slack_ns,0.00951
ddc_slice,max_delays_ns,0.909
ddc_slice,period_ns,0.909
ddc_slice,power_mw,38.4294
ddc_slice,setup_slack_ns,0.024932
ddc_slice,synth_cells,31720
ddc_slice,timed_endpoints,34872
ddc_slice,wire_length_um,317072
ddc_slice_1200,bench_cycles,42243
ddc_slice_1200,bench_frames_end_ns,43715
ddc_slice_1200,bench_frames_start_ns,8516
ddc_slice_1200,bench_latency_captured,7
ddc_slice_1200,bench_latency_coverage,11
ddc_slice_1200,bench_pixels_per_cycle,1
ddc_slice_1200,cell_area_um2,6295.35
ddc_slice_1200,core_area_um2,26458.6
ddc_slice_1200,die_area_um2,27209.8
ddc_slice_1200,die_aspect,2
ddc_slice_1200,excepted_endpoints,1138
ddc_slice_1200,exceptions,9
ddc_slice_1200,hold_slack_ns,0.008935
ddc_slice_1200,max_delays_ns,0.833
ddc_slice_1200,period_ns,0.833
ddc_slice_1200,power_mw,38.658
ddc_slice_1200,setup_slack_ns,0.024704
ddc_slice_1200,synth_cells,34002
ddc_slice_1200,timed_endpoints,35157
ddc_slice_1200,wire_length_um,334857
ddc_slice_7x7,bench_cycles,40129
ddc_slice_7x7,bench_frames_end_ns,44226
ddc_slice_7x7,bench_frames_start_ns,7736
ddc_slice_7x7,bench_latency_captured,7
ddc_slice_7x7,bench_latency_coverage,11
ddc_slice_7x7,bench_pixels_per_cycle,1
ddc_slice_7x7,cell_area_um2,4871.72
ddc_slice_7x7,core_area_um2,18790.3
ddc_slice_7x7,die_area_um2,19424.2
ddc_slice_7x7,die_aspect,2
ddc_slice_7x7,excepted_endpoints,1138
ddc_slice_7x7,exceptions,9
ddc_slice_7x7,hold_slack_ns,0.009335
ddc_slice_7x7,max_delays_ns,0.909
ddc_slice_7x7,period_ns,0.909
ddc_slice_7x7,power_mw,29.0384
ddc_slice_7x7,setup_slack_ns,0.031162
ddc_slice_7x7,synth_cells,26171
ddc_slice_7x7,timed_endpoints,28575
ddc_slice_7x7,wire_length_um,227847
