`timescale 1ns / 1ps

// SRAM controller totals stream into the detectors, full frame size, drain at full rate.
module tb_totals_path;

  import gomera_pkg::*;

  localparam int BINS = 1024;
  localparam int FRAME_VALUES = BINS * VALUES_PER_BIN;
  localparam int WINDOWS = 5;
  localparam bit BLANK [WINDOWS] = '{0, 1, 0, 1, 0};     // one rx-invalid frame, no values
  localparam bit FOLLOWS [WINDOWS] = '{0, 0, 0, 1, 0};   // drained after the shortest pause
  localparam int PAUSE_BLANK = 2048;                    // drain sequencer, after an rx-invalid frame

  // CLOCKS
  logic dsp_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic eth_clk = 1'b0;

  always #4.0 dsp_clk = !dsp_clk;
  always #3.333 sram_clk = !sram_clk;
  always #4.05 eth_clk = !eth_clk;

  logic dsp_rst = 1'b1;
  logic sram_rst = 1'b1;
  logic eth_rst = 1'b1;

  // SRAM CONTROLLER
  logic        drain_valid = 1'b0;
  logic        drain_ready;
  logic [67:0] drain_data = '0;
  logic        totals_start, totals_valid, totals_end, totals_bank, totals_rx_valid, totals_ref_valid;
  logic [31:0] totals_window;
  logic [9:0]  totals_bin;
  logic [3:0]  totals_value;
  logic [55:0] totals_sum;
  logic [20:0] totals_segments, totals_ref_segments;
  logic [1:0]  totals_set;
  logic [9:0]  totals_frames, totals_ref_frames;
  logic [19:0] sram_a;
  logic [35:0] dq_out, dq_oe;
  logic        sram_we_n, sram_ce_n, sram_adv_n, sram_cke_n, sram_oe_n;
  logic [3:0]  sram_bw_n;
  logic        sram_fb_clk;
  wire  [35:0] sram_dq;
  logic        host_ack, host_err, reg_ack, reg_err, snapshot_held;
  logic [35:0] host_rdata;
  logic [31:0] reg_rdata;
  logic [1:0]  locked_set_host;

  sram_controller u_sram (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst), .drain_valid(drain_valid), .drain_ready(drain_ready),
    .drain_data(drain_data), .snap_valid(1'b0), .snap_sample(32'd0), .snap_tag(3'd0), .snap_trigger(1'b0),
    .totals_start(totals_start), .totals_valid(totals_valid), .totals_end(totals_end),
    .totals_window(totals_window), .totals_bank(totals_bank),
    .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
    .totals_rx_valid(totals_rx_valid), .totals_ref_valid(totals_ref_valid),
    .totals_segments(totals_segments), .totals_ref_segments(totals_ref_segments),
    .totals_set(totals_set), .totals_frames(totals_frames), .totals_ref_frames(totals_ref_frames),
    .sram_clk(sram_clk), .sram_rst(sram_rst), .sram_addr(sram_a), .sram_dq_out(dq_out),
    .sram_dq_oe(dq_oe), .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n), .sram_ce_n(sram_ce_n),
    .sram_adv_n(sram_adv_n), .sram_cke_n(sram_cke_n), .sram_oe_n(sram_oe_n),
    .sram_fb_clk(sram_fb_clk), .sram_dq_in(sram_dq),
    .eth_clk(eth_clk), .eth_rst(eth_rst), .host_req(1'b0), .host_addr(20'd0),
    .host_ack(host_ack), .host_rdata(host_rdata), .host_err(host_err),
    .snapshot_arm(1'b0), .snapshot_manual_trigger(1'b0), .lock_newest(1'b0), .unlock(1'b0),
    .snapshot_held(snapshot_held), .locked_set_host(locked_set_host),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
  );

  initial begin
    u_board.fpga_clock_out_ns = 0.667;
    u_board.trace_clock_ns = 0.8;
  end

  for (genvar i = 0; i < 36; i++) begin : g_dq
    assign sram_dq[i] = dq_oe[i] ? dq_out[i] : 1'bz;
  end

  sram_board u_board (
    .sram_a(sram_a), .sram_bw_n(sram_bw_n), .sram_dq(sram_dq), .sram_clk(sram_clk),
    .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n),
    .sram_cke_n(sram_cke_n), .sram_fb_clk(sram_fb_clk), .fpga_dq_oe(dq_oe)
  );

  // DETECTORS
  string fault = "none";

  initial void'($value$plusargs("fault=%s", fault));

  logic             detector_start;
  logic [1:0]       decision_valid, nr_alarm, pim_alarm, overrun;
  logic [1:0][31:0] decision_window, decision_ratio, decision_floor;
  logic [1:0][6:0]  decision_flags;
  logic [1:0][26:0] decision_coherence0, decision_coherence1;
  logic [35:0]      history_data;
  logic             history_ready;

  assign detector_start = totals_start && fault != "no_start";

  detectors u_detectors (
    .clk(dsp_clk), .rst(dsp_rst), .bank_settings({SETTINGS_DEFAULT, SETTINGS_DEFAULT}),
    .totals_start(detector_start), .totals_start_window(totals_window), .totals_start_bank(totals_bank),
    .totals_valid(totals_valid), .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
    .totals_end(totals_end), .totals_end_window(totals_window), .totals_end_bank(totals_bank),
    .totals_end_rx_valid(totals_rx_valid), .totals_end_ref_valid(totals_ref_valid),
    .totals_end_segments(totals_segments), .totals_end_ref_segments(totals_ref_segments),
    .decision_valid(decision_valid), .decision_window(decision_window), .decision_flags(decision_flags),
    .decision_ratio(decision_ratio), .decision_coherence0(decision_coherence0),
    .decision_coherence1(decision_coherence1), .decision_floor(decision_floor),
    .nr_alarm(nr_alarm), .pim_alarm(pim_alarm), .overrun(overrun),
    .history_clk(eth_clk), .history_band(1'b0), .history_address(10'd0), .history_data(history_data),
    .history_ready(history_ready)
  );

  // CHECKS
  int failures = 0;
  int decisions [2] = '{0, 0};
  int overruns = 0;
  int values = 0;
  int value_gap = 0;
  int shortest_bin_gap = 1 << 30;

  task automatic fail(input string check, input string message);
    failures++;
    $display("FAIL %s: %s", check, message);
  endtask

  always @(posedge dsp_clk) begin
    if (|overrun) overruns++;
    value_gap++;
    if (totals_valid) begin
      values++;
      if (totals_value == 4'd13) begin
        if (totals_bin != 10'd0 && value_gap < shortest_bin_gap) shortest_bin_gap = value_gap;
        value_gap = 0;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (decision_valid[b]) begin
        if (decision_window[b] != 32'(decisions[b]))
          fail("window", $sformatf("band %0d decided window %0d, expected %0d", b, decision_window[b], decisions[b]));
        if (decision_window[b] < WINDOWS && BLANK[decision_window[b]]) begin
          if (decision_flags[b][2:0] != 3'b001)
            fail("flags", $sformatf("band %0d window %0d flags %b", b, decision_window[b], decision_flags[b]));
          if (decision_coherence0[b] != 0 || decision_coherence1[b] != 0)
            fail("blank", $sformatf("band %0d window %0d coherence %0d %0d without values", b, decision_window[b],
                                    decision_coherence0[b], decision_coherence1[b]));
        end else begin
          if (decision_flags[b][2:0] != 3'b111)
            fail("flags", $sformatf("band %0d window %0d flags %b", b, decision_window[b], decision_flags[b]));
          if (decision_coherence0[b] == 0 || decision_coherence1[b] == 0)
            fail("coherence", $sformatf("band %0d window %0d coherence %0d %0d", b, decision_window[b],
                                        decision_coherence0[b], decision_coherence1[b]));
        end
        $display("band %0d window %0d flags %b coherence %0d %0d", b, decision_window[b], decision_flags[b],
                 decision_coherence0[b], decision_coherence1[b]);
        decisions[b]++;
      end
    end
  end


  // DRAIN
  // Sums of a quarter coherence in every bin: P = 2^30, C = 2^28 + j0, Q = 2^28.
  function automatic logic [63:0] drain_value(input int index);
    int v;
    v = index % VALUES_PER_BIN;
    if (v >= 12) return 64'd1 << 28;
    if (v % 3 == 0) return 64'd1 << 30;
    if (v % 3 == 1) return 64'd1 << 28;
    return 64'd0;
  endfunction

  // inputs change on the falling edge
  task automatic send(input logic [67:0] word);
    @(negedge dsp_clk);
    drain_data = word;
    drain_valid = 1'b1;
    while (!drain_ready) @(negedge dsp_clk);
    @(posedge dsp_clk);
  endtask

  initial begin
    int valid_windows = 0;

    repeat (10) @(posedge dsp_clk);
    dsp_rst = 1'b0;
    eth_rst = 1'b0;
    @(posedge sram_clk);
    sram_rst = 1'b0;
    // S_IDLE by position: a hierarchical enum item stops Verilator 5.046
    wait (u_sram.u_engine.state == 4'd7);
    repeat (2000) @(posedge dsp_clk);

    // One frame a window, trailer: 9 segments, 7 ref segments, both valid. A
    // real window lasts at least 40,960 samples, so the next start beat comes
    // long after the decision (at most 1,324 cycles), which the gap stands for.
    // An rx-invalid frame drains as header and trailer only. When it ends the
    // window after a window's last frame, its close waits in the drain queue,
    // and the drain sequencer sends it after its pause. The shortest pause is
    // taken here; without it (fault no_pause) the detectors' assertion must fire.
    for (int w = 0; w < WINDOWS; w++) begin
      valid_windows += int'(!BLANK[w]);
      if (!FOLLOWS[w] || fault != "no_pause") begin
        @(negedge dsp_clk);
        drain_valid = 1'b0;
        repeat (FOLLOWS[w] ? PAUSE_BLANK : 4000) @(posedge dsp_clk);
      end
      send({DRAIN_HEADER, 32'(w), 10'd0, 1'b1, 1'b1, 1'(w % 2), 19'd0});
      if (BLANK[w])
        send({DRAIN_TRAILER, 7'd0, 1'b0, 16'd0, 16'd0, 11'd4, 11'd5, 1'b0, 1'b0});
      else begin
        for (int i = 0; i < FRAME_VALUES; i++) send({DRAIN_VALUE, drain_value(i)});
        send({DRAIN_TRAILER, 7'd0, 1'b0, 16'd0, 16'd0, 11'd7, 11'd9, 1'b1, 1'b1});
      end
    end
    @(negedge dsp_clk);
    drain_valid = 1'b0;

    repeat (8000) @(posedge dsp_clk);
    if (decisions[0] != WINDOWS || decisions[1] != WINDOWS)
      fail("count", $sformatf("%0d and %0d decisions, expected %0d", decisions[0], decisions[1], WINDOWS));
    if (values != valid_windows * FRAME_VALUES) fail("values", $sformatf("%0d values", values));
    if (overruns != 0) fail("overrun", $sformatf("%0d lane overruns", overruns));
    $display("windows valid %0d invalid %0d, totals dropped %0d, engine state %0d", u_sram.u_engine.windows_valid,
             u_sram.u_engine.windows_invalid, u_sram.u_engine.totals_dropped, u_sram.u_engine.state);
    $display("%0d values, shortest spacing of bins %0d dsp_clk cycles", values, shortest_bin_gap);
    if (failures == 0) $display("tb_totals_path PASSED");
    else $display("tb_totals_path FAILED (%0d)", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog: simulation time limit");
    $finish;
  end

endmodule
