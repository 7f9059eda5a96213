module ddc_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ddc_bench_pkg::*;

  ddc_slice_if pins ();
  logic [15:0] scan_out;
  ddc_bench    bench;
  real         period_ns = 0.909;

  ddc_slice dut (
    .cov_valid       (pins.cov_valid),
    .cov_sof         (pins.cov_sof),
    .cov_sol         (pins.cov_sol),
    .cov_eof         (pins.cov_eof),
    .cov_pixel       (pins.cov_pixel),
    .cap_valid       (pins.cap_valid),
    .cap_sof         (pins.cap_sof),
    .cap_sol         (pins.cap_sol),
    .cap_eof         (pins.cap_eof),
    .cap_transmitted (pins.cap_transmitted),
    .cap_reflected   (pins.cap_reflected),
    .clk             (pins.clk),
    .rst_n           (pins.rst_n),
    .res_valid       (pins.res_valid),
    .res_word        (pins.res_word),
    .reg_clk         (pins.reg_clk),
    .reg_rst_n       (pins.reg_rst_n),
    .reg_req         (pins.reg_req),
    .reg_write       (pins.reg_write),
    .reg_addr        (pins.reg_addr),
    .reg_wdata       (pins.reg_wdata),
    .reg_ack         (pins.reg_ack),
    .reg_rdata       (pins.reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // Both half periods are whole picoseconds, so 909 ps stays exact.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) pins.clk = 1'b1;
      #(high_ns) pins.clk = 1'b0;
    end
  end

  // The register clock starts at an unrelated phase.
  initial begin
    #(3.14159);
    forever #(5.0) pins.reg_clk = ~pins.reg_clk;
  end

  // Outputs are sampled and inputs driven at the falling edge, half a period
  // from the edge that samples them.
  always @(negedge pins.clk) bench.on_falling_edge();
  always @(posedge pins.clk) bench.on_rising_edge();
  always @(negedge pins.reg_clk) bench.on_register_edge();

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
