`ifndef DDC_DUT
`define DDC_DUT ddc_slice
`endif

module ddc_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ddc_bench_pkg::*;

  if (ddc_reference_pkg::KERNEL_SIZE != 7 && ddc_reference_pkg::KERNEL_SIZE != 9) begin : g_kernel_size_check
    $fatal(1, "bench: DDC_KERNEL_SIZE %0d is neither 7 nor 9", ddc_reference_pkg::KERNEL_SIZE);
  end

  ddc_slice_if pins ();
  logic [15:0] scan_out;
  ddc_bench    bench;
  real         period_ns = 0.909;

  // DUT INPUTS
  // The bench's class writes the interface, and module code copies every
  // input from it after each driving edge. A simulator that does not
  // re-evaluate logic after a class writes an interface signal would
  // otherwise leave a netlist's input gates stale.
  logic cov_valid_in;
  logic cov_sof_in;
  logic cov_sol_in;
  logic cov_eof_in;
  logic [9:0] cov_pixel_in;
  logic cap_valid_in;
  logic cap_sof_in;
  logic cap_sol_in;
  logic cap_eof_in;
  logic [9:0] cap_transmitted_in;
  logic [9:0] cap_reflected_in;
  logic rst_n_in;
  logic reg_rst_n_in;
  logic reg_req_in;
  logic reg_write_in;
  logic [15:0] reg_addr_in;
  logic [31:0] reg_wdata_in;

  // The level's design file names the top and its kernel size as defines.
  `DDC_DUT dut (
    .cov_valid       (cov_valid_in),
    .cov_sof         (cov_sof_in),
    .cov_sol         (cov_sol_in),
    .cov_eof         (cov_eof_in),
    .cov_pixel       (cov_pixel_in),
    .cap_valid       (cap_valid_in),
    .cap_sof         (cap_sof_in),
    .cap_sol         (cap_sol_in),
    .cap_eof         (cap_eof_in),
    .cap_transmitted (cap_transmitted_in),
    .cap_reflected   (cap_reflected_in),
    .clk             (pins.clk),
    .rst_n           (rst_n_in),
    .res_valid       (pins.res_valid),
    .res_word        (pins.res_word),
    .reg_clk         (pins.reg_clk),
    .reg_rst_n       (reg_rst_n_in),
    .reg_req         (reg_req_in),
    .reg_write       (reg_write_in),
    .reg_addr        (reg_addr_in),
    .reg_wdata       (reg_wdata_in),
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

  // The register clock starts at an unrelated phase, unless +reg_clk_cycles=N
  // locks its period to exactly N clk periods. Locked, it rises a quarter clk
  // period after a rising clk edge, so for an odd N as well as an even one
  // both of its edges stay about a quarter period clear of clk's.
  initial begin
    int     cycles;
    real    clock_ns, high_ns;
    longint low_ps, clock_ps, period_ps, high_ps;
    if ($value$plusargs("reg_clk_cycles=%d", cycles) && cycles > 0) begin
      if (!$value$plusargs("period_ns=%f", clock_ns)) clock_ns = 0.909;
      high_ns = $floor(clock_ns * 500.0 + 0.5) / 1000.0;
      low_ps = $rtoi((clock_ns - high_ns) * 1000.0 + 0.5);
      clock_ps = low_ps + $rtoi(high_ns * 1000.0 + 0.5);
      period_ps = cycles * clock_ps;
      high_ps = period_ps / 2;
      #((low_ps + 3 * clock_ps + clock_ps / 4) / 1000.0);
      forever begin
        pins.reg_clk = 1'b1;
        #(high_ps / 1000.0) pins.reg_clk = 1'b0;
        #((period_ps - high_ps) / 1000.0);
      end
    end else begin
      #(3.14159);
      forever #(5.0) pins.reg_clk = ~pins.reg_clk;
    end
  end

  // Outputs are sampled and inputs driven at the falling edge, half a period
  // from the edge that samples them.
  always @(negedge pins.clk) begin
    bench.on_falling_edge();
    copy_inputs();
  end

  always @(posedge pins.clk) bench.on_rising_edge();

  always @(posedge pins.reg_clk) bench.on_register_rise();

  always @(negedge pins.reg_clk) begin
    bench.on_register_edge();
    copy_inputs();
  end

  task automatic copy_inputs();
    cov_valid_in = pins.cov_valid;
    cov_sof_in = pins.cov_sof;
    cov_sol_in = pins.cov_sol;
    cov_eof_in = pins.cov_eof;
    cov_pixel_in = pins.cov_pixel;
    cap_valid_in = pins.cap_valid;
    cap_sof_in = pins.cap_sof;
    cap_sol_in = pins.cap_sol;
    cap_eof_in = pins.cap_eof;
    cap_transmitted_in = pins.cap_transmitted;
    cap_reflected_in = pins.cap_reflected;
    rst_n_in = pins.rst_n;
    reg_rst_n_in = pins.reg_rst_n;
    reg_req_in = pins.reg_req;
    reg_write_in = pins.reg_write;
    reg_addr_in = pins.reg_addr;
    reg_wdata_in = pins.reg_wdata;
  endtask

  initial copy_inputs();

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
