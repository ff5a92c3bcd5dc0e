// Both links through the cell models, receivers and FIFOs into the aligner.
`timescale 1ps / 1ps
module tb_link_pair;
  import gomera_pkg::*;
  import link_test_pkg::sample_value;

  localparam int FRAME = 1000;
  localparam int LEAD = 20;

  // CLOCKS AND RESETS
  logic ref_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic rst_n = 1'b0;

  always #20000 ref_clk = !ref_clk;
  always #4000 dsp_clk = !dsp_clk;

  logic ref_rst, dsp_rst;

  reset_sync u_ref_rst (.clk(ref_clk), .arst(!rst_n), .rst(ref_rst));
  reset_sync u_dsp_rst (.clk(dsp_clk), .arst(!rst_n), .rst(dsp_rst));

  // RECEIVE LINK
  logic rx_clk_p, rx_frame_p, rx_sclk, rx_clock_ok, rx_rst, rx_locked, rx_overflow, rx_dsp_locked;
  logic [15:0] rx_data_p;
  logic [15:0][3:0] rx_nibble;
  logic [3:0] rx_frame_nibble;
  logic rx_valid, rx_ready;
  logic [32*RX_STREAMS+3:0] rx_word;

  link_driver #(.STREAMS(RX_STREAMS)) rx_drv (.clk_p(rx_clk_p), .data_p(rx_data_p), .frame_p(rx_frame_p));
  link_phy #(.LANES(16)) u_rx_phy (.clk_pin(rx_clk_p), .data_pin(rx_data_p), .frame_pin(rx_frame_p), .eclk(),
    .sclk(rx_sclk), .data_nibble(rx_nibble), .frame_nibble(rx_frame_nibble));
  clock_monitor u_rx_monitor (.ref_clk(ref_clk), .ref_rst(ref_rst), .link_clk(rx_sclk), .clock_ok(rx_clock_ok));
  reset_sync u_rx_rst (.clk(rx_sclk), .arst(!rst_n || !rx_clock_ok), .rst(rx_rst));
  link_receiver #(.STREAMS(RX_STREAMS)) u_rx (
    .sclk(rx_sclk), .sclk_rst(rx_rst), .data_nibble(rx_nibble), .frame_nibble(rx_frame_nibble),
    .locked(rx_locked), .overflow(rx_overflow), .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .out_ready(rx_ready), .out_valid(rx_valid), .out_word(rx_word), .dsp_locked(rx_dsp_locked));

  // TRANSMIT-REFERENCE LINK
  logic tx_clk_p, tx_frame_p, tx_sclk, tx_clock_ok, tx_rst, tx_locked, tx_overflow, tx_dsp_locked;
  logic [7:0] tx_data_p;
  logic [7:0][3:0] tx_nibble;
  logic [3:0] tx_frame_nibble;
  logic tx_valid, tx_ready;
  logic [32*TX_STREAMS+3:0] tx_word;

  link_driver #(.STREAMS(TX_STREAMS)) tx_drv (.clk_p(tx_clk_p), .data_p(tx_data_p), .frame_p(tx_frame_p));
  link_phy #(.LANES(8)) u_tx_phy (.clk_pin(tx_clk_p), .data_pin(tx_data_p), .frame_pin(tx_frame_p), .eclk(),
    .sclk(tx_sclk), .data_nibble(tx_nibble), .frame_nibble(tx_frame_nibble));
  clock_monitor u_tx_monitor (.ref_clk(ref_clk), .ref_rst(ref_rst), .link_clk(tx_sclk), .clock_ok(tx_clock_ok));
  reset_sync u_tx_rst (.clk(tx_sclk), .arst(!rst_n || !tx_clock_ok), .rst(tx_rst));
  link_receiver #(.STREAMS(TX_STREAMS)) u_tx (
    .sclk(tx_sclk), .sclk_rst(tx_rst), .data_nibble(tx_nibble), .frame_nibble(tx_frame_nibble),
    .locked(tx_locked), .overflow(tx_overflow), .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .out_ready(tx_ready), .out_valid(tx_valid), .out_word(tx_word), .dsp_locked(tx_dsp_locked));

  // ALIGNER
  logic out_valid, joined;
  sample_vector_t out_vector;

  aligner u_aligner (
    .clk(dsp_clk), .rst(dsp_rst), .skew_window(9'd64), .rx_link_up(1'b1),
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

  // OUTPUT CHECKER
  int unsigned last_rx = 0;
  bit          rx_seen = 1'b0;
  int          paired = 0;
  int          joined_starts = 0;
  int          rx_not_ok = 0;

  always @(posedge dsp_clk) begin
    if (out_valid && out_vector.rx_ok) begin
      if (rx_seen && out_vector.rx[0] != last_rx + 1)
        fail("no_stall", $sformatf("receive sample %0d follows %0d", out_vector.rx[0], last_rx));
      last_rx = out_vector.rx[0];
      rx_seen = 1'b1;
      if (out_vector.tx_ok) begin
        paired++;
        if (out_vector.tx[0] != out_vector.rx[0] || out_vector.tx[1] != sample_value(out_vector.tx[0], 1))
          fail("pairing", $sformatf("receive %0d paired with transmit %0d", out_vector.rx[0], out_vector.tx[0]));
        if (out_vector.frame_start) joined_starts++;
      end else if (out_vector.tx[0] != 0 || out_vector.tx[1] != 0) begin
        fail("zero_feed", "transmit fed while not joined");
      end
    end else if (out_valid && rx_seen) begin
      rx_not_ok++;
    end
  end

  task automatic wait_rx_samples(input int count);
    int unsigned target;
    target = rx_drv.n + count;
    wait (rx_drv.n >= target);
  endtask

  task automatic expect_joined_frames(input string name, input int frames, input int minimum);
    int first_count;
    first_count = joined_starts;
    wait_rx_samples(frames * FRAME);
    $display("%s: %0d joined frame starts in %0d frames", name, joined_starts - first_count, frames);
    if (joined_starts - first_count < minimum)
      fail("join", $sformatf("%s: %0d joined frame starts in %0d frames", name, joined_starts - first_count, frames));
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    $display("tb_link_pair: fault %s", fault);
    rx_drv.ppm = 100.0;
    tx_drv.ppm = -100.0;
    rx_drv.frame_len = FRAME;
    tx_drv.frame_len = FRAME;
    rx_drv.slip_bits = 5;
    tx_drv.slip_bits = 2;
    tx_drv.n = (fault == "tx_lags") ? FRAME - LEAD : LEAD;
    tx_drv.keep_time = 1'b1;
    rx_drv.keep_time = 1'b1;
    tx_drv.swap_lanes = fault == "tx_swap";

    #(1us);
    rst_n = 1'b1;
    rx_drv.enable = 1'b1;
    tx_drv.enable = 1'b1;
    expect_joined_frames("start", 4, 2);

    // Transmit clock stops for 5 us in mid-frame, receive runs on
    wait (rx_drv.n % FRAME == FRAME / 2);
    if (fault == "rx_stop") rx_drv.stop = 1'b1;
    else tx_drv.stop = 1'b1;
    #(5us);
    if (joined) fail("unjoin", "still joined with the transmit clock stopped");
    rx_drv.stop = 1'b0;
    tx_drv.stop = 1'b0;
    expect_joined_frames("after the transmit outage", 4, 2);

    if (rx_not_ok != 0 && fault != "rx_stop") fail("no_stall", $sformatf("%0d receive samples not ok", rx_not_ok));
    if (rx_overflow || tx_overflow) fail("overflow", "FIFO overflow");
    $display("tb_link_pair: %0d paired samples, %0d joined frame starts, %0d errors", paired, joined_starts, errors);
    if (errors != 0) $fatal(1, "tb_link_pair FAILED");
    $display("tb_link_pair PASSED");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "tb_link_pair: time-out");
  end

endmodule
