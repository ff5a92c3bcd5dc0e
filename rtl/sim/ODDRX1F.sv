// Simulation model of the ECP5 2:1 output register.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,                            // driven while SCLK is high
  input  logic D1,                            // driven while SCLK is low
  output logic Q
);

  logic first = 1'b0;
  logic second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) {first, second} <= '0;
    else     {first, second} <= {D0, D1};
  end

  assign Q = SCLK ? first : second;

endmodule
