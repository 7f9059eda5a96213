rtl/ddc_clock_gate.sv
rtl/ddc_synchronizer.sv
rtl/ddc_reset_synchronizer.sv
rtl/ddc_sram_256x128.sv
rtl/ddc_sram_256x64.sv
rtl/ddc_sram_64x256.sv
rtl/ddc_carry_save_adder.sv
rtl/ddc_booth_row.sv
rtl/ddc_wallace_sum.sv
rtl/ddc_product_sum.sv
rtl_7x7/ddc_stream_control.sv
rtl_7x7/ddc_coverage_window.sv
rtl_7x7/ddc_kernel_bank.sv
rtl_7x7/ddc_reference_renderer.sv
rtl_7x7/ddc_classifier.sv
rtl/ddc_aligner.sv
rtl/ddc_alignment_tracker.sv
rtl/ddc_result_packer.sv
rtl/ddc_register_port.sv
rtl_7x7/ddc_register_file.sv
rtl_7x7/ddc_slice_7x7.sv
