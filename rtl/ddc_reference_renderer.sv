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
  localparam int DIGITS = 6;                             // radix-4 digits of a coefficient
  localparam int GAIN_DIGITS = 7;                        // radix-4 digits of an unsigned gain
  localparam int SUM_WIDTH = 28;
  localparam int PRODUCT_WIDTH = 40;

  // Each Booth row stores its sign as an inverted top bit worth 2^14 (kernel)
  // or 2^28 (gain) at its digit, so each sum carries one constant bias.
  localparam logic [SUM_WIDTH-1:0] KERNEL_BIAS = SUM_WIDTH'(-GROUPS * 1365 * (1 << 14));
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

  // Digit k of every coefficient puts one Booth row on columns 2k to 2k+14 and
  // one negate bit on column 2k. A bias bit on a column that has rows goes in
  // at rank 0, where the first full adder absorbs it. The others are added
  // behind the carry-save register, so that no register bit is constant.
  function automatic int rows_below(input int column, input int digit);
    int rows;
    rows = 0;
    for (int d = 0; d < digit; d++) begin
      if (column >= 2 * d && column <= 2 * d + 14) begin
        rows += GROUPS;
      end
    end
    return rows;
  endfunction

  function automatic int bias_bit(input int column);
    return (KERNEL_BIAS[column] && rows_below(column, DIGITS) > 0) ? 1 : 0;
  endfunction

  function automatic int column_height(input int column);
    int negate_bits;
    negate_bits = (column % 2 == 0 && column / 2 < DIGITS) ? GROUPS : 0;
    return bias_bit(column) + rows_below(column, DIGITS) + negate_bits;
  endfunction

  function automatic int column_start(input int column);
    int position;
    position = 0;
    for (int c = 0; c < column; c++) begin
      position += column_height(c);
    end
    return position;
  endfunction

  function automatic logic [8*SUM_WIDTH-1:0] matrix_heights();
    logic [8*SUM_WIDTH-1:0] heights;
    for (int c = 0; c < SUM_WIDTH; c++) begin
      heights[8 * c +: 8] = 8'(column_height(c));
    end
    return heights;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] final_bias();
    logic [SUM_WIDTH-1:0] bias;
    bias = KERNEL_BIAS;
    for (int c = 0; c < SUM_WIDTH; c++) begin
      if (bias_bit(c) == 1) begin
        bias[c] = 1'b0;
      end
    end
    return bias;
  endfunction

  localparam int MATRIX_BITS = column_start(SUM_WIDTH);
  localparam logic [8*SUM_WIDTH-1:0] MATRIX_HEIGHTS = matrix_heights();
  localparam logic [SUM_WIDTH-1:0] FINAL_BIAS = final_bias();

  logic [1:0][SUM_WIDTH-1:0] kernel_sum;

  for (genvar channel = 0; channel < 2; channel++) begin : g_kernel
    wire [MATRIX_BITS-1:0] matrix;

    for (genvar column = 0; column < SUM_WIDTH; column++) begin : g_bias
      if (bias_bit(column) == 1) begin : g_one
        localparam int POSITION = column_start(column);
        assign matrix[POSITION] = 1'b1;
      end
    end

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      for (genvar g = 0; g < GROUPS; g++) begin : g_row
        logic [12:0] coefficient;  // with the zero below its LSB
        logic [14:0] row;
        logic        negate;

        assign coefficient = {coefficients[120 * channel + 12 * g +: 12], 1'b0};

        ddc_booth_row #(
          .WIDTH (14)
        ) u_booth (
          .multiplicand ({1'b0, group_sum_s3[g]}),
          .digit        (coefficient[2 * digit +: 3]),
          .row          (row),
          .negate       (negate)
        );

        for (genvar b = 0; b < 15; b++) begin : g_bit
          localparam int COLUMN = 2 * digit + b;
          localparam int POSITION = column_start(COLUMN) + bias_bit(COLUMN) + rows_below(COLUMN, digit) + g;
          assign matrix[POSITION] = row[b];
        end

        localparam int NEGATE_POSITION = column_start(2 * digit) + bias_bit(2 * digit)
                                       + rows_below(2 * digit, DIGITS) + g;
        assign matrix[NEGATE_POSITION] = negate;
      end
    end

    // Five levels reduce the matrix to at most nine bits a column at edge 4.
    ddc_wallace_sum #(
      .WIDTH       (SUM_WIDTH),
      .LEVELS      (5),
      .HEIGHTS     (MATRIX_HEIGHTS),
      .MATRIX_BITS (MATRIX_BITS),
      .BIAS        (FINAL_BIAS)
    ) u_kernel_sum (
      .clock  (clock_s4),
      .matrix (matrix),
      .sum    (kernel_sum[channel])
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
