// Sum of signed radix-4 Booth products, cut by one or two carry-save registers.
module ddc_product_sum #(
  parameter int PRODUCTS = 1,
  parameter int MULTIPLIER_WIDTH = 12,    // two's complement, Booth recoded
  parameter int MULTIPLICAND_WIDTH = 14,  // two's complement
  parameter int WIDTH = 28,               // of the sum, two's complement
  parameter int LEVELS = 5,               // 3:2 levels ahead of the first register
  parameter int LATER_LEVELS = 0          // 3:2 levels from the first to a second register
) (
  input  logic [(LATER_LEVELS > 0 ? 1 : 0):0]          clock,  // gated clocks of the carry-save registers, first in bit 0
  input  logic [PRODUCTS-1:0][MULTIPLIER_WIDTH-1:0]    multipliers,
  input  logic [PRODUCTS-1:0][MULTIPLICAND_WIDTH-1:0]  multiplicands,
  output logic [WIDTH-1:0]                             sum
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int EXTENDED_WIDTH = 2 * DIGITS;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  // BIT MATRIX

  // Digit k of every product puts one Booth row on columns 2k to 2k+ROW_WIDTH-1
  // and one negate bit on column 2k. Columns from WIDTH up are dropped. Each
  // row also carries +2^(ROW_WIDTH-1) at its digit, removed by one bias. A
  // bias bit on a column that holds two bits or more goes in at rank 0, where
  // the first full adder absorbs it. The others are added behind the
  // last carry-save register, so that no register bit is constant.
  function automatic logic [WIDTH-1:0] row_bias();
    logic [WIDTH-1:0] bias;
    bias = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bias = bias - (WIDTH'(PRODUCTS) << (2 * k + ROW_WIDTH - 1));
    end
    return bias;
  endfunction

  localparam logic [WIDTH-1:0] BIAS = row_bias();

  function automatic int rows_below(input int column, input int digit);
    int rows;
    rows = 0;
    for (int d = 0; d < digit; d++) begin
      if (column >= 2 * d && column < 2 * d + ROW_WIDTH) begin
        rows += PRODUCTS;
      end
    end
    return rows;
  endfunction

  function automatic int negate_bits(input int column);
    return (column % 2 == 0 && column / 2 < DIGITS) ? PRODUCTS : 0;
  endfunction

  function automatic int bias_bit(input int column);
    return (BIAS[column] && rows_below(column, DIGITS) + negate_bits(column) >= 2) ? 1 : 0;
  endfunction

  function automatic int column_height(input int column);
    return bias_bit(column) + rows_below(column, DIGITS) + negate_bits(column);
  endfunction

  function automatic int column_start(input int column);
    int position;
    position = 0;
    for (int c = 0; c < column; c++) begin
      position += column_height(c);
    end
    return position;
  endfunction

  function automatic logic [8*WIDTH-1:0] matrix_heights();
    logic [8*WIDTH-1:0] heights;
    for (int c = 0; c < WIDTH; c++) begin
      heights[8 * c +: 8] = 8'(column_height(c));
    end
    return heights;
  endfunction

  function automatic logic [WIDTH-1:0] final_bias();
    logic [WIDTH-1:0] bias;
    bias = BIAS;
    for (int c = 0; c < WIDTH; c++) begin
      if (bias_bit(c) == 1) begin
        bias[c] = 1'b0;
      end
    end
    return bias;
  endfunction

  localparam int MATRIX_BITS = column_start(WIDTH);
  localparam logic [8*WIDTH-1:0] MATRIX_HEIGHTS = matrix_heights();
  localparam logic [WIDTH-1:0] FINAL_BIAS = final_bias();

  wire [MATRIX_BITS-1:0] matrix;

  for (genvar column = 0; column < WIDTH; column++) begin : g_bias
    if (bias_bit(column) == 1) begin : g_one
      localparam int POSITION = column_start(column);
      assign matrix[POSITION] = 1'b1;
    end
  end

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic [EXTENDED_WIDTH:0] multiplier;  // sign-extended, with the zero below its LSB

    assign multiplier = {EXTENDED_WIDTH'($signed(multipliers[p])), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [ROW_WIDTH-1:0] row;
      logic                 negate;

      ddc_booth_row #(
        .WIDTH (MULTIPLICAND_WIDTH)
      ) u_booth (
        .multiplicand (multiplicands[p]),
        .digit        (multiplier[2 * digit +: 3]),
        .row          (row),
        .negate       (negate)
      );

      for (genvar b = 0; b < ROW_WIDTH; b++) begin : g_bit
        localparam int COLUMN = 2 * digit + b;
        if (COLUMN < WIDTH) begin : g_kept
          localparam int POSITION = column_start(COLUMN) + bias_bit(COLUMN)
                                  + rows_below(COLUMN, digit) + p;
          assign matrix[POSITION] = row[b];
        end
      end

      localparam int NEGATE_POSITION = column_start(2 * digit) + bias_bit(2 * digit)
                                     + rows_below(2 * digit, DIGITS) + p;
      assign matrix[NEGATE_POSITION] = negate;
    end
  end

  // REDUCTION

  ddc_wallace_sum #(
    .WIDTH        (WIDTH),
    .LEVELS       (LEVELS),
    .LATER_LEVELS (LATER_LEVELS),
    .HEIGHTS      (MATRIX_HEIGHTS),
    .MATRIX_BITS  (MATRIX_BITS),
    .BIAS         (FINAL_BIAS)
  ) u_wallace (
    .clock  (clock),
    .matrix (matrix),
    .sum    (sum)
  );

endmodule
