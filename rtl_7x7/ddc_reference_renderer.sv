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

  localparam int RADIUS = 3;
  localparam int SIZE = 2 * RADIUS + 1;
  localparam int GROUPS = (RADIUS + 1) * (RADIUS + 2) / 2;
  localparam int SUM_WIDTH = 28;
  localparam int GAIN_DIGITS = 7;                        // radix-4 digits of an unsigned gain
  localparam int PRODUCT_WIDTH = 40;
  localparam int LEVELS_S4 = 3;                          // kernel 3:2 levels ahead of edge 4
  localparam int LEVELS_S5 = 6;                          // kernel 3:2 levels ahead of edge 5

  // Each gain Booth row stores its sign as an inverted top bit worth 2^28 at
  // its digit, and the seven digits are corrected by one bias row.
  localparam logic [PRODUCT_WIDTH-1:0] GAIN_BIAS = PRODUCT_WIDTH'(-(64'sd5461 <<< SUM_WIDTH));

  // The window, the streams and the line buffers are built for a 7x7 kernel.
  if (KERNEL_SIZE != SIZE) begin : g_kernel_size_check
    $fatal(1, "ddc_reference_renderer: KERNEL_SIZE %0d is not supported, use 7", KERNEL_SIZE);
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
    for (int i = -RADIUS; i <= RADIUS; i++) begin
      for (int j = -RADIUS; j <= RADIUS; j++) begin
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
  logic valid_s7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      valid_s3 <= window_valid;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      reference_valid <= valid_s7;
    end
  end

  // CLOCK GATES

  logic clock_s3;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;
  logic clock_s8;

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

  ddc_clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (valid_s7),
    .scan_en   (scan_en),
    .gated_clk (clock_s8)
  );

  // STAGE 3: GROUP SUMS

  // The pre-add of up to eight 10-bit taps takes all of edge 3.

  logic [GROUPS-1:0][12:0] group_sum_s3;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int WIDTH = group_width(g);

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] sum_s3;

    always_comb begin
      sum = '0;
      for (int i = -RADIUS; i <= RADIUS; i++) begin
        for (int j = -RADIUS; j <= RADIUS; j++) begin
          if (tap_group(i, j) == g) begin
            sum = sum + WIDTH'(window[((i + RADIUS) * SIZE + j + RADIUS) * 10 +: 10]);
          end
        end
      end
    end

    always_ff @(posedge clock_s3) begin
      sum_s3 <= sum;
    end

    assign group_sum_s3[g] = 13'(sum_s3);
  end

  // STAGES 4 TO 6: KERNEL SUM

  // Edge 4 holds the Booth rows after three 3:2 levels (at most 19 bits a
  // column), edge 5 after six more (at most three), and edge 6 the 28-bit
  // sum after the last level and the carry-propagate add. The cuts sit where
  // the 9x9 renderer has them, so every stage keeps its edge.
  logic [1:0][SUM_WIDTH-1:0] kernel_sum;

  for (genvar channel = 0; channel < 2; channel++) begin : g_kernel
    logic [GROUPS-1:0][11:0] kernel;
    logic [GROUPS-1:0][13:0] group_value;

    for (genvar g = 0; g < GROUPS; g++) begin : g_operand
      assign kernel[g] = coefficients[12 * GROUPS * channel + 12 * g +: 12];
      assign group_value[g] = {1'b0, group_sum_s3[g]};
    end

    ddc_product_sum #(
      .PRODUCTS           (GROUPS),
      .MULTIPLIER_WIDTH   (12),
      .MULTIPLICAND_WIDTH (14),
      .WIDTH              (SUM_WIDTH),
      .LEVELS             (LEVELS_S4),
      .LATER_LEVELS       (LEVELS_S5)
    ) u_kernel_sum (
      .clock         ({clock_s5, clock_s4}),
      .multipliers   (kernel),
      .multiplicands (group_value),
      .sum           (kernel_sum[channel])
    );
  end

  logic [1:0][SUM_WIDTH-1:0] kernel_sum_s6;

  always_ff @(posedge clock_s6) begin
    kernel_sum_s6 <= kernel_sum;
  end

  // STAGE 7: GAIN PRODUCT AND OFFSET IN CARRY-SAVE

  // Seven gain Booth rows, the bias and the offset go through four 3:2 levels
  // to one sum and one carry word at edge 7.

  logic [1:0][PRODUCT_WIDTH-1:2] product_sum;
  logic [1:0][PRODUCT_WIDTH-1:3] product_carry;

  for (genvar channel = 0; channel < 2; channel++) begin : g_gain
    logic [14:0]                               gain;  // with the zero below its LSB
    logic [10:0]                               offset;
    logic [GAIN_DIGITS-1:0][SUM_WIDTH:0]       rows;
    logic [GAIN_DIGITS-1:0]                    negate;
    logic [GAIN_DIGITS-1:0][PRODUCT_WIDTH-1:0] words;
    logic [PRODUCT_WIDTH-1:0]                  offset_word;

    assign gain = {2'b00, (channel == 0) ? gain_t : gain_r, 1'b0};
    assign offset = (channel == 0) ? offset_t : offset_r;

    for (genvar digit = 0; digit < GAIN_DIGITS; digit++) begin : g_row
      ddc_booth_row #(
        .WIDTH (SUM_WIDTH)
      ) u_booth (
        .multiplicand (kernel_sum_s6[channel]),
        .digit        (gain[2 * digit +: 3]),
        .row          (rows[digit]),
        .negate       (negate[digit])
      );

      // The negate bit of each digit rides in the two empty bits below the
      // next row. The top digit is never negative.
      if (digit == 0) begin : g_first
        assign words[digit] = PRODUCT_WIDTH'(rows[digit]);
      end else begin : g_next
        assign words[digit] = (PRODUCT_WIDTH'(rows[digit]) << (2 * digit))
                            | (PRODUCT_WIDTH'(negate[digit - 1]) << (2 * digit - 2));
      end
    end

    // The offset row carries the rounding half in bit 20.
    assign offset_word = {{(PRODUCT_WIDTH - 32){offset[10]}}, offset, 1'b1, 20'b0};

    // Nine rows in four 3:2 levels
    logic [PRODUCT_WIDTH-1:0] sum0;
    logic [PRODUCT_WIDTH-1:0] sum1;
    logic [PRODUCT_WIDTH-1:0] sum2;
    logic [PRODUCT_WIDTH-1:0] sum3;
    logic [PRODUCT_WIDTH-1:0] sum4;
    logic [PRODUCT_WIDTH-1:0] sum5;
    logic [PRODUCT_WIDTH-1:0] sum6;
    logic [PRODUCT_WIDTH:0]   carry0;
    logic [PRODUCT_WIDTH:0]   carry1;
    logic [PRODUCT_WIDTH:0]   carry2;
    logic [PRODUCT_WIDTH:0]   carry3;
    logic [PRODUCT_WIDTH:0]   carry4;
    logic [PRODUCT_WIDTH:0]   carry5;
    logic [PRODUCT_WIDTH:0]   carry6;

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level1_0 (
      .a (words[0]), .b (words[1]), .c (words[3]), .carry_in (1'b0),
      .sum (sum0), .carry (carry0)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level1_1 (
      .a (words[2]), .b (words[4]), .c (words[5]), .carry_in (1'b0),
      .sum (sum1), .carry (carry1)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level1_2 (
      .a (words[6]), .b (GAIN_BIAS), .c (offset_word), .carry_in (1'b0),
      .sum (sum2), .carry (carry2)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level2_0 (
      .a (sum0), .b (carry1[PRODUCT_WIDTH-1:0]), .c (sum2), .carry_in (1'b0),
      .sum (sum3), .carry (carry3)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level2_1 (
      .a (carry0[PRODUCT_WIDTH-1:0]), .b (sum1), .c (carry2[PRODUCT_WIDTH-1:0]), .carry_in (1'b0),
      .sum (sum4), .carry (carry4)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level3 (
      .a (sum3), .b (carry3[PRODUCT_WIDTH-1:0]), .c (sum4), .carry_in (1'b0),
      .sum (sum5), .carry (carry5)
    );

    ddc_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_level4 (
      .a (sum5), .b (carry5[PRODUCT_WIDTH-1:0]), .c (carry4[PRODUCT_WIDTH-1:0]), .carry_in (1'b0),
      .sum (sum6), .carry (carry6)
    );

    // With this pairing carry bits 2:0 are always zero, so sum bits 1:0 can
    // never produce a carry and neither word stores them.
    assign product_sum[channel] = sum6[PRODUCT_WIDTH-1:2];
    assign product_carry[channel] = carry6[PRODUCT_WIDTH-1:3];
  end

  logic [1:0][PRODUCT_WIDTH-1:2] product_sum_s7;
  logic [1:0][PRODUCT_WIDTH-1:3] product_carry_s7;

  always_ff @(posedge clock_s7) begin
    product_sum_s7 <= product_sum;
    product_carry_s7 <= product_carry;
  end

  // STAGE 8: GAIN ADD, ROUND AND CLIP

  // One 40-bit add, the shift by 21 and the clip to 0..1023

  logic [1:0][9:0] reference;

  always_comb begin
    logic [PRODUCT_WIDTH-1:0] total;
    logic signed [PRODUCT_WIDTH-22:0] quotient;
    for (int channel = 0; channel < 2; channel++) begin
      total = {product_sum_s7[channel], 2'b00} + {product_carry_s7[channel], 3'b000};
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

  always_ff @(posedge clock_s8) begin
    reference_t <= reference[0];
    reference_r <= reference[1];
  end

endmodule
