// Resets the gate netlist from an all-X start and checks that res_valid and reg_ack are never unknown afterwards.
`timescale 1ns/1ps

// Another level's module is named by a define.
`ifndef DDC_DUT
`define DDC_DUT ddc_slice
`endif

module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime REG_CLK_PERIOD = 10ns;
  localparam int RESET_EDGES = 4;     // reg_clk edges with both resets low
  localparam int RUN_CYCLES = 400;    // clk cycles after the release

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(REG_CLK_PERIOD / 3);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // DEVICE
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire  [15:0] scan_out;
  wire  [71:0] res_word;
  wire         res_valid;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  `DDC_DUT dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .cov_valid(1'b0), .cov_sof(1'b0), .cov_sol(1'b0), .cov_eof(1'b0), .cov_pixel(10'd0),
    .cap_valid(1'b0), .cap_sof(1'b0), .cap_sol(1'b0), .cap_eof(1'b0),
    .cap_transmitted(10'd0), .cap_reflected(10'd0),
    .res_valid(res_valid), .res_word(res_word),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // MONITOR
  // The retiming flop takes the reset at the first rising edge of its domain
  // and clears both outputs at the second, so checking starts once two edges
  // of each clock have passed.
  bit armed = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(string edge_name);
    if (!armed)
      return;
    samples++;
    if ($isunknown({res_valid, reg_ack})) begin
      if (unknown == 0)
        $display("%t: res_valid %b, reg_ack %b at a falling edge of %s (rst_n %b, reg_rst_n %b)",
                 $realtime, res_valid, reg_ack, edge_name, rst_n, reg_rst_n);
      unknown++;
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge reg_clk) sample("reg_clk");

  // RESET AND RUN
  initial begin
    $timeformat(-9, 3, " ns", 12);
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge reg_clk);
    join
    @(negedge clk);
    armed = 1'b1;

    repeat (RESET_EDGES - 2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset X check: %0d samples, %0d with res_valid or reg_ack unknown", samples, unknown);
    if (unknown != 0 || samples == 0)
      $error("res_valid or reg_ack was unknown after the reset took effect");
    $finish;
  end

endmodule
