// Wallace tree over a bit matrix, cut by one or two carry-save registers and finished by one carry-propagate add.
module ddc_wallace_sum #(
  parameter int                 WIDTH = 28,
  parameter int                 LEVELS = 5,            // 3:2 levels ahead of the first register
  parameter int                 LATER_LEVELS = 0,      // 3:2 levels from the first to a second register
  parameter logic [8*WIDTH-1:0] HEIGHTS = '0,          // bits in each column, one byte a column
  parameter int                 MATRIX_BITS = 1,       // sum of the heights
  parameter logic [WIDTH-1:0]   BIAS = '0              // constant added behind the last register
) (
  input  logic [(LATER_LEVELS > 0 ? 1 : 0):0] clock,   // gated clocks of the carry-save registers, first in bit 0
  input  logic [MATRIX_BITS-1:0]              matrix,  // column by column, column 0 first
  output logic [WIDTH-1:0]                    sum
);

  // Heights and positions of every level follow from HEIGHTS. In each column a
  // level packs its full-adder sums first, then the bits it passes on, then the
  // carries from the column below. Carries out of the top column are dropped.
  function automatic logic [8*WIDTH-1:0] level_heights(input int level);
    logic [8*WIDTH-1:0] current;
    logic [8*WIDTH-1:0] next;
    int                 here;
    int                 below;
    current = HEIGHTS;
    for (int l = 0; l < level; l++) begin
      for (int c = 0; c < WIDTH; c++) begin
        here = int'(current[8 * c +: 8]);
        below = (c > 0) ? int'(current[8 * (c - 1) +: 8]) : 0;
        next[8 * c +: 8] = 8'(here / 3 + here % 3 + below / 3);
      end
      current = next;
    end
    return current;
  endfunction

  function automatic int first_bit(input logic [8*WIDTH-1:0] heights, input int column);
    int position;
    position = 0;
    for (int c = 0; c < column; c++) begin
      position += int'(heights[8 * c +: 8]);
    end
    return position;
  endfunction

  localparam int ALL_LEVELS = LEVELS + LATER_LEVELS;
  localparam logic [8*WIDTH-1:0] REDUCED_HEIGHTS = level_heights(ALL_LEVELS);
  localparam int REDUCED_BITS = first_bit(REDUCED_HEIGHTS, WIDTH);

  if (first_bit(HEIGHTS, WIDTH) != MATRIX_BITS) begin : g_size_check
    $fatal(1, "ddc_wallace_sum: MATRIX_BITS %0d does not match the heights", MATRIX_BITS);
  end

  // CARRY-SAVE LEVELS

  for (genvar level = 0; level < ALL_LEVELS; level++) begin : g_level
    localparam logic [8*WIDTH-1:0] HERE = level_heights(level);
    localparam logic [8*WIDTH-1:0] NEXT = level_heights(level + 1);

    wire [first_bit(HERE, WIDTH)-1:0] bits;
    wire [first_bit(NEXT, WIDTH)-1:0] next_bits;

    if (level == 0) begin : g_first
      assign bits = matrix;
    end else if (level == LEVELS) begin : g_cut
      logic [first_bit(HERE, WIDTH)-1:0] stored_bits;

      always_ff @(posedge clock[0]) begin
        stored_bits <= g_level[level - 1].next_bits;
      end

      assign bits = stored_bits;
    end else begin : g_later
      assign bits = g_level[level - 1].next_bits;
    end

    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int HEIGHT = int'(HERE[8 * column +: 8]);
      localparam int ADDERS = HEIGHT / 3;
      localparam int FROM = first_bit(HERE, column);
      localparam int TO = first_bit(NEXT, column);
      localparam int ABOVE = (column + 1 < WIDTH) ? int'(HERE[8 * ((column + 1) % WIDTH) +: 8]) : 0;
      localparam int CARRY_TO = first_bit(NEXT, column + 1) + ABOVE / 3 + ABOVE % 3;

      for (genvar i = 0; i < ADDERS; i++) begin : g_adder
        wire a = bits[FROM + 3 * i];
        wire b = bits[FROM + 3 * i + 1];
        wire c = bits[FROM + 3 * i + 2];

        assign next_bits[TO + i] = a ^ b ^ c;

        if (column + 1 < WIDTH) begin : g_carry
          assign next_bits[CARRY_TO + i] = (a & b) | (a & c) | (b & c);
        end
      end

      for (genvar i = 3 * ADDERS; i < HEIGHT; i++) begin : g_pass
        assign next_bits[TO + i - 2 * ADDERS] = bits[FROM + i];
      end
    end
  end

  // CARRY-SAVE REGISTER

  logic [REDUCED_BITS-1:0] reduced_bits;

  always_ff @(posedge clock[LATER_LEVELS > 0 ? 1 : 0]) begin
    reduced_bits <= g_level[ALL_LEVELS - 1].next_bits;
  end

  // CARRY-PROPAGATE ADD

  wire [WIDTH-1:0] running_total [WIDTH + 1];

  assign running_total[0] = BIAS;

  for (genvar column = 0; column < WIDTH; column++) begin : g_final
    localparam int HEIGHT = int'(REDUCED_HEIGHTS[8 * column +: 8]);
    localparam int FROM = first_bit(REDUCED_HEIGHTS, column);

    logic [WIDTH-1:0] column_value;

    always_comb begin
      column_value = '0;
      for (int i = 0; i < HEIGHT; i++) begin
        column_value = column_value + (WIDTH'(reduced_bits[FROM + i]) << column);
      end
    end

    assign running_total[column + 1] = running_total[column] + column_value;
  end

  assign sum = running_total[WIDTH];

endmodule
