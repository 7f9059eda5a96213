interface ddc_slice_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b0;
  logic        cov_valid       = 1'b0;
  logic        cov_sof         = 1'b0;
  logic        cov_sol         = 1'b0;
  logic        cov_eof         = 1'b0;
  logic [9:0]  cov_pixel       = '0;
  logic        cap_valid       = 1'b0;
  logic        cap_sof         = 1'b0;
  logic        cap_sol         = 1'b0;
  logic        cap_eof         = 1'b0;
  logic [9:0]  cap_transmitted = '0;
  logic [9:0]  cap_reflected   = '0;
  logic        res_valid;
  logic [71:0] res_word;
  logic        reg_clk         = 1'b0;
  logic        reg_rst_n       = 1'b0;
  logic        reg_req         = 1'b0;
  logic        reg_write       = 1'b0;
  logic [15:0] reg_addr        = '0;
  logic [31:0] reg_wdata       = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

endinterface
