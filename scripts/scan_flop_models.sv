// Behavioural models of the scan flops and the spare flops, with the output updated after the clock edge.
`timescale 1ns/1ps

// The kit's models update QN from a UDP in the same step as the clock, so in
// a zero-delay netlist a flop behind a deeper clock branch can take its
// neighbour's new value. These update through a nonblocking assignment.
module SDFHx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// SPARE FLOPS

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);
  always_ff @(posedge CLK) QN <= ~D;
endmodule
