tb/ddc_reference_pkg.sv
tb/ddc_register_pkg.sv
tb/ddc_stream_pkg.sv
tb/ddc_frame_pkg.sv
tb/ddc_slice_if.sv
tb/ddc_bench_pkg.sv
tb/ddc_slice_tb.sv
