// Simulation model of the ECP5 edge clock synchronizer.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // STOP takes effect while the clock is low, so the output never gets a runt pulse
  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
