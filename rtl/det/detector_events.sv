// Alarm and window-complete events from the detector results, one pulse per cycle.
module detector_events (
  // WINDOW END, dsp_clk
  input  logic             dsp_clk,
  input  logic             dsp_rst,
  input  logic             totals_end,
  input  logic [31:0]      totals_window,
  input  logic [1:0]       totals_set,
  input  logic             totals_rx_valid,
  input  logic             totals_ref_valid,
  input  logic [9:0]       totals_frames,
  input  logic [9:0]       totals_ref_frames,
  input  logic [20:0]      totals_segments,
  input  logic [20:0]      totals_ref_segments,

  // RESULTS, host clock
  input  logic             clk,                 // eth_tx_clk
  input  logic             rst,
  input  logic [1:0]       result_update,
  input  logic [1:0][31:0] result_window,
  input  logic [1:0][6:0]  result_flags,
  input  logic [1:0][31:0] result_ratio,
  input  logic [1:0][31:0] result_coherence0,
  input  logic [1:0][31:0] result_coherence1,

  // EVENTS, host clock
  output logic             event_alarm,
  output logic             event_alarm_band,
  output logic             event_window_complete,
  output logic [31:0]      event_window,
  output logic [127:0]     event_body
);

  // WINDOW RECORD CROSSING
  // The record is held in dsp_clk registers and announced by a toggle. It
  // changes only at the next window end, at least 16 dsp_clk cycles later
  // (assertion below), and the host side copies it within four of its own
  // cycles after the toggle, so the copy never sees it change.
  localparam int RECORD_WIDTH = 32 + 2 + 2 + 10 + 10 + 21 + 21;

  logic [RECORD_WIDTH-1:0] record_held;
  /* verilator lint_off PROCASSINIT */
  logic record_toggle = 1'b0;
  logic record_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic record_toggle_sync;

  always_ff @(posedge dsp_clk) begin
    if (totals_end && !dsp_rst) begin
      record_held <= {totals_window, totals_set, totals_rx_valid && totals_ref_valid, totals_rx_valid,
                      totals_frames, totals_ref_frames, totals_segments, totals_ref_segments};
      record_toggle <= !record_toggle;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  int end_gap = 16;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dsp_clk) begin
    if (totals_end && !dsp_rst && end_gap < 16) $error("crossing: window ends closer than 16 cycles");
    end_gap <= (totals_end && !dsp_rst) ? 0 : (end_gap < 16 ? end_gap + 1 : 16);
  end
`endif

  sync_bits #(.WIDTH(1)) u_record_toggle (.clk(clk), .d(record_toggle), .q(record_toggle_sync));

  // WINDOW RECORD, host side
  logic [31:0] complete_window;
  logic [1:0]  complete_set;
  logic [1:0]  complete_flags;                  // [1] ref-valid, [0] valid
  logic [9:0]  complete_frames;
  logic [9:0]  complete_ref_frames;
  logic [20:0] complete_segments;
  logic [20:0] complete_ref_segments;
  logic        complete_pending;
  logic        complete_ready;

  // Both bands have decided the window once their result registers show it. A
  // result update in this cycle still has its alarm to send first.
  assign complete_ready = complete_pending && result_window[0] == complete_window
                          && result_window[1] == complete_window && result_update == 2'b00;

  always_ff @(posedge clk) begin
    record_seen <= record_toggle_sync;
    if (record_toggle_sync != record_seen)
      {complete_window, complete_set, complete_flags, complete_frames, complete_ref_frames,
       complete_segments, complete_ref_segments} <= record_held;
  end

  // EVENT ORDER
  // Alarms of band A, then band B, then the window completion. Each source
  // fires at most once a window, so two pending flags and the record are all
  // the queue there is.
  logic [1:0] alarm_pending;
  logic       send_a, send_b, send_complete;

  assign send_a = alarm_pending[0];
  assign send_b = alarm_pending[1] && !send_a;
  assign send_complete = complete_ready && alarm_pending == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_pending <= '0;
      complete_pending <= 1'b0;
      event_alarm <= 1'b0;
      event_window_complete <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        alarm_pending[b] <= (alarm_pending[b] && !(b == 0 ? send_a : send_b))
                            || (result_update[b] && |result_flags[b][6:4]);

      if (record_toggle_sync != record_seen) complete_pending <= 1'b1;
      else if (send_complete) complete_pending <= 1'b0;

      event_alarm <= send_a || send_b;
      event_window_complete <= send_complete;
    end

    event_alarm_band <= send_b;
    if (send_a || send_b) begin
      event_window <= result_window[send_b];
      event_body <= {25'd0, result_flags[send_b], result_ratio[send_b], result_coherence0[send_b],
                     result_coherence1[send_b]};
    end else begin
      event_window <= complete_window;
      event_body <= {6'd0, complete_set, 6'd0, complete_flags, 6'd0, complete_frames, 6'd0, complete_ref_frames,
                     11'd0, complete_segments, 11'd0, complete_ref_segments, 16'd0};
    end
  end

endmodule
