// The RTL of release 1.0.1, from which the base layers of release 1.1 are
// built. Only the files that later releases change are kept here as they
// were; the others are the design's own.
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
base/rtl/ddc_stream_control.sv
rtl/ddc_coverage_window.sv
rtl/ddc_kernel_bank.sv
rtl/ddc_reference_renderer.sv
rtl/ddc_classifier.sv
rtl/ddc_aligner.sv
rtl/ddc_alignment_tracker.sv
rtl/ddc_result_packer.sv
base/rtl/ddc_register_port.sv
base/rtl/ddc_register_file.sv
base/rtl/ddc_slice.sv
