// Kernel bank of both channels in one macro, with the coefficient load at frame start and the table bus access.
module ddc_kernel_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         frame_start_s1,
  input  logic [5:0]   focus,
  input  logic         table_request,
  input  logic [1:0]   table_select,
  input  logic         table_write,
  input  logic [5:0]   table_row,
  input  logic [255:0] table_write_data,
  output logic [255:0] kernel_read_data,
  output logic [239:0] coefficients
);

  localparam logic [1:0] SELECT_KERNEL = 2'd0;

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
  // The read is sampled at edge 4, three edges inside the busy interval, so
  // no table access can reach the macro at the same edge. The first window
  // needs the coefficients lines later.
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
  // The load owns the address and the write enable in its read cycle, so
  // only the chip enable waits for table_request, which comes from the input
  // pins late in the cycle. The busy interval keeps table accesses off the
  // load edge.
  assign table_access = table_request && table_select == SELECT_KERNEL;

  assign chip_enable  = table_access || load_read_s3;
  assign write_enable = table_write && !load_read_s3;
  assign address      = load_read_s3 ? focus : table_row;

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
  // Transmitted in bits 119:0 and reflected in bits 239:120. Row bits 255:240
  // are kept for the register port only.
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
