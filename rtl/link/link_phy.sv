// Input cells of one source-synchronous sample link.
module link_phy #(
  parameter int LANES = 16
) (
  input  logic                  clk_pin,      // forwarded bit clock, positive pin of the pair
  input  logic [LANES-1:0]      data_pin,
  input  logic                  frame_pin,
  output logic                  eclk,
  output logic                  sclk,
  output logic [LANES-1:0][3:0] data_nibble,  // bit 0 oldest
  output logic [3:0]            frame_nibble
);

  // Only the positive pin of each LVDS pair appears here. The pad is given
  // IO_TYPE LVDS25 in the constraints and the tools add the complement pin.

  // CLOCKS

  ECLKSYNCB u_eclksync (
    .ECLKI(clk_pin),
    .STOP (1'b0),
    .ECLKO(eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI   (eclk),
    .RST    (1'b0),
    .ALIGNWD(1'b0),
    .CDIVX  (sclk)
  );

  // GEARBOXES
  for (genvar i = 0; i <= LANES; i++) begin : g_lane
    logic pin;
    logic [3:0] nibble;

    assign pin = (i == LANES) ? frame_pin : data_pin[i % LANES];

    IDDRX2F u_iddr (
      .D      (pin),
      .SCLK   (sclk),
      .ECLK   (eclk),
      .RST    (1'b0),
      .ALIGNWD(1'b0),
      .Q0     (nibble[0]),
      .Q1     (nibble[1]),
      .Q2     (nibble[2]),
      .Q3     (nibble[3])
    );

    if (i == LANES) begin : g_frame
      assign frame_nibble = nibble;
    end else begin : g_data
      assign data_nibble[i] = nibble;
    end
  end

endmodule
