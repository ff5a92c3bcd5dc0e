// Inferred and registered 18x18 products for the multiplier model check.
module mult18_pair (
  input  logic               clk,
  input  logic               ce,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  input  logic [17:0]        c,
  input  logic [17:0]        d,
  output logic signed [35:0] signed_product,
  output logic [35:0]        unsigned_product,
  output logic signed [35:0] registered_product,      // input and output registers
  output logic signed [35:0] pipelined_product        // input, pipeline and output registers
);

  assign signed_product = a * b;
  assign unsigned_product = c * d;

  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_registered (
    .clk(clk), .ce(ce), .a(a), .b(b), .p(registered_product)
  );

  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b1), .OUTPUT_REGISTER(1'b1)) u_pipelined (
    .clk(clk), .ce(ce), .a(a), .b(b), .p(pipelined_product)
  );

endmodule
