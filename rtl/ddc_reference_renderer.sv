// Reference renderer: symmetric kernel sum per channel, then gain, offset, rounding and clip.
module ddc_reference_renderer #(
  parameter int KERNEL_SIZE = 7
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         window_valid,
  input  logic [489:0] window,
  input  logic [239:0] coefficients,
  input  logic [11:0]  gain_t,
  input  logic [11:0]  gain_r,
  input  logic [10:0]  offset_t,
  input  logic [10:0]  offset_r,
  output logic         reference_valid,
  output logic [9:0]   reference_t,
  output logic [9:0]   reference_r
);

  // PARAMETERS

  localparam int GROUPS = (KERNEL_SIZE == 5) ? 6 : 10;
  localparam int GAIN_DIGITS = 7;                        // radix-4 digits of an unsigned gain
  localparam int SUM_WIDTH = 28;
  localparam int PRODUCT_WIDTH = 40;

  // Each gain Booth row stores its sign as an inverted top bit worth 2^28 at
  // its digit, and the seven digits are corrected by one bias row.
  localparam logic [PRODUCT_WIDTH-1:0] GAIN_BIAS = PRODUCT_WIDTH'(-(64'sd5461 <<< 28));

  // A 9x9 kernel needs a four-pixel apron and a second kernel macro, which
  // the slice does not have.
  if (KERNEL_SIZE != 5 && KERNEL_SIZE != 7) begin : g_kernel_size_check
    $fatal(1, "ddc_reference_renderer: KERNEL_SIZE %0d is not supported, use 5 or 7", KERNEL_SIZE);
  end

  function automatic int tap_group(input int row, input int column);
    int row_distance;
    int column_distance;
    int outer;
    int inner;
    row_distance = (row < 0) ? -row : row;
    column_distance = (column < 0) ? -column : column;
    outer = (row_distance > column_distance) ? row_distance : column_distance;
    inner = (row_distance > column_distance) ? column_distance : row_distance;
    return outer * (outer + 1) / 2 + inner;
  endfunction

  function automatic int group_width(input int group);
    int taps;
    taps = 0;
    for (int i = -3; i <= 3; i++) begin
      for (int j = -3; j <= 3; j++) begin
        if (tap_group(i, j) == group) begin
          taps++;
        end
      end
    end
    return $clog2(taps * 1023 + 1);
  endfunction

  // VALID PIPELINE

  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      valid_s3 <= window_valid;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      reference_valid <= valid_s6;
    end
  end

  // CLOCK GATES

  logic clock_s3;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;

  ddc_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (clock_s3)
  );

  ddc_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .gated_clk (clock_s4)
  );

  ddc_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (valid_s4),
    .scan_en   (scan_en),
    .gated_clk (clock_s5)
  );

  ddc_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (valid_s5),
    .scan_en   (scan_en),
    .gated_clk (clock_s6)
  );

  ddc_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (valid_s6),
    .scan_en   (scan_en),
    .gated_clk (clock_s7)
  );

  // STAGE 3: GROUP SUMS

  logic [GROUPS-1:0][12:0] group_sum_s3;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int WIDTH = group_width(g);

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] sum_s3;

    always_comb begin
      sum = '0;
      for (int i = -3; i <= 3; i++) begin
        for (int j = -3; j <= 3; j++) begin
          if (tap_group(i, j) == g) begin
            sum = sum + WIDTH'(window[((i + 3) * 7 + j + 3) * 10 +: 10]);
          end
        end
      end
    end

    always_ff @(posedge clock_s3) begin
      sum_s3 <= sum;
    end

    assign group_sum_s3[g] = 13'(sum_s3);
  end

  // STAGES 4 AND 5: KERNEL SUM

  // Five 3:2 levels leave at most nine bits a column at edge 4.
  logic [1:0][SUM_WIDTH-1:0] kernel_sum;

  for (genvar channel = 0; channel < 2; channel++) begin : g_kernel
    logic [GROUPS-1:0][11:0] kernel;
    logic [GROUPS-1:0][13:0] group_value;

    for (genvar g = 0; g < GROUPS; g++) begin : g_operand
      assign kernel[g] = coefficients[120 * channel + 12 * g +: 12];
      assign group_value[g] = {1'b0, group_sum_s3[g]};
    end

    ddc_product_sum #(
      .PRODUCTS           (GROUPS),
      .MULTIPLIER_WIDTH   (12),
      .MULTIPLICAND_WIDTH (14),
      .WIDTH              (SUM_WIDTH),
      .LEVELS             (5)
    ) u_kernel_sum (
      .clock         (clock_s4),
      .multipliers   (kernel),
      .multiplicands (group_value),
      .sum           (kernel_sum[channel])
    );
  end

  logic [1:0][SUM_WIDTH-1:0] kernel_sum_s5;

  always_ff @(posedge clock_s5) begin
    kernel_sum_s5 <= kernel_sum;
  end

  // STAGE 6: GAIN PRODUCT

  logic [1:0][PRODUCT_WIDTH-1:2] product_sum;
  logic [1:0][PRODUCT_WIDTH-1:2] product_carry;

  for (genvar channel = 0; channel < 2; channel++) begin : g_gain
    logic [14:0]                              gain;  // with the zero below its LSB
    logic [GAIN_DIGITS-1:0][SUM_WIDTH:0]      rows;
    logic [GAIN_DIGITS-1:0]                   negate;
    logic [GAIN_DIGITS-1:0][PRODUCT_WIDTH-1:0] words;

    assign gain = {2'b00, (channel == 0) ? gain_t : gain_r, 1'b0};

    for (genvar digit = 0; digit < GAIN_DIGITS; digit++) begin : g_row
      ddc_booth_row #(
        .WIDTH (SUM_WIDTH)
      ) u_booth (
        .multiplicand (kernel_sum_s5[channel]),
        .digit        (gain[2 * digit +: 3]),
        .row          (rows[digit]),
        .negate       (negate[digit])
      );

      // The negate bit of each digit rides in the two empty bits below the next row.
      if (digit == 0) begin : g_first
        assign words[digit] = PRODUCT_WIDTH'(rows[digit]);
      end else begin : g_next
        assign words[digit] = (PRODUCT_WIDTH'(rows[digit]) << (2 * digit))
                            | (PRODUCT_WIDTH'(negate[digit - 1]) << (2 * digit - 2));
      end
    end

    // With this pairing carry bits 1:0 are always zero, so sum bits 1:0 can
    // never produce a carry and neither word stores them.
    logic [PRODUCT_WIDTH-1:0] sum0;
    logic [PRODUCT_WIDTH-1:0] sum1;
    logic [PRODUCT_WIDTH-1:0] sum2;
    logic [PRODUCT_WIDTH-1:0] sum3;
    logic [PRODUCT_WIDTH-1:0] sum4;
    logic [PRODUCT_WIDTH-1:0] sum5;
    logic [PRODUCT_WIDTH:0]   carry0;
    logic [PRODUCT_WIDTH:0]   carry1;
    logic [PRODUCT_WIDTH:0]   carry2;
    logic [PRODUCT_WIDTH:0]   carry3;
    logic [PRODUCT_WIDTH:0]   carry4;
    logic [PRODUCT_WIDTH:0]   carry5;

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level1_0 (
      .a (words[0]), .b (words[1]), .c (words[3]), .carry_in (1'b0),
      .sum (sum0), .carry (carry0)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level1_1 (
      .a (words[2]), .b (words[4]), .c (words[5]), .carry_in (1'b0),
      .sum (sum1), .carry (carry1)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level2_0 (
      .a (sum0), .b (carry1[PRODUCT_WIDTH-1:0]), .c (words[6]), .carry_in (1'b0),
      .sum (sum2), .carry (carry2)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level2_1 (
      .a (carry0[PRODUCT_WIDTH-1:0]), .b (sum1), .c (GAIN_BIAS), .carry_in (1'b0),
      .sum (sum3), .carry (carry3)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level3 (
      .a (sum2), .b (carry2[PRODUCT_WIDTH-1:0]), .c (carry3[PRODUCT_WIDTH-1:0]), .carry_in (1'b0),
      .sum (sum4), .carry (carry4)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level4 (
      .a (sum4), .b (carry4[PRODUCT_WIDTH-1:0]), .c (sum3), .carry_in (1'b0),
      .sum (sum5), .carry (carry5)
    );

    assign product_sum[channel] = sum5[PRODUCT_WIDTH-1:2];
    assign product_carry[channel] = carry5[PRODUCT_WIDTH-1:2];
  end

  logic [1:0][PRODUCT_WIDTH-1:2] product_sum_s6;
  logic [1:0][PRODUCT_WIDTH-1:2] product_carry_s6;

  always_ff @(posedge clock_s6) begin
    product_sum_s6 <= product_sum;
    product_carry_s6 <= product_carry;
  end

  // STAGE 7: GAIN ADD, OFFSET, ROUND AND CLIP

  logic [1:0][9:0] reference;

  // The offset word carries the rounding half in bit 20.
  always_comb begin
    logic [PRODUCT_WIDTH-1:0] total;
    logic signed [18:0]       quotient;
    logic [10:0]              offset;
    for (int channel = 0; channel < 2; channel++) begin
      offset = (channel == 0) ? offset_t : offset_r;
      total = {product_sum_s6[channel], 2'b00}
            + {product_carry_s6[channel], 2'b00}
            + {{(PRODUCT_WIDTH - 32){offset[10]}}, offset, 1'b1, 20'b0};
      quotient = total[PRODUCT_WIDTH-1:21];
      if (quotient < 0) begin
        reference[channel] = '0;
      end else if (quotient > 1023) begin
        reference[channel] = '1;
      end else begin
        reference[channel] = quotient[9:0];
      end
    end
  end

  always_ff @(posedge clock_s7) begin
    reference_t <= reference[0];
    reference_r <= reference[1];
  end

endmodule
