// Simulation model of the ECP5 bidirectional pad.
`timescale 1ps / 1ps
module BB (
  input  logic I,
  input  logic T,                             // high leaves the pad undriven
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
