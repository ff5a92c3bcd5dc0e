// Signed and unsigned 18x18 products for the multiplier model check.
module mult18_pair (
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  input  logic [17:0]        c,
  input  logic [17:0]        d,
  output logic signed [35:0] signed_product,
  output logic [35:0]        unsigned_product
);

  assign signed_product = a * b;
  assign unsigned_product = c * d;

endmodule
