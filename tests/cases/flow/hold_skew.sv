// Register pairs on one clock and on the same clock delayed through fabric LUTs.
module hold_skew #(
  parameter int STAGES = 8,
  parameter int WIDTH = 32,
  parameter bit LATE_CAPTURE = 1'b1
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // CLOCK DELAY
  (* keep *) logic [STAGES:0] chain;

  assign chain[0] = clk;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buffer (.A(chain[s]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[s+1]));
  end

  // REGISTER PAIRS
  // With LATE_CAPTURE the capture register sees its clock edge after the
  // launch register's output has already changed, which is a hold violation.
  logic launch_clock, capture_clock;
  logic [WIDTH-1:0] launch, capture;

  assign launch_clock = LATE_CAPTURE ? clk : chain[STAGES];
  assign capture_clock = LATE_CAPTURE ? chain[STAGES] : clk;

  always_ff @(posedge launch_clock) launch <= {launch[WIDTH-2:0], d};
  always_ff @(posedge capture_clock) capture <= launch;
  always_ff @(posedge capture_clock) q <= ^capture;

endmodule

// The ECP5 LUT as the packer expects it, kept out of synthesis.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
