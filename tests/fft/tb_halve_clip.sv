module tb_halve_clip;
  logic signed [18:0] value;
  logic scaled;
  logic signed [17:0] result;
  fft_halve_clip dut (.value, .scaled, .result);
  function automatic logic signed [17:0] reference(input logic signed [18:0] v, input logic s);
    logic signed [18:0] floor_half;
    if (s) begin
      floor_half = v >>> 1;
      return 18'(floor_half + 19'(v[0] & v[1]));
    end
    if (v > 19'sd131071) return 18'sd131071;
    if (v < -19'sd131071) return -18'sd131071;
    return v[17:0];
  endfunction
  int errors = 0;
  initial begin
    for (int s = 0; s < 2; s++)
      for (int v = -262144; v < 262144; v++) begin
        value = 19'(v); scaled = 1'(s); #1;
        if (result !== reference(value, scaled)) begin
          if (errors < 5) $display("MISMATCH v=%0d s=%0d got %0d want %0d", v, s, result, reference(value, scaled));
          errors++;
        end
      end
    $display("halve_clip: %0d mismatches over every value", errors);
    if (errors != 0) $fatal(1, "halve_clip: FAIL");
    $finish;
  end
endmodule
