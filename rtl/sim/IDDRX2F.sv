// Simulation model of the ECP5 4:1 input gearbox.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,                            // oldest bit
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  // SAMPLING ON BOTH EDGES
  logic rise_bit = 1'b0;
  logic [3:0] history = '0;                   // [3] newest

  always @(posedge ECLK) begin
    rise_bit <= D;
  end

  // The falling edge completes a rise/fall pair, so the history moves by pairs
  // and the newest four bits are always two complete pairs at the SCLK edge.
  always @(negedge ECLK) begin
    history <= {D, rise_bit, history[3:2]};
  end

  // TRANSFER TO SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= history;
  end

  logic unused;
  assign unused = ALIGNWD;

endmodule
