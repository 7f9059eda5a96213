name,figure,value
ddc_slice,bench_cycles,42243
ddc_slice,bench_frames_end_ns,46926
ddc_slice,bench_frames_start_ns,8516
ddc_slice,bench_latency_captured,7
ddc_slice,bench_latency_coverage,11
ddc_slice,bench_pixels_per_cycle,1
ddc_slice,cell_area_um2,5951.34
ddc_slice,core_area_um2,26458.6
ddc_slice,die_area_um2,27209.8
ddc_slice,die_aspect,2
ddc_slice,excepted_endpoints,2244
ddc_slice,exceptions,14
ddc_slice,hold_slack_ns,0.009812
ddc_slice,max_delays_ns,0.909
ddc_slice,period_ns,0.909
ddc_slice,power_mw,34.5268
ddc_slice,setup_slack_ns,0.02572
ddc_slice,synth_cells,31737
ddc_slice,timed_endpoints,28306
ddc_slice,wire_length_um,313747
