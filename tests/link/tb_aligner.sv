// Aligner testbench: join, unjoin, zero feed and no stall under rule R3.
`timescale 1ps / 1ps
module tb_aligner;
  import gomera_pkg::*;
  import link_test_pkg::sample_value;

  localparam int FRAME = 400;
  localparam int RX_WIDTH = 32 * RX_STREAMS + 4;
  localparam int TX_WIDTH = 32 * TX_STREAMS + 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4000 clk = !clk;

  // TRANSMIT AND RECEIVE FIFOS
  // Both are modelled as show-ahead queues. Inputs to the aligner change only
  // on the falling edge, and pops are taken from the values at the rising edge.
  logic [RX_WIDTH-1:0] rx_queue[$];
  logic [TX_WIDTH-1:0] tx_queue[$];
  logic rx_valid = 1'b0;
  logic tx_valid = 1'b0;
  logic [RX_WIDTH-1:0] rx_word = '0;
  logic [TX_WIDTH-1:0] tx_word = '0;
  logic rx_ready, tx_ready;
  logic [8:0] skew_window = 9'd64;

  logic out_valid, joined;
  sample_vector_t out_vector;

  aligner dut (
    .clk(clk), .rst(rst), .skew_window(skew_window), .rx_link_up(1'b1),
    .rx_valid(rx_valid), .rx_word(rx_word), .rx_ready(rx_ready),
    .tx_valid(tx_valid), .tx_word(tx_word), .tx_ready(tx_ready),
    .out_valid(out_valid), .out_vector(out_vector), .joined(joined)
  );

  string fault = "none";
  int    errors = 0;

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s: %s (t=%0t)", check, message, $time);
  endtask

  // PRODUCERS
  real         rate = 61.44 / 125.0;
  real         tx_ppm = 0.0;
  real         rx_phase = 0.0;
  real         tx_phase = 0.0;
  int unsigned rx_n = 0;
  int unsigned tx_m = 0;
  int          tx_lead = 10;
  bit          tx_enable = 1'b1;
  bit          tx_unlocked = 1'b0;
  bit          tx_drop_start = 1'b0;
  int          rx_pushed = 0;
  int          rx_max_depth = 0;
  bit          rx_popped, tx_popped;

  function automatic logic [RX_WIDTH-1:0] make_rx(input int unsigned n);
    logic [RX_WIDTH-1:0] w;
    w[RX_WIDTH-1 -: 4] = {2'b00, !(fault == "rx_unlocked" && n == 1000),
                          n % FRAME == ((fault == "rx_start_moved") ? 1 : 0)};
    for (int s = 0; s < RX_STREAMS; s++) w[32*(RX_STREAMS-1-s) +: 32] = sample_value(n, s);
    return w;
  endfunction

  function automatic logic [TX_WIDTH-1:0] make_tx(input int unsigned m);
    logic [TX_WIDTH-1:0] w;
    logic start;
    start = m % FRAME == 0 && !tx_drop_start && !tx_unlocked;
    w[TX_WIDTH-1 -: 4] = {2'b00, !tx_unlocked, start};
    w[TX_WIDTH-5 -: 32] = (fault == "tx_shift") ? m + 1 : m;
    w[TX_WIDTH-37 -: 32] = sample_value(m, 7);
    return w;
  endfunction

  always @(posedge clk) begin
    rx_popped = rx_valid && rx_ready;
    tx_popped = tx_valid && tx_ready;
  end

  always @(negedge clk) begin
    if (rx_popped) void'(rx_queue.pop_front());
    if (tx_popped) void'(tx_queue.pop_front());

    rx_phase += rate;
    if (rx_phase >= 1.0) begin
      rx_phase -= 1.0;
      rx_queue.push_back(make_rx(rx_n));
      rx_n++;
      rx_pushed++;
    end
    tx_phase += rate * (1.0 + tx_ppm * 1.0e-6);
    if (tx_phase >= 1.0) begin
      tx_phase -= 1.0;
      if (tx_enable) tx_queue.push_back(make_tx(tx_m));
      tx_m++;
    end

    if (!rst && rx_queue.size() > rx_max_depth) rx_max_depth = rx_queue.size();
    rx_valid = rx_queue.size() > 0 && !(fault == "rx_gated" && tx_queue.size() == 0);
    rx_word = rx_queue.size() > 0 ? rx_queue[0] : '0;
    tx_valid = tx_queue.size() > 0;
    tx_word = tx_queue.size() > 0 ? tx_queue[0] : '0;
  end

  // OUTPUT CHECKER
  int outputs = 0;
  int ok_samples = 0;
  int joined_starts = 0;
  int unsigned last_rx = 0;
  bit          slipped = 1'b0;                // transmit moved, pairing is checked again at the next start
  int unsigned slip_rx = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      logic [31:0] seen_tx0, seen_tx1;
      seen_tx0 = out_vector.tx[0];
      seen_tx1 = out_vector.tx[1];
      if (fault == "tx_present" && !out_vector.tx_ok) seen_tx0 = 32'h1;
      if (outputs > 0 && out_vector.rx[0] != last_rx + 1)
        fail("no_stall", $sformatf("receive sample %0d follows %0d", out_vector.rx[0], last_rx));
      last_rx = out_vector.rx[0];
      if (out_vector.frame_start != (out_vector.rx[0] % FRAME == 0)) fail("frame_start", "frame start tag moved");
      if (!out_vector.rx_ok) fail("rx_ok", "receive sample not ok");
      if (out_vector.frame_start && out_vector.rx[0] >= slip_rx) slipped = 1'b0;
      if (out_vector.tx_ok) begin
        ok_samples++;
        if (!slipped && (seen_tx0 != out_vector.rx[0] || seen_tx1 != sample_value(seen_tx0, 7)))
          fail("pairing", $sformatf("receive %0d paired with transmit %0d", out_vector.rx[0], seen_tx0));
        if (out_vector.frame_start) joined_starts++;
      end else if (seen_tx0 != 0 || seen_tx1 != 0) begin
        fail("zero_feed", $sformatf("transmit %h %h fed while not joined", seen_tx0, seen_tx1));
      end
      outputs++;
    end
  end

  // SEQUENCE TASKS
  task automatic run_samples(input int count);
    int unsigned target;
    target = rx_n + count;
    wait (rx_n >= target);
    @(posedge clk);
  endtask

  task automatic set_lead(input int lead);
    @(negedge clk);
    tx_lead = lead;
    tx_m = rx_n + lead;
    slipped = 1'b1;
    slip_rx = rx_n;
  endtask

  task automatic expect_join(input string name, input bit expected);
    int first_count;
    int frames_joined;
    first_count = joined_starts;
    run_samples(3 * FRAME);
    frames_joined = joined_starts - first_count;
    if (expected && frames_joined < 2)
      fail("join", $sformatf("%s: %0d joined frame starts in 3 frames", name, frames_joined));
    if (!expected && frames_joined != 0)
      fail("join", $sformatf("%s: joined %0d times outside the skew window", name, frames_joined));
    $display("%s: %0d joined frame starts in 3 frames", name, frames_joined);
  endtask

  // SEQUENCE
  initial begin
    int late;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    $display("tb_aligner: fault %s", fault);
    late = fault == "late_tx" ? 1 : 0;

    #(100ns);
    @(negedge clk) rst = 1'b0;
    repeat (10) @(negedge clk);
    rx_max_depth = 0;

    // Join at leads inside the window, never outside it
    set_lead(10 + 60 * late);
    expect_join("lead 10", 1'b1);
    set_lead(0);
    expect_join("lead 0", 1'b1);
    set_lead(64 + late);
    expect_join("lead 64", 1'b1);
    set_lead(65);
    expect_join("lead 65", 1'b0);
    set_lead(FRAME - 5);
    expect_join("transmit lagging 5", 1'b0);
    @(negedge clk) skew_window = 9'd256;
    set_lead(256);
    expect_join("lead 256 window 256", 1'b1);
    @(negedge clk) skew_window = 9'd0;
    set_lead(0);
    expect_join("lead 0 window 0", 1'b1);
    set_lead(1);
    expect_join("lead 1 window 0", 1'b0);
    @(negedge clk) skew_window = 9'd64;

    // Drift between the links
    tx_ppm = 100.0;
    set_lead(32);
    expect_join("lead 32 at +100 ppm", 1'b1);
    tx_ppm = -100.0;
    expect_join("lead 32 at -100 ppm", 1'b1);
    tx_ppm = 0.0;

    // Transmit outage in mid-frame: unjoin at once, rejoin after it ends
    set_lead(20);
    run_samples(3 * FRAME);
    while (rx_n % FRAME != FRAME / 2) run_samples(1);
    if (!joined) fail("join", "not joined before the outage");

    // The backlog queued during reset drains at only 62.5 - 61.44 M/s under the
    // two-cycle vector spacing, so the depth is measured from the outage on.
    rx_max_depth = 0;
    if (fault != "tx_stop_ignored") tx_enable = 1'b0;
    run_samples(100);
    if (joined) fail("unjoin", "still joined 100 samples into a transmit outage");
    if (rx_max_depth > 2) fail("no_stall", $sformatf("receive queue reached %0d words", rx_max_depth));
    run_samples(2 * FRAME);
    if (rx_max_depth > 2) fail("no_stall", $sformatf("receive queue reached %0d words", rx_max_depth));
    tx_enable = 1'b1;
    expect_join("after the outage", 1'b1);

    // Unlocked transmit words
    while (rx_n % FRAME != FRAME / 2) run_samples(1);
    tx_unlocked = 1'b1;
    run_samples(100);
    if (joined) fail("unjoin", "still joined with unlocked transmit words");
    tx_unlocked = 1'b0;
    expect_join("after unlocked words", 1'b1);

    // A missing transmit start unjoins at the receive start
    while (rx_n % FRAME != FRAME / 2) run_samples(1);
    tx_drop_start = 1'b1;
    run_samples(FRAME);
    tx_drop_start = 1'b0;
    if (joined) fail("unjoin", "still joined after a missing transmit start");
    expect_join("after a missing start", 1'b1);

    // Transmit slip while joined: unjoin at the next start, rejoin at the one after
    while (rx_n % FRAME != FRAME / 2) run_samples(1);
    set_lead(25);
    run_samples(FRAME / 2 + 5);
    if (joined) fail("unjoin", "still joined after the transmit link slipped");
    expect_join("after a slip", 1'b1);

    // Reset in mid-frame
    @(negedge clk) rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    outputs = 0;
    slipped = 1'b1;
    slip_rx = rx_n;
    expect_join("after reset", 1'b1);

    $display("tb_aligner: %0d outputs, %0d paired samples, receive queue max %0d, %0d errors",
             outputs, ok_samples, rx_max_depth, errors);
    if (errors != 0) $fatal(1, "tb_aligner FAILED");
    $display("tb_aligner PASSED");
    $finish;
  end

endmodule
