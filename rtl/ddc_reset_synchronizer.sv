// Reset synchronizer with asynchronous assertion and two-flop release.
module ddc_reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic release_first_n;  // low once the first flop has seen the release

  // The cells have only an inverted output, so the first flop is cleared and
  // samples a constant 1, and the second is set and samples the first flop's
  // QN. Each then inverts once, and reset_n rises at the second edge after the
  // release with no inverter between the two.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (release_first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (release_first_n),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (reset_n)
  );

endmodule
