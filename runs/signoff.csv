name,figure,value
ddc_slice,bench_cycles,40128
ddc_slice,bench_frames_end_ns,44106
ddc_slice,bench_frames_start_ns,7616
ddc_slice,bench_latency_captured,7
ddc_slice,bench_latency_coverage,10
ddc_slice,bench_pixels_per_cycle,1
ddc_slice,cell_area_um2,4639.71
ddc_slice,core_area_um2,18685.7
ddc_slice,die_area_um2,19317.9
ddc_slice,excepted_endpoints,2240
ddc_slice,exceptions,14
ddc_slice,hold_slack_ns,0.00774
ddc_slice,max_delays_ns,0.909
ddc_slice,period_ns,0.909
ddc_slice,power_mw,25.2253
ddc_slice,setup_slack_ns,0.033428
ddc_slice,synth_cells,25595
ddc_slice,timed_endpoints,21316
ddc_slice,wire_length_um,208040
