// Result word alignment and output register.
module ddc_result_packer (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               result_valid_s8,
  input  logic               result_valid_s9,
  input  logic               result_valid_s10,
  input  logic [2:0]         result_markers_s10,
  input  logic [9:0]         reference_t_s8,
  input  logic [9:0]         reference_r_s8,
  input  logic [9:0]         aligned_t_s8,
  input  logic [9:0]         aligned_r_s8,
  input  logic               defect_s10,
  input  logic [5:0]         context_s10,
  input  logic signed [10:0] residual_t_s10,
  input  logic signed [10:0] residual_r_s10,

  output logic               res_valid,
  output logic [71:0]        res_word
);

  logic [39:0] pixels_s9;   // REF_T, REF_R, A_T, A_R
  logic [39:0] pixels_s10;
  logic [71:0] word;
  logic        pixels_s9_clock;
  logic        pixels_s10_clock;
  logic        output_clock;

  // FIELD ALIGNMENT
  ddc_clock_gate u_pixels_s9_gate (
    .clk       (clk),
    .enable    (result_valid_s8),
    .scan_en   (scan_en),
    .gated_clk (pixels_s9_clock)
  );

  always_ff @(posedge pixels_s9_clock) begin
    pixels_s9 <= {reference_t_s8, reference_r_s8, aligned_t_s8, aligned_r_s8};
  end

  ddc_clock_gate u_pixels_s10_gate (
    .clk       (clk),
    .enable    (result_valid_s9),
    .scan_en   (scan_en),
    .gated_clk (pixels_s10_clock)
  );

  always_ff @(posedge pixels_s10_clock) begin
    pixels_s10 <= pixels_s9;
  end

  assign word = {result_markers_s10, defect_s10, context_s10, residual_t_s10, residual_r_s10, pixels_s10};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= result_valid_s10;
  end

  // The word is loaded with zeros when no result follows, and it is cleared
  // at the first edge of a reset together with res_valid, so it is zero in
  // every cycle in which res_valid is low.
  ddc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (result_valid_s10 || res_valid || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!reset_n || !result_valid_s10)
      res_word <= '0;
    else
      res_word <= word;
  end

endmodule
