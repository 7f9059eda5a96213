// Row of full adders that reduces three words to a sum word and a carry word.
module ddc_carry_save_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,  // weight-one bit placed in the empty carry LSB
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH:0]   carry
);

  assign sum = a ^ b ^ c;
  assign carry = {(a & b) | (a & c) | (b & c), carry_in};

endmodule
