// Random valid and ready on both sides of the register slice; the words must come out in order.
module tb_skid_buffer;
  logic clk = 1'b0, rst = 1'b1;
  logic in_valid, in_ready, out_valid, out_ready;
  logic [15:0] in_data, out_data;
  logic [15:0] next_in, next_out;
  int errors = 0, words = 0;
  int unsigned seed = 1;
  bit drop_fault;

  skid_buffer #(.WIDTH(16)) dut (.*);

  always #5 clk = ~clk;

  initial begin
    drop_fault = $test$plusargs("fault=drop");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_in = 0;
    next_out = 0;
    in_valid = 0;
    out_ready = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (20000) begin
      @(posedge clk);
      if (in_valid && in_ready) next_in <= next_in + 1;
      if (out_valid && out_ready) begin
        if (out_data !== next_out) begin
          errors++;
          if (errors < 5) $display("FAIL order: got %0d expected %0d", out_data, next_out);
        end
        next_out <= next_out + 1;
        words++;
      end
    end
    if (words < 1000) begin
      $display("FAIL throughput: only %0d words", words);
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "skid_buffer: %0d errors", errors);
    $finish;
  end

  always @(negedge clk) begin
    in_valid = !rst && ($urandom % 4) != 0;
    in_data = (drop_fault && ($urandom % 500) == 0) ? next_in + 1 : next_in;
    out_ready = ($urandom % 3) != 0;
  end

endmodule
