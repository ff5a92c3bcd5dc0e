// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic arst,                          // active high, any domain
  output logic rst
);

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] stage = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge arst) begin
    if (arst) stage <= 2'b11;
    else      stage <= {stage[0], 1'b0};
  end

  assign rst = stage[1];

endmodule
