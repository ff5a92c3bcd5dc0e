// Single-cycle pulse carried between clock domains by a toggle.
module toggle_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // Neither the toggle nor the synchronizer is reset, so a reset on one side
  // cannot create a false edge on the other. Pulses must be at least three
  // destination cycles apart, and a pulse that meets a reset on either side is lost.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  logic seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic toggle_dst;

  always_ff @(posedge src_clk) begin
    if (src_pulse && !src_rst) toggle <= ~toggle;
  end

  sync_bits #(.WIDTH(1)) u_sync (.clk(dst_clk), .d(toggle), .q(toggle_dst));

  always_ff @(posedge dst_clk) begin
    seen <= toggle_dst;
  end

  assign dst_pulse = (toggle_dst != seen) && !dst_rst;

endmodule
