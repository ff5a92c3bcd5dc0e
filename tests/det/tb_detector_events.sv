// Event order and contents of detector_events against a scripted list.
`timescale 1ns/1ps
module tb_detector_events;

  // CLOCKS
  logic dsp_clk = 1'b0, clk = 1'b0;
  logic dsp_rst = 1'b1, rst = 1'b1;

  always #4.0 dsp_clk = ~dsp_clk;
  always #4.1 clk = ~clk;

  // DUT
  logic             totals_end = 1'b0;
  logic [31:0]      totals_window = '0;
  logic [1:0]       totals_set = '0;
  logic             totals_rx_valid = 1'b0, totals_ref_valid = 1'b0;
  logic [9:0]       totals_frames = '0, totals_ref_frames = '0;
  logic [20:0]      totals_segments = '0, totals_ref_segments = '0;
  logic [1:0]       result_update = '0;
  logic [1:0][31:0] result_window = {2{32'hFFFF_FFFF}};
  logic [1:0][6:0]  result_flags = '0;
  logic [1:0][31:0] result_ratio = '0, result_coherence0 = '0, result_coherence1 = '0;
  logic             event_alarm, event_alarm_band, event_window_complete;
  logic [31:0]      event_window;
  logic [127:0]     event_body;

  detector_events dut (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .totals_end(totals_end), .totals_window(totals_window), .totals_set(totals_set),
    .totals_rx_valid(totals_rx_valid), .totals_ref_valid(totals_ref_valid),
    .totals_frames(totals_frames), .totals_ref_frames(totals_ref_frames),
    .totals_segments(totals_segments), .totals_ref_segments(totals_ref_segments),
    .clk(clk), .rst(rst),
    .result_update(result_update), .result_window(result_window), .result_flags(result_flags),
    .result_ratio(result_ratio), .result_coherence0(result_coherence0), .result_coherence1(result_coherence1),
    .event_alarm(event_alarm), .event_alarm_band(event_alarm_band),
    .event_window_complete(event_window_complete), .event_window(event_window), .event_body(event_body)
  );

  // CHECKS
  string fault = "none";
  int    failures = 0;

  initial void'($value$plusargs("fault=%s", fault));

  task automatic fail(input string check, input string message);
    failures++;
    $display("FAIL %s: %s", check, message);
  endtask

  // expected events: {complete, band, window, body}
  typedef struct {
    bit           complete;
    bit           band;
    logic [31:0]  window;
    logic [127:0] body;
  } event_t;

  event_t expected [$];
  int     seen = 0;

  always @(posedge clk) begin
    if (event_alarm && event_window_complete) fail("single", "alarm and window-complete in one cycle");
    if (event_alarm || event_window_complete) begin
      event_t want;
      if (expected.size() == 0) begin
        fail("order", $sformatf("unexpected event for window %0d", event_window));
      end else begin
        want = expected.pop_front();
        if (event_window_complete != want.complete || (event_alarm && event_alarm_band != want.band)
            || event_window != want.window)
          fail("order", $sformatf("got %s band %0d window %0d, expected %s band %0d window %0d",
                                  event_alarm ? "alarm" : "complete", event_alarm_band, event_window,
                                  want.complete ? "complete" : "alarm", want.band, want.window));
        else if (event_body != want.body)
          fail("body", $sformatf("window %0d: %h, expected %h", event_window, event_body, want.body));
      end
      seen++;
    end
  end

  // FAULTS
  // "single" forces a completion pulse onto the first alarm; "close_ends"
  // sends two window ends four cycles apart.
  initial if (fault == "single") begin
    wait (event_alarm);
    force event_window_complete = 1'b1;
    @(posedge clk);
    #1 release event_window_complete;
  end

  // STIMULUS
  task automatic window_end(input int window, input int set, input bit valid, input bit ref_valid,
                            input int frames, input int ref_frames, input int segments, input int ref_segments);
    @(negedge dsp_clk);
    totals_end = 1'b1;
    totals_window = 32'(window);
    totals_set = 2'(set);
    totals_rx_valid = valid;
    totals_ref_valid = ref_valid;
    totals_frames = 10'(frames);
    totals_ref_frames = 10'(ref_frames);
    totals_segments = 21'(segments);
    totals_ref_segments = 21'(ref_segments);
    @(negedge dsp_clk);
    totals_end = 1'b0;
    totals_window = '1;
  endtask

  function automatic logic [127:0] complete_body(input int set, input bit valid, input bit ref_valid,
                                                 input int frames, input int ref_frames, input int segments,
                                                 input int ref_segments);
    return {8'(set), 6'd0, ref_valid && valid, valid, 16'(frames), 16'(ref_frames), 32'(segments),
            32'(ref_segments), 16'd0};
  endfunction

  // Both bands may decide in one cycle; the register file updates the result
  // registers with the pulse.
  task automatic decide(input bit [1:0] bands, input int window, input logic [6:0] flags0, input logic [6:0] flags1);
    @(negedge clk);
    result_update = bands;
    for (int b = 0; b < 2; b++) begin
      if (bands[b]) begin
        result_window[b] = 32'(window);
        result_flags[b] = b == 0 ? flags0 : flags1;
        result_ratio[b] = 32'h0001_0000 + 32'(window * 16 + b);
        result_coherence0[b] = 32'(window * 256 + b);
        result_coherence1[b] = 32'(window * 4096 + b);
        if (|result_flags[b][6:4])
          expected.push_back('{1'b0, 1'(b), 32'(window),
                               {25'd0, result_flags[b], result_ratio[b], result_coherence0[b], result_coherence1[b]}});
      end
    end
    @(negedge clk);
    result_update = '0;
  endtask

  function automatic void expect_complete(input int window, input int set, input bit valid, input bit ref_valid,
                                          input int frames, input int ref_frames, input int segments,
                                          input int ref_segments);
    expected.push_back('{1'b1, 1'b0, 32'(window),
                         complete_body(set, valid, ref_valid, frames, ref_frames, segments, ref_segments)});
  endfunction

  initial begin
    repeat (5) @(posedge clk);
    dsp_rst = 1'b0;
    rst = 1'b0;
    repeat (5) @(posedge clk);

    if (fault == "close_ends") begin
      window_end(3, 0, 1'b0, 1'b0, 0, 0, 0, 0);
      repeat (2) @(posedge dsp_clk);
      window_end(4, 0, 1'b0, 1'b0, 0, 0, 0, 0);
    end

    // both bands in one cycle, band A alarms
    window_end(5, 1, 1'b1, 1'b1, 3, 2, 3597, 2398);
    repeat (40) @(posedge dsp_clk);
    decide(2'b11, 5, 7'h1F, 7'h07);
    expect_complete(5, 1, 1'b1, 1'b1, 3, 2, 3597, 2398);
    repeat (20) @(posedge clk);

    // band B first, then band A, both alarm
    window_end(6, 2, 1'b1, 1'b0, 1000, 999, 1_199_000, 1_198_001);
    repeat (40) @(posedge dsp_clk);
    decide(2'b10, 6, 7'h00, 7'h47);
    repeat (3) @(posedge clk);
    decide(2'b01, 6, 7'h37, 7'h00);
    expect_complete(6, 2, 1'b1, 1'b0, 1000, 999, 1_199_000, 1_198_001);
    repeat (20) @(posedge clk);

    // both alarm in one cycle: A, B, then the completion
    window_end(7, 0, 1'b1, 1'b1, 1, 1, 1199, 1199);
    repeat (40) @(posedge dsp_clk);
    decide(2'b11, 7, 7'h67, 7'h17);
    if (fault == "order") begin
      event_t alarm_b, alarm_a;
      alarm_b = expected.pop_back();
      alarm_a = expected.pop_back();
      expected.push_back(alarm_b);
      expected.push_back(alarm_a);
    end
    expect_complete(7, 0, 1'b1, 1'b1, 1, 1, 1199, 1199);
    repeat (20) @(posedge clk);

    // only band A decides window 8: no completion; window 9 completes
    window_end(8, 1, 1'b0, 1'b1, 0, 0, 0, 0);
    repeat (40) @(posedge dsp_clk);
    decide(2'b01, 8, 7'h01, 7'h00);
    repeat (20) @(posedge clk);
    window_end(9, 2, 1'b0, 1'b0, 2, 0, 5, 0);
    repeat (40) @(posedge dsp_clk);
    decide(2'b11, 9, 7'h09, 7'h09);
    expect_complete(9, 2, 1'b0, 1'b0, 2, 0, fault == "body" ? 6 : 5, 0);

    // an end arriving after the decisions still completes the window
    decide(2'b11, 10, 7'h03, 7'h13);
    repeat (20) @(posedge clk);
    window_end(10, 0, 1'b1, 1'b0, 4, 0, 4796, 0);
    expect_complete(10, 0, 1'b1, 1'b0, 4, 0, 4796, 0);
    repeat (40) @(posedge clk);

    if (expected.size() != 0) fail("order", $sformatf("%0d expected events not sent", expected.size()));
    $display("%0d events checked", seen);
    if (failures == 0) $display("tb_detector_events PASSED");
    else $display("tb_detector_events FAILED (%0d)", failures);
    $finish;
  end

endmodule
