// Radix-4 Booth partial product row with its sign folded into an inverted top bit.
module ddc_booth_row #(
  parameter int WIDTH = 14  // multiplicand width, two's complement
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [2:0]       digit,         // multiplier bits 2k+1, 2k and 2k-1
  output logic [WIDTH:0]   row,
  output logic             negate
);

  logic           select_one;
  logic           select_two;
  logic [WIDTH:0] magnitude;

  // DIGIT DECODE
  assign select_one = digit[1] ^ digit[0];
  assign select_two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
  assign negate = digit[2];

  // ROW SELECT
  assign magnitude = ({(WIDTH + 1){select_one}} & {multiplicand[WIDTH-1], multiplicand})
                   | ({(WIDTH + 1){select_two}} & {multiplicand, 1'b0});

  // The row is read as unsigned: row + negate - 2^WIDTH equals the digit times
  // the multiplicand, so the owner adds negate at the row's LSB and subtracts
  // 2^WIDTH once per row.
  assign row = {~(magnitude[WIDTH] ^ negate), magnitude[WIDTH-1:0] ^ {WIDTH{negate}}};

endmodule
