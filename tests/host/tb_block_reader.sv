// Block reads against a small word store and a history port: order, checks, reset status.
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
  logic history_ready, history_band;
  logic [9:0] history_address;
  logic [35:0] history_data;
  int failures = 0, checks = 0;
  bit fault_order, fault_latency;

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

  // HISTORY PORT
  // Address, memory and band select registered as in the detectors, so an
  // entry leaves three edges after its address. The fault adds a fourth.
  logic [9:0] read_address;
  logic [1:0] read_band;
  logic [35:0] memory_out [2];
  logic [35:0] history_late;

  function automatic logic [35:0] history_entry(input logic band, input logic [9:0] address);
    return {band, 15'h2B5A, 10'h0, address};
  endfunction

  always_ff @(posedge clk) begin
    read_address <= history_address;
    read_band <= {read_band[0], history_band};
    for (int b = 0; b < 2; b++) memory_out[b] <= history_entry(b[0], read_address);
    history_late <= memory_out[read_band[1]];
    history_data <= fault_latency ? history_late : memory_out[read_band[1]];
  end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [35:0] expected_word(input logic [1:0] kind, input logic [19:0] address);
    return kind == 2'd0 ? history_entry(block_set[0], address[9:0]) : {16'hA5A5, address};
  endfunction

  // Words until the status, checked against the store. drop_ready makes
  // history_ready fall that many cycles after the request (0: never).
  task automatic collect(input logic [1:0] kind, input logic [19:0] addr, input logic [1:0] want_status,
                         input int want_words, input int drop_ready);
    int words = 0, cycle = 0;
    logic [19:0] next = addr;
    while (!block_done) begin
      @(posedge clk);
      #1;
      cycle++;
      if (drop_ready != 0 && cycle == drop_ready) history_ready = 1'b0;
      if (block_word_valid) begin
        check(block_word == expected_word(kind, next), $sformatf("word %0d of kind %0d in order", words, kind));
        next++;
        words++;
      end
    end
    history_ready = 1'b1;
    check(block_status == want_status, $sformatf("kind %0d status %0d, expected %0d", kind, block_status, want_status));
    check(words == want_words, $sformatf("kind %0d gave %0d words, expected %0d", kind, words, want_words));
  endtask

  task automatic request(input logic [1:0] kind, input logic [1:0] set, input logic [19:0] addr,
                         input logic [9:0] count);
    block_kind = kind;
    block_set = set;
    block_addr = addr;
    block_count = count;
    block_req = 1'b1;
    @(negedge clk);
    block_req = 1'b0;
  endtask

  task automatic read_block(input logic [1:0] kind, input logic [1:0] set, input logic [19:0] addr, input int count,
                            input logic [1:0] want_status, input int want_words, input int drop_ready = 0);
    @(negedge clk);
    check(block_ready, "ready before a request");
    request(kind, set, addr, 10'(count));
    collect(kind, addr, want_status, want_words, drop_ready);
  endtask

  initial begin
    fault_order = $test$plusargs("fault=order");
    fault_latency = $test$plusargs("fault=latency");
    block_req = 1'b0;
    set_locked = 1'b1;
    snapshot_held = 1'b1;
    history_ready = 1'b1;
    history_band = 1'b0;
    history_address = '0;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    read_block(2'd1, 2'd1, 20'h12345, 7, 2'd0, 7);      // sums, set locked
    set_locked = 1'b0;
    read_block(2'd1, 2'd1, 20'h00100, 3, 2'd1, 0);      // sums, set not locked
    read_block(2'd2, 2'd1, 20'h00200, 4, 2'd0, 4);      // record, any set
    snapshot_held = 1'b0;
    read_block(2'd3, 2'd0, 20'h00300, 2, 2'd2, 0);      // snapshot not held
    snapshot_held = 1'b1;
    refuse_reads = 1'b1;
    read_block(2'd3, 2'd0, 20'h00400, 5, 2'd3, 0);      // SRAM side in reset
    refuse_reads = 1'b0;
    read_block(2'd3, 2'd0, 20'h00500, 1, 2'd0, 1);

    // history: both bands, one item, the last item, the largest count
    read_block(2'd0, 2'd1, 20'd700, 289, 2'd0, 289);
    read_block(2'd0, 2'd0, 20'd0, 1, 2'd0, 1);
    read_block(2'd0, 2'd1, 20'd1023, 1, 2'd0, 1);
    read_block(2'd0, 2'd0, 20'd735, 289, 2'd0, 289);
    read_block(2'd0, 2'd0, 20'd5, 0, 2'd0, 0);

    // history not ready: at the request, in mid-read, and in the tail after
    // the last word
    history_ready = 1'b0;
    read_block(2'd0, 2'd0, 20'd10, 20, 2'd3, 0);
    history_ready = 1'b1;
    read_block(2'd0, 2'd1, 20'd10, 20, 2'd3, 20, 9);
    read_block(2'd0, 2'd1, 20'd10, 20, 2'd3, 20, 24);
    read_block(2'd0, 2'd1, 20'd10, 20, 2'd0, 20);

    // host-domain reset in mid-read, then a request in the first cycle after
    @(negedge clk);
    request(2'd0, 2'd0, 20'd400, 100);
    repeat (30) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    check(!block_word_valid && !block_done, "no word or status during the reset");
    rst = 1'b0;
    check(block_ready, "ready in the first cycle after the reset");
    request(2'd0, 2'd1, 20'd900, 50);
    collect(2'd0, 20'd900, 2'd0, 50, 0);
    set_locked = 1'b1;
    read_block(2'd1, 2'd1, 20'h00600, 2, 2'd0, 2);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "tb_block_reader: %0d failures", failures);
    $finish;
  end
endmodule
