// Kernel bank with its coefficient load at frame start and the table bus access.
module ddc_kernel_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         frame_start_s1,
  input  logic [5:0]   focus,
  input  logic         table_request,
  input  logic         table_select,
  input  logic         table_write,
  input  logic [5:0]   table_row,
  input  logic [255:0] table_write_data,
  output logic [255:0] kernel_read_data,
  output logic [239:0] coefficients
);

  logic       frame_start_s2;
  logic       load_read_s3;      // SRAM read of the focus row, sampled at edge 4
  logic       load_capture_s4;
  logic       table_access;
  logic       chip_enable;
  logic       write_enable;
  logic [5:0] address;
  logic       sram_clock;
  logic       coefficient_clock;

  // LOAD SEQUENCE
  // The read is sampled at edge 4, not 3. A table access decided in the last
  // cycle before frame_open rises reaches the SRAM at edge 3, so an earlier
  // load would meet it. The first window needs the coefficients lines later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start_s2  <= 1'b0;
      load_read_s3    <= 1'b0;
      load_capture_s4 <= 1'b0;
    end else begin
      frame_start_s2  <= frame_start_s1;
      load_read_s3    <= frame_start_s2;
      load_capture_s4 <= load_read_s3;
    end
  end

  // SRAM ACCESS
  assign table_access = table_request && !table_select;
  assign chip_enable  = table_access || load_read_s3;
  assign write_enable = table_access && table_write;
  assign address      = table_access ? table_row : focus;

  ddc_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (sram_clock)
  );

  ddc_sram_64x256 u_sram (
    .clk          (sram_clock),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (table_write_data),
    .read_data    (kernel_read_data)
  );

  // COEFFICIENTS
  ddc_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (load_capture_s4),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    coefficients <= kernel_read_data[239:0];
  end

endmodule
