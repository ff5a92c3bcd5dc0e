// Link clock presence detector on the 25 MHz reference clock.
module clock_monitor #(
  parameter int LOST_CYCLES = 51,                    // 2.04 us of ref_clk
  parameter int RETURN_EDGES = 16
) (
  input  logic ref_clk,
  input  logic ref_rst,
  input  logic link_clk,
  output logic clock_ok
);

  // LINK CLOCK DIVIDER
  // Divided by 16 so that ref_clk samples it below the Nyquist rate, and never
  // reset because the link domain is held in reset while the clock is away.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge link_clk) begin
    divider <= divider + 1'b1;
  end

  // EDGE DETECTION
  logic divided;
  logic divided_last;
  logic edge_seen;

  sync_bits #(.WIDTH(1)) u_sync (.clk(ref_clk), .d(divider[3]), .q(divided));

  always_ff @(posedge ref_clk) begin
    divided_last <= divided;
  end

  assign edge_seen = divided != divided_last;

  // LOSS AND RETURN
  // The last divided edge can come up to 65 ns before the last link clock
  // edge, and its synchronizer adds 40 to 80 ns. One cycle over 2 us keeps the
  // declared loss between 2.0 and 2.2 us after the clock stops.
  logic [$clog2(LOST_CYCLES+1)-1:0]  silent;
  logic [$clog2(RETURN_EDGES+1)-1:0] edges;

  always_ff @(posedge ref_clk) begin
    if (ref_rst) begin
      silent <= '0;
      edges <= '0;
      clock_ok <= 1'b0;
    end else begin
      if (edge_seen) silent <= '0;
      else if (silent != LOST_CYCLES[$bits(silent)-1:0]) silent <= silent + 1'b1;

      if (!edge_seen && silent == LOST_CYCLES[$bits(silent)-1:0] - 1'b1) begin
        clock_ok <= 1'b0;
        edges <= '0;
      end else if (!clock_ok && edge_seen) begin
        if (edges == RETURN_EDGES[$bits(edges)-1:0] - 1'b1) clock_ok <= 1'b1;
        edges <= edges + 1'b1;
      end
    end
  end

endmodule
