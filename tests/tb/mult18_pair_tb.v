`timescale 1ns / 1ps

module mult18_pair_tb;

  reg  clk = 1'b0;
  reg  ce;
  reg  signed [17:0] a, b;
  reg  [17:0] c, d;
  wire signed [35:0] signed_product, registered_product, pipelined_product;
  wire [35:0] unsigned_product;
  integer i, errors, registered_errors, pipelined_errors, checked;

  // BAD INPUTS
  // operand: the netlist sees one operand bit flipped on one cycle.
  // latency: the expected registered products come one clock enable late.
  reg [8*16-1:0] fault;
  reg signed [17:0] b_netlist;

  always @(*) b_netlist = (fault == "operand" && i == 700) ? b ^ 18'sd1 : b;

  mult18_pair dut (
    .clk(clk), .ce(ce), .a(a), .b(b_netlist), .c(c), .d(d),
    .signed_product(signed_product), .unsigned_product(unsigned_product),
    .registered_product(registered_product), .pipelined_product(pipelined_product)
  );

  // REFERENCE PIPELINE
  // Every register of the multiplier shares the clock enable.
  reg signed [17:0] a_in, b_in;
  reg signed [35:0] product, product_out, pipeline_out, late_out;
  reg signed [35:0] expected_registered, expected_pipelined;
  integer enables = 0;

  always @(posedge clk)
    if (ce) begin
      a_in <= a;
      b_in <= b;
      product <= a_in * b_in;
      product_out <= a_in * b_in;
      pipeline_out <= product;
      late_out <= pipeline_out;
      enables <= enables + 1;
    end

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    errors = 0;
    registered_errors = 0;
    pipelined_errors = 0;
    checked = 0;
    for (i = 0; i < 2000; i = i + 1) begin
      a = $random; b = $random; c = $random; d = $random;
      ce = (i < 8) || i == 700 || ($random % 5 != 0);
      if (i == 0) begin a = -18'sd131072; b = -18'sd131072; c = 18'h3FFFF; d = 18'h3FFFF; end
      if (i == 1) begin a = 18'sd131071; b = -18'sd131072; end
      #1;
      if (signed_product !== a * b || unsigned_product !== c * d) begin
        errors = errors + 1;
        if (errors < 5) $display("a %0d b %0d: %0d, c %0d d %0d: %0d", a, b, signed_product, c, d, unsigned_product);
      end
      #4 clk = 1'b1;
      #1;
      // The registers have no reset, so the first three enabled edges only fill them.
      if (enables > 3) begin
        checked = checked + 1;
        expected_registered = fault == "latency" ? pipeline_out : product_out;
        expected_pipelined = fault == "latency" ? late_out : pipeline_out;
        if (registered_product !== expected_registered) begin
          registered_errors = registered_errors + 1;
          if (registered_errors < 5) $display("cycle %0d: registered %0d expected %0d", i, registered_product, expected_registered);
        end
        if (pipelined_product !== expected_pipelined) begin
          pipelined_errors = pipelined_errors + 1;
          if (pipelined_errors < 5) $display("cycle %0d: pipelined %0d expected %0d", i, pipelined_product, expected_pipelined);
        end
      end
      #4 clk = 1'b0;
    end
    if (errors == 0 && registered_errors == 0 && pipelined_errors == 0 && checked > 1000)
      $display("PASS multiplier model: 2000 signed and unsigned products, %0d registered and pipelined", checked);
    else
      $display("FAIL multiplier model: %0d unregistered, %0d registered and %0d pipelined products wrong of %0d",
               errors, registered_errors, pipelined_errors, checked);
    $finish;
  end

endmodule
