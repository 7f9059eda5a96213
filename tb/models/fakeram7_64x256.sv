// Simulation model of the fakeram7_64x256 macro at its pins.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Read data is defined only after a read cycle, so a write or idle cycle
  // leaves X on rd_out. An unknown enable also spoils the addressed word.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

    if (ce_in === 1'b1 && we_in === 1'b1)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      memory[addr_in] <= 'x;
  end

endmodule
