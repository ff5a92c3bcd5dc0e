`timescale 1ns / 1ps

module mult18_pair_tb;

  reg  signed [17:0] a, b;
  reg  [17:0] c, d;
  wire signed [35:0] signed_product;
  wire [35:0] unsigned_product;
  integer i, errors;

  mult18_pair dut (.a(a), .b(b), .c(c), .d(d), .signed_product(signed_product),
                   .unsigned_product(unsigned_product));

  initial begin
    errors = 0;
    for (i = 0; i < 2000; i = i + 1) begin
      a = $random; b = $random; c = $random; d = $random;
      if (i == 0) begin a = -18'sd131072; b = -18'sd131072; c = 18'h3FFFF; d = 18'h3FFFF; end
      #1;
      if (signed_product !== a * b || unsigned_product !== c * d) begin
        errors = errors + 1;
        if (errors < 5) $display("a %0d b %0d: %0d, c %0d d %0d: %0d", a, b, signed_product, c, d, unsigned_product);
      end
    end
    if (errors == 0) $display("PASS multiplier model: 2000 signed and unsigned products");
    else $display("FAIL multiplier model: %0d of 2000 products wrong", errors);
    $finish;
  end

endmodule
