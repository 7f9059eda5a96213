// Per-line residual and gradient sums that steer the aligner fractions.
module ddc_alignment_tracker (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               frame_start_s5,
  input  logic [4:0]         fraction_init_x_t,
  input  logic [4:0]         fraction_init_y_t,
  input  logic [4:0]         fraction_init_x_r,
  input  logic [4:0]         fraction_init_y_r,
  input  logic signed [3:0]  track_step_t,
  input  logic signed [3:0]  track_step_r,
  input  logic [30:0]        track_threshold,

  input  logic               result_valid_s9,
  input  logic               line_start_s9,
  input  logic               line_end_s9,
  input  logic signed [10:0] residual_t_s9,
  input  logic signed [10:0] residual_r_s9,
  input  logic signed [12:0] gradient_x_s9,
  input  logic signed [12:0] gradient_y_s9,

  output logic [4:0]         fraction_x_t,
  output logic [4:0]         fraction_y_t,
  output logic [4:0]         fraction_x_r,
  output logic [4:0]         fraction_y_r,
  output logic               fraction_load,
  output logic [4:0]         fraction_next_x_t,
  output logic [4:0]         fraction_next_y_t,
  output logic [4:0]         fraction_next_x_r,
  output logic [4:0]         fraction_next_y_r
);

  // Index order of the four sums and fractions: SX_T, SY_T, SX_R, SY_R.
  localparam int SUMS = 4;
  localparam int DIGITS = 6;   // radix-4 digits of the 11-bit residual
  localparam int ROWS = DIGITS + 3;

  // Each Booth row reads 2^13 high and each negative digit leaves out its
  // +1, so one constant row holds the correction of all six and the +1s.
  localparam logic [31:0] BOOTH_OFFSET = 32'(-(64'd1365 << 13));

  logic signed [10:0] residual [SUMS];
  logic signed [12:0] gradient [SUMS];
  logic [31:0]        rows [SUMS][ROWS];
  logic [31:0]        reduced_sum [SUMS];
  logic [31:0]        reduced_carry [SUMS];
  logic [31:0]        accumulator_sum [SUMS];    // the line sum in carry-save form
  logic [31:0]        accumulator_carry [SUMS];
  logic               clear_s9;
  logic               line_end_s10;
  logic               line_end_s11;
  logic signed [31:0] line_total [SUMS];
  logic               pending_valid;
  logic [4:0]         pending [SUMS];
  logic [4:0]         fraction [SUMS];
  logic [4:0]         fraction_init [SUMS];
  logic [4:0]         fraction_next [SUMS];
  logic signed [3:0]  step [SUMS];
  logic signed [6:0]  raised [SUMS];
  logic signed [6:0]  lowered [SUMS];
  logic               above [SUMS];
  logic               below [SUMS];
  logic               accumulator_clock;
  logic               total_clock;

  assign fraction_init[0] = fraction_init_x_t;
  assign fraction_init[1] = fraction_init_y_t;
  assign fraction_init[2] = fraction_init_x_r;
  assign fraction_init[3] = fraction_init_y_r;

  assign step[0] = track_step_t;
  assign step[1] = track_step_t;
  assign step[2] = track_step_r;
  assign step[3] = track_step_r;

  assign residual[0] = residual_t_s9;
  assign residual[1] = residual_t_s9;
  assign residual[2] = residual_r_s9;
  assign residual[3] = residual_r_s9;
  assign gradient[0] = gradient_x_s9;
  assign gradient[1] = gradient_y_s9;
  assign gradient[2] = gradient_x_s9;
  assign gradient[3] = gradient_y_s9;

  // A line starts from zero at its first pixel, and again at the edge that
  // takes its column-511 total.
  assign clear_s9 = line_start_s9 || line_end_s10;

  // CARRY-SAVE ACCUMULATION
  for (genvar n = 0; n < SUMS; n++) begin : g_sum
    logic [11:0] multiplier;
    logic [DIGITS-1:0] negate;
    logic [31:0] level1 [6];
    logic [31:0] level2 [4];
    logic [31:0] level3 [2];
    logic [32:0] carry3;
    logic [32:0] carry4;

    assign multiplier = {residual[n][10], residual[n]};

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [13:0] row;

      if (k == 0) begin : g_first
        ddc_booth_row #(.WIDTH(13)) u_booth (
          .multiplicand (gradient[n]),
          .digit        ({multiplier[1:0], 1'b0}),
          .row          (row),
          .negate       (negate[k])
        );
      end else begin : g_next
        ddc_booth_row #(.WIDTH(13)) u_booth (
          .multiplicand (gradient[n]),
          .digit        (multiplier[2*k+1:2*k-1]),
          .row          (row),
          .negate       (negate[k])
        );
      end

      assign rows[n][k] = 32'(row) << (2 * k);
    end

    always_comb begin
      rows[n][DIGITS] = BOOTH_OFFSET;
      for (int k = 0; k < DIGITS; k++)
        rows[n][DIGITS][2*k] = negate[k];
    end

    assign rows[n][DIGITS+1] = clear_s9 ? '0 : accumulator_sum[n];
    assign rows[n][DIGITS+2] = clear_s9 ? '0 : accumulator_carry[n];

    // nine rows to two in four levels
    for (genvar i = 0; i < 3; i++) begin : g_level1
      logic [32:0] carry;
      ddc_carry_save_adder #(.WIDTH(32)) u_adder (
        .a (rows[n][3*i]), .b (rows[n][3*i+1]), .c (rows[n][3*i+2]), .carry_in (1'b0),
        .sum (level1[2*i]), .carry (carry)
      );
      assign level1[2*i+1] = carry[31:0];
    end

    for (genvar i = 0; i < 2; i++) begin : g_level2
      logic [32:0] carry;
      ddc_carry_save_adder #(.WIDTH(32)) u_adder (
        .a (level1[3*i]), .b (level1[3*i+1]), .c (level1[3*i+2]), .carry_in (1'b0),
        .sum (level2[2*i]), .carry (carry)
      );
      assign level2[2*i+1] = carry[31:0];
    end

    ddc_carry_save_adder #(.WIDTH(32)) u_level3 (
      .a (level2[0]), .b (level2[1]), .c (level2[2]), .carry_in (1'b0),
      .sum (level3[0]), .carry (carry3)
    );
    assign level3[1] = carry3[31:0];

    ddc_carry_save_adder #(.WIDTH(32)) u_level4 (
      .a (level3[0]), .b (level3[1]), .c (level2[3]), .carry_in (1'b0),
      .sum (reduced_sum[n]), .carry (carry4)
    );
    assign reduced_carry[n] = carry4[31:0];
  end

  // The reset term keeps the gated bank reachable by the synchronous reset.
  ddc_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (result_valid_s9 || clear_s9 || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    for (int n = 0; n < SUMS; n++) begin
      if (!reset_n || !result_valid_s9) begin
        accumulator_sum[n]   <= '0;
        accumulator_carry[n] <= '0;
      end else begin
        accumulator_sum[n]   <= reduced_sum[n];
        accumulator_carry[n] <= reduced_carry[n];
      end
    end
  end

  // LINE TOTALS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_end_s10 <= 1'b0;
      line_end_s11 <= 1'b0;
    end else begin
      line_end_s10 <= line_end_s9;
      line_end_s11 <= line_end_s10;
    end
  end

  ddc_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (line_end_s10),
    .scan_en   (scan_en),
    .gated_clk (total_clock)
  );

  // Every product and the sum of a line fit in 32 bits, so the carry out of
  // bit 31 is dropped.
  always_ff @(posedge total_clock) begin
    for (int n = 0; n < SUMS; n++)
      line_total[n] <= accumulator_sum[n] + accumulator_carry[n];
  end

  // FRACTION UPDATE
  // The new fraction is registered first and committed at the next edge,
  // well inside the line blanking. A step of either sign can take the
  // fraction past either end, so both candidates are clipped at 0 and 31.
  function automatic logic [4:0] clip_fraction(logic signed [6:0] value);
    if (value < 0)
      return 5'd0;
    else if (value > 7'sd31)
      return 5'd31;
    else
      return value[4:0];
  endfunction

  always_comb begin
    for (int n = 0; n < SUMS; n++) begin
      raised[n]  = $signed({2'b00, fraction[n]}) + $signed({{3{step[n][3]}}, step[n]});
      lowered[n] = $signed({2'b00, fraction[n]}) - $signed({{3{step[n][3]}}, step[n]});
      above[n]   = $signed({line_total[n][31], line_total[n]}) > $signed({2'b00, track_threshold});
      below[n]   = $signed({line_total[n][31], line_total[n]}) < -$signed({2'b00, track_threshold});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      for (int n = 0; n < SUMS; n++)
        pending[n] <= 5'd16;
    end else begin
      pending_valid <= line_end_s11;
      for (int n = 0; n < SUMS; n++) begin
        if (line_end_s11 && above[n])
          pending[n] <= clip_fraction(raised[n]);
        else if (line_end_s11 && below[n])
          pending[n] <= clip_fraction(lowered[n]);
        else if (line_end_s11)
          pending[n] <= fraction[n];
      end
    end
  end

  // FRACTIONS
  // FRACTION_INIT is loaded at the edge after the cap_sof pixel reaches the
  // input register, so that pixel already uses it.
  assign fraction_load = frame_start_s5 || pending_valid;

  always_comb begin
    for (int n = 0; n < SUMS; n++)
      fraction_next[n] = frame_start_s5 ? fraction_init[n] : pending[n];
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SUMS; n++) begin
      if (!reset_n)
        fraction[n] <= 5'd16;
      else if (fraction_load)
        fraction[n] <= fraction_next[n];
    end
  end

  assign fraction_x_t      = fraction[0];
  assign fraction_y_t      = fraction[1];
  assign fraction_x_r      = fraction[2];
  assign fraction_y_r      = fraction[3];
  assign fraction_next_x_t = fraction_next[0];
  assign fraction_next_y_t = fraction_next[1];
  assign fraction_next_x_r = fraction_next[2];
  assign fraction_next_y_r = fraction_next[3];

endmodule
