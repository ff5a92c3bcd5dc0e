// Simulation model of the ECP5 2:1 input register.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,                            // bit sampled on the rising edge
  output logic Q1                             // bit sampled on the following falling edge
);

  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;
  logic rise_hold = 1'b0;

  always @(posedge SCLK) rise_bit <= D;
  always @(negedge SCLK) begin
    fall_bit <= D;
    rise_hold <= rise_bit;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q1, Q0} <= '0;
    else     {Q1, Q0} <= {fall_bit, rise_hold};
  end

endmodule
