// Ripple adder whose every bit takes a four-input function through a CCU2C.
module fft_carry_chain #(
  parameter int WIDTH = 19,
  parameter logic [15:0] INIT = 16'h6A6A    // propagate over {d, c, b, a}
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic carry,
  output logic [WIDTH-1:0] sum
);

  // Each half of a CCU2C forms the propagate P = INIT[{d, c, b, a}] and
  // the generate G = INIT[{b, a}], then sum = P ^ carry and the carry out
  // is P ? carry : G. INIT[3:0] is therefore shared by P at c = d = 0 and
  // by G, so every caller chooses its inputs to keep the two equal.
  // The carry enters through an extra half at the bottom (P = 0, G = carry),
  // because a CCU2C carry input can only be driven from another CCU2C.

`ifdef SYNTHESIS

  localparam int HALVES = WIDTH + 1;
  localparam int CELLS = (HALVES + 1) / 2;
  localparam logic [15:0] FEED = 16'h00AA;

  logic [2*CELLS-1:0] in_a, in_b, in_c, in_d, out_s;
  logic [CELLS:0] chain;

  assign in_a = (2*CELLS)'({a, carry});
  assign in_b = (2*CELLS)'({b, 1'b0});
  assign in_c = (2*CELLS)'({c, 1'b0});

  always_comb begin
    in_d = '1;
    in_d[WIDTH:1] = d;
  end

  assign chain[0] = 1'b0;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    localparam logic [15:0] INIT0 = (i == 0) ? FEED : INIT;
    localparam logic [15:0] INIT1 = (2 * i + 1 < HALVES) ? INIT : 16'h0000;

    CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) u_cell (
      .CIN(chain[i]),
      .A0(in_a[2*i]), .B0(in_b[2*i]), .C0(in_c[2*i]), .D0(in_d[2*i]),
      .A1(in_a[2*i+1]), .B1(in_b[2*i+1]), .C1(in_c[2*i+1]), .D1(in_d[2*i+1]),
      .S0(out_s[2*i]), .S1(out_s[2*i+1]),
      .COUT(chain[i+1])
    );
  end

  assign sum = out_s[WIDTH:1];

`else

  always_comb begin
    logic ripple, propagate;
    ripple = carry;
    for (int i = 0; i < WIDTH; i++) begin
      propagate = INIT[{d[i], c[i], b[i], a[i]}];
      sum[i] = propagate ^ ripple;
      ripple = propagate ? ripple : INIT[{2'b00, b[i], a[i]}];
    end
  end

`endif

endmodule

`ifdef SYNTHESIS
// CCU2C interface for elaboration. synth_ecp5 puts its own cell model in place.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
endmodule
`endif
