// Reset synchronizer with asynchronous assertion, two-flop release and a synchronous output flop.
module ddc_reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic first_n;   // low while the pin is asserted
  logic second_n;  // high while the pin is asserted

  // The cells have only an inverted output, so each flop samples the QN of
  // the one before and the polarity alternates along the chain without an
  // inverter. The pin sets the first flop and clears the second.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (second_n)
  );

  // The asynchronous pins of the last flop are tied off, so the reset of the
  // domain starts and ends at a clock edge and is timed like any other path.
  DFFASRHQNx1_ASAP7_75t_R u_third (
    .CLK    (clk),
    .D      (second_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (reset_n)
  );

endmodule
