// Link lanes captured by IDDRX2F on the edge clock of the link.
module io_link #(
  parameter int LANES = 17
) (
  input  logic             link_clk,
  input  logic [LANES-1:0] lanes,
  output logic             eclk,
  output logic             sclk,
  output logic             parity
);

  ECLKSYNCB u_eclk (.ECLKI(link_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  logic [LANES-1:0][3:0] bits, bits_q;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    IDDRX2F u_in (.D(lanes[i]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                  .Q0(bits[i][0]), .Q1(bits[i][1]), .Q2(bits[i][2]), .Q3(bits[i][3]));
  end

  always_ff @(posedge sclk) begin
    bits_q <= bits;
    parity <= ^bits_q;
  end

endmodule
