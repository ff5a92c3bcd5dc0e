// Block reads against a small word store: order, lock and held checks, reset status.
module tb_block_reader;
  logic clk = 1'b0, rst = 1'b1;
  logic block_ready, block_req, block_word_valid, block_done;
  logic [1:0] block_kind, block_set, block_status;
  logic [19:0] block_addr;
  logic [9:0] block_count;
  logic [35:0] block_word;
  logic set_locked, snapshot_held;
  logic host_req, host_ack, host_err;
  logic [19:0] host_addr;
  logic [35:0] host_rdata;
  int failures = 0, checks = 0;
  bit fault_order;

  block_reader dut (.*);

  always #4 clk = ~clk;

  // WORD STORE
  // Each word is its own address plus a marker; a read answers after three cycles,
  // or with err while refuse_reads is set.
  logic refuse_reads = 1'b0;
  logic [2:0] pending;
  logic [19:0] pending_addr;

  always_ff @(posedge clk) begin
    host_ack <= 1'b0;
    host_err <= 1'b0;
    if (rst) pending <= '0;
    else if (host_req) begin
      pending <= 3'd3;
      pending_addr <= host_addr;
    end else if (pending != 0) begin
      pending <= pending - 3'd1;
      if (pending == 3'd1) begin
        host_ack <= 1'b1;
        host_err <= refuse_reads;
        host_rdata <= {16'hA5A5, pending_addr ^ (fault_order ? 20'd1 : 20'd0)};
      end
    end
  end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic read_block(input logic [1:0] kind, input logic [19:0] addr, input int count,
                            input logic [1:0] want_status, input int want_words);
    int words = 0;
    logic [19:0] next = addr;
    @(negedge clk);
    check(block_ready, "ready before a request");
    block_kind = kind;
    block_set = 2'd1;
    block_addr = addr;
    block_count = 10'(count);
    block_req = 1'b1;
    @(negedge clk);
    block_req = 1'b0;
    while (!block_done) begin
      @(posedge clk);
      #1;
      if (block_word_valid) begin
        check(block_word == {16'hA5A5, next}, $sformatf("word %0d of kind %0d in order", words, kind));
        next++;
        words++;
      end
    end
    check(block_status == want_status, $sformatf("kind %0d status %0d, expected %0d", kind, block_status, want_status));
    check(words == want_words, $sformatf("kind %0d gave %0d words, expected %0d", kind, words, want_words));
  endtask

  initial begin
    fault_order = $test$plusargs("fault=order");
    block_req = 1'b0;
    set_locked = 1'b1;
    snapshot_held = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    read_block(2'd1, 20'h12345, 7, 2'd0, 7);      // sums, set locked
    set_locked = 1'b0;
    read_block(2'd1, 20'h00100, 3, 2'd1, 0);      // sums, set not locked
    read_block(2'd2, 20'h00200, 4, 2'd0, 4);      // record, any set
    snapshot_held = 1'b0;
    read_block(2'd3, 20'h00300, 2, 2'd2, 0);      // snapshot not held
    snapshot_held = 1'b1;
    refuse_reads = 1'b1;
    read_block(2'd3, 20'h00400, 5, 2'd3, 0);      // SRAM side in reset
    refuse_reads = 1'b0;
    read_block(2'd3, 20'h00500, 1, 2'd0, 1);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "tb_block_reader: %0d failures", failures);
    $finish;
  end
endmodule
