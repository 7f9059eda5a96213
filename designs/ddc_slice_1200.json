{
  "top": "ddc_slice",
  "files": [
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_synchronizer.sv",
    "rtl/ddc_reset_synchronizer.sv",
    "rtl/ddc_sram_256x128.sv",
    "rtl/ddc_sram_256x64.sv",
    "rtl/ddc_sram_64x256.sv",
    "rtl/ddc_carry_save_adder.sv",
    "rtl/ddc_booth_row.sv",
    "rtl/ddc_wallace_sum.sv",
    "rtl/ddc_product_sum.sv",
    "rtl/ddc_stream_control.sv",
    "rtl_1200/ddc_coverage_window.sv",
    "rtl/ddc_kernel_bank.sv",
    "rtl/ddc_reference_renderer.sv",
    "rtl_1200/ddc_classifier.sv",
    "rtl/ddc_aligner.sv",
    "rtl/ddc_alignment_tracker.sv",
    "rtl/ddc_result_packer.sv",
    "rtl/ddc_register_port.sv",
    "rtl/ddc_register_file.sv",
    "rtl/ddc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_slice_tb",
    "files": [
      "tb/ddc_reference_pkg.sv",
      "tb/ddc_register_pkg.sv",
      "tb/ddc_stream_pkg.sv",
      "tb/ddc_frame_pkg.sv",
      "tb/ddc_slice_if.sv",
      "tb/ddc_bench_pkg.sv",
      "tb/ddc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers,random_kernels",
      "+test=edges,groups",
      "+test=tracker,contexts",
      "+test=protocol,gaps",
      "+test=collisions",
      "+test=table_busy",
      "+test=reset_compute,reset_register",
      "+test=reset_access,reset_pairing +reg_clk_cycles=12",
      "+test=model_case",
      "+test=seam,apron",
      "+test=lines,spoiled_end,line_starts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Datapath Synthesis for Standard-Cell Design"
    ]
  }
}
