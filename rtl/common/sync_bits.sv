// Two-flop synchronizer for levels.
module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] meta = '0;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
