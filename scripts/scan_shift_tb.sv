// Shifts random bits through every scan chain of the gate netlist and checks them at the scan outputs.
`timescale 1ns/1ps

// Another level's module is named by a define.
`ifndef DDC_DUT
`define DDC_DUT ddc_slice
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int EXTRA_BITS = 64;     // compared after each chain has filled
  localparam int MAX_BITS = 1024;

  // CLOCKS
  // Both clocks run at the shift period, in phase, as in the shift mode.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // DEVICE
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [71:0] res_word;
  wire         res_valid;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  `DDC_DUT dut (
    .clk(clk), .rst_n(1'b1), .reg_clk(reg_clk), .reg_rst_n(1'b1),
    .cov_valid(1'b0), .cov_sof(1'b0), .cov_sol(1'b0), .cov_eof(1'b0), .cov_pixel(10'd0),
    .cap_valid(1'b0), .cap_sof(1'b0), .cap_sol(1'b0), .cap_eof(1'b0),
    .cap_transmitted(10'd0), .cap_reflected(10'd0),
    .res_valid(res_valid), .res_word(res_word),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // SHIFT AND COMPARE
  bit sent [CHAIN_COUNT][MAX_BITS];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int longest;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    if (CHAIN_COUNT != 16)
      $fatal(1, "the chain table has %0d chains, the netlist 16 scan ports", CHAIN_COUNT);
    if (longest + EXTRA_BITS >= MAX_BITS)
      $fatal(1, "chain of %0d flops is longer than the bench allows", longest);

    // Bit k goes in before rising edge k + 1 and sits in the last flop after
    // edge k + length, where it is compared on the falling edge.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      sent[chain][0] = $urandom;
      scan_in[chain] = sent[chain][0];
    end
    for (int cycle = 1; cycle <= longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int first = cycle - CHAIN_LENGTH[chain];
        if (first >= 0) begin
          automatic logic expected = sent[chain][first] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                       chain, first, scan_out[chain], cycle, expected);
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = $urandom;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // SUMMARY
    begin
      automatic int passed = 0;
      automatic int failed = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        $display("chain %2d: %3d flops, %s, %0d bits compared, %0d wrong", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
                 compared[chain], mismatches[chain]);
        if (mismatches[chain] == 0 && compared[chain] > 0)
          passed++;
        else
          failed++;
      end
      $display("scan shift: %0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
