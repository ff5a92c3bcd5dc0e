// Simulation model of the ECP5 edge clock divider (DIV "2.0" and "4.0").
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int HALF = (DIV == "4.0") ? 2 : 1;

  logic [1:0] count = '0;
  logic       out = 1'b0;

  initial begin
    if (DIV != "2.0" && DIV != "4.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count <= '0;
      out <= 1'b0;
    end else if (count == 2'(HALF - 1)) begin
      count <= '0;
      out <= !out;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign CDIVX = out;

  logic unused;
  assign unused = ALIGNWD;

endmodule
