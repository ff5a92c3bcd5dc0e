// Noise-rise tracker and PIM coherence detector of one band, fed with a closing window's totals.
module band_detector
  import gomera_pkg::*;
#(
  parameter int BAND = 0                      // 0: A0, A1 and RA, 1: B0, B1 and RB
) (
  input  logic                     clk,       // dsp_clk
  input  logic                     rst,
  input  detector_settings_t [1:0] bank_settings,

  // TOTALS
  input  logic                     totals_start,
  input  logic [31:0]              totals_start_window,
  input  logic                     totals_start_bank,
  input  logic                     totals_valid,
  input  logic [9:0]               totals_bin,
  input  logic [3:0]               totals_value,
  input  logic [55:0]              totals_sum,
  input  logic                     totals_end,
  input  logic [31:0]              totals_end_window,
  input  logic                     totals_end_bank,
  input  logic                     totals_end_rx_valid,
  input  logic                     totals_end_ref_valid,
  input  logic [20:0]              totals_end_segments,
  input  logic [20:0]              totals_end_ref_segments,

  // DECISION
  output logic                     decision_valid,
  output logic [31:0]              decision_window,
  output logic [6:0]               decision_flags,
  output logic [31:0]              decision_ratio,
  output logic [26:0]              decision_coherence0,
  output logic [26:0]              decision_coherence1,
  output logic [31:0]              decision_floor,
  output logic                     nr_alarm,  // pulses with decision_valid
  output logic                     pim_alarm,
  output logic                     overrun,   // pulse: a bin arrived before the lanes were free

  // HISTORY READ
  output logic                     history_cleared,  // dsp_clk level: reset over and history cleared
  input  logic                     history_clk,
  input  logic [9:0]               history_address,
  output logic [35:0]              history_data
);

  localparam logic [3:0] FIRST_VALUE = 4'(6 * BAND);
  localparam logic [3:0] REFERENCE_VALUE = 4'(12 + BAND);
  localparam int TRACK_DEPTH = 1024;

  // Every wait and every one-cycle step has its own state, so no control
  // decision decodes a counter.
  typedef enum logic [3:0] {
    S_CLEAR, S_IDLE, S_STREAM, S_FLUSH, S_SCAN, S_SETTLE, S_SCALE, S_DENOMINATOR, S_RATIO, S_FLOOR,
    S_THRESHOLD, S_PIM0, S_PIM0_FLAG, S_PIM1, S_PIM1_FLAG, S_DECIDE
  } state_t;

  state_t state;

  // WINDOW RECORD AND SETTINGS
  // The settings are read from the window's bank throughout its decision. A
  // bank is loaded again only when the window after next begins, long after
  // the decision. The ranges are copied, because the arrival compares have no
  // time for the bank select.
  /* verilator lint_off UNUSEDSIGNAL */
  detector_settings_t settings;               // ranges taken from the copy
  /* verilator lint_on UNUSEDSIGNAL */
  logic        settings_bank;

  typedef struct packed {
    logic       nr0_enable;
    logic [9:0] nr0_low, nr0_high;
    logic       nr1_enable;
    logic [9:0] nr1_low, nr1_high;
    logic [9:0] ref_low, ref_high;
  } ranges_t;

  ranges_t ranges;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic ranges_t ranges_of(input detector_settings_t bank);
    return '{bank.nr0_enable, bank.nr0_low, bank.nr0_high, bank.nr1_enable, bank.nr1_low, bank.nr1_high,
             bank.ref_low, bank.ref_high};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] window;
  logic        rx_valid;
  logic        ref_valid;
  logic [20:0] segments;
  logic [20:0] ref_segments;
  logic [10:0] ref_bins;

  assign settings = bank_settings[settings_bank];
  assign ref_bins = 11'($signed(ranges.ref_high) - $signed(ranges.ref_low)) + 11'd1;

  // ARRIVAL
  // Cross sums are taken as magnitudes, so a value is registered once and
  // captured from there.
  logic        a_valid;
  logic [6:0]  a_role;                        // P0, Cr0, Ci0, P1, Cr1, Ci1, Q
  logic [55:0] a_sum;
  logic [2:0]  a_above_low;                  // per range: NR0, NR1, REF
  logic [2:0]  a_below_high;
  logic [3:0]  arriving_local;
  logic        arriving_negative;
  logic [55:0] arriving_magnitude;

  assign arriving_local = totals_value - FIRST_VALUE;
  assign arriving_negative = totals_sum[55] && (arriving_local == 4'd1 || arriving_local == 4'd2
                                                || arriving_local == 4'd4 || arriving_local == 4'd5);

  // (x ^ s) + s in one carry chain, with x on input c and s on input d
  fft_carry_chain #(.WIDTH(56), .INIT(16'h0FF0)) u_magnitude (
    .a('0), .b('0), .c(totals_sum), .d({56{arriving_negative}}), .carry(arriving_negative),
    .sum(arriving_magnitude)
  );

  // Natural bin k read as 10-bit two's complement is the signed bin index.
  always_ff @(posedge clk) begin
    a_valid <= totals_valid && state == S_STREAM && !rst;
    for (int i = 0; i < 6; i++) a_role[i] <= arriving_local == 4'(i);
    a_role[6] <= totals_value == REFERENCE_VALUE;
    a_sum <= arriving_magnitude;
    a_above_low[0] <= $signed(totals_bin) >= $signed(ranges.nr0_low);
    a_below_high[0] <= $signed(totals_bin) <= $signed(ranges.nr0_high);
    a_above_low[1] <= $signed(totals_bin) >= $signed(ranges.nr1_low);
    a_below_high[1] <= $signed(totals_bin) <= $signed(ranges.nr1_high);
    a_above_low[2] <= $signed(totals_bin) >= $signed(ranges.ref_low);
    a_below_high[2] <= $signed(totals_bin) <= $signed(ranges.ref_high);
  end

  // BAND POWER AND BIN CAPTURE
  logic        a_in_nr;
  logic        a_in_ref;
  logic        power_add;
  logic [55:0] power_addend;
  logic [66:0] band_power;
  logic [55:0] power0, cross_re0, cross_im0, power1, cross_re1, cross_im1, reference;
  logic        trigger;

  assign a_in_nr = (ranges.nr0_enable && a_above_low[0] && a_below_high[0])
                   || (ranges.nr1_enable && a_above_low[1] && a_below_high[1]);
  assign a_in_ref = a_above_low[2] && a_below_high[2];

  // The band power takes its addend a cycle later, so the range decision
  // does not drive the 67-bit accumulator's select.
  always_ff @(posedge clk) begin
    power_add <= a_valid && a_in_nr && (a_role[0] || a_role[3]);
    power_addend <= a_sum;
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_in_ref) begin
      if (a_role[0]) power0 <= a_sum;
      if (a_role[1]) cross_re0 <= a_sum;
      if (a_role[2]) cross_im0 <= a_sum;
      if (a_role[3]) power1 <= a_sum;
      if (a_role[4]) cross_re1 <= a_sum;
      if (a_role[5]) cross_im1 <= a_sum;
      if (a_role[6]) reference <= a_sum;
    end
  end

  always_ff @(posedge clk) begin
    trigger <= a_valid && a_in_ref && a_role[6] && !rst;
  end

  // COHERENCE LANES
  logic [1:0]  lane_busy, lane_idle, lane_valid;
  logic [16:0] lane_result [2];
  logic [26:0] coherence0, coherence1;

  coherence_lane u_lane0 (
    .clk(clk), .rst(rst), .start(trigger),
    .power(power0), .ref_power(reference), .cross_re(cross_re0), .cross_im(cross_im0),
    .busy(lane_busy[0]), .idle(lane_idle[0]), .result_valid(lane_valid[0]), .result(lane_result[0])
  );

  coherence_lane u_lane1 (
    .clk(clk), .rst(rst), .start(trigger),
    .power(power1), .ref_power(reference), .cross_re(cross_re1), .cross_im(cross_im1),
    .busy(lane_busy[1]), .idle(lane_idle[1]), .result_valid(lane_valid[1]), .result(lane_result[1])
  );

  // The drain delivers at most one value per two sram_clk cycles, so bins of
  // one band arrive at least 23 dsp_clk cycles apart and a lane (21 cycles)
  // is always free. A violation is flagged and the decision is then wrong.
  always_ff @(posedge clk) begin
    overrun <= !rst && trigger && |lane_busy;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && trigger && |lane_busy) $error("band_detector: bin arrived while a lane was busy");
  end
`endif

  // TRACKED FLOOR MEMORY
  // Reads come only during the scan and writes only after it, so the memory
  // needs no logic for a read meeting a write.
  (* no_rw_check *)
  logic [31:0] track_memory [TRACK_DEPTH];
  logic [9:0]  track_write;
  logic [10:0] track_count;
  logic [9:0]  track_read_address;
  logic [31:0] track_read_data;
  logic [31:0] track_read_held;
  logic        track_push;
  logic [31:0] track_value;

  always_ff @(posedge clk) begin
    if (track_push) track_memory[track_write] <= track_value;
    track_read_data <= track_memory[track_read_address];
    track_read_held <= track_read_data;
  end

  // HISTORY MEMORY
  // Written on dsp_clk, read on the host clock. A read that meets the write of
  // its own entry returns undefined data for that entry, so the host reads only
  // entries up to the last decided window.
  logic [35:0] history_memory [1024];
  logic        history_write;
  logic [9:0]  history_write_address;
  logic [35:0] history_write_data;

  always_ff @(posedge clk) begin
    if (history_write) history_memory[history_write_address] <= history_write_data;
  end

  always_ff @(posedge history_clk) begin
    history_data <= history_memory[history_address];
  end

  always_ff @(posedge clk) history_cleared <= !rst && state != S_CLEAR;

  // TAIL: SERIAL MULTIPLIER
  // product = multiplicand * multiplier in 27 cycles after multiply_go.
  logic        multiply_go;
  logic        multiply_busy;
  logic        multiply_first;
  logic        multiply_done;
  logic [4:0]  multiply_count;
  logic [31:0] multiplicand;
  logic [26:0] multiplier;
  logic [26:0] multiplier_bits;
  logic [58:0] product;

  always_ff @(posedge clk) begin
    multiply_done <= 1'b0;
    if (rst) begin
      multiply_busy <= 1'b0;
    end else if (multiply_go) begin
      multiply_busy <= 1'b1;
      multiply_first <= 1'b1;
      multiply_count <= '0;
    end else if (multiply_busy) begin
      multiply_first <= 1'b0;
      multiplier_bits <= {multiplier_bits[25:0], 1'b0};
      multiply_count <= multiply_count + 5'd1;
      if (multiply_count == 5'd26) begin
        multiply_busy <= 1'b0;
        multiply_done <= 1'b1;
      end
    end

    if (multiply_go) multiplier_bits <= multiplier;
    if (multiply_busy) begin
      product <= (multiply_first ? 59'd0 : {product[57:0], 1'b0}) + (multiplier_bits[26] ? 59'(multiplicand) : 59'd0);
    end
  end

  // TAIL: SERIAL DIVIDER
  // quotient = min(2^32 - 1, floor((remainder * 2^32 + input) / divisor)),
  // two cycles a step because the 61-bit subtract and the select on its sign
  // do not fit one cycle. The first step compares without a shift and decides
  // the saturation.
  logic        divide_go;
  logic        divide_load;
  logic        divide_for_ratio;
  logic        divide_busy;
  logic        divide_done;
  logic        divide_first;
  logic        divide_phase;
  logic        divide_over;
  logic [5:0]  divide_count;
  logic [59:0] divide_remainder;
  logic [59:0] divide_divisor;
  logic [31:0] divide_input;
  logic [31:0] divide_quotient;
  logic [60:0] divide_trial;
  logic [60:0] divide_trial_q;
  logic [31:0] divide_result;

  assign divide_trial = divide_first ? {1'b0, divide_remainder} - {1'b0, divide_divisor}
                                     : {divide_remainder, divide_input[31]} - {1'b0, divide_divisor};
  assign divide_result = divide_over ? 32'hFFFF_FFFF : divide_quotient;

  always_ff @(posedge clk) begin
    divide_done <= 1'b0;
    if (rst) begin
      divide_busy <= 1'b0;
    end else if (divide_go) begin
      divide_busy <= 1'b1;
      divide_first <= 1'b1;
      divide_phase <= 1'b0;
      divide_count <= '0;
    end else if (divide_busy) begin
      divide_phase <= !divide_phase;
      if (divide_phase) begin
        divide_first <= 1'b0;
        divide_count <= divide_count + 6'd1;
        if (divide_count == 6'd32) begin
          divide_busy <= 1'b0;
          divide_done <= 1'b1;
        end
      end
    end

    if (divide_busy && !divide_phase) divide_trial_q <= divide_trial;
    if (divide_busy && divide_phase) begin
      if (divide_first) begin
        divide_over <= !divide_trial_q[60];
      end else begin
        divide_quotient <= {divide_quotient[30:0], !divide_trial_q[60]};
        divide_remainder <= divide_trial_q[60] ? {divide_remainder[58:0], divide_input[31]} : divide_trial_q[59:0];
        divide_input <= {divide_input[30:0], 1'b0};
      end
    end else if (divide_load) begin
      divide_remainder <= divide_for_ratio ? 60'(band_power[66:8]) : 60'(band_power[66:24]);
      divide_divisor <= divide_for_ratio ? {5'd0, product[53:0], 1'b0} : 60'({segments, 1'b0});
      divide_input <= divide_for_ratio ? {band_power[7:0], 24'd0} : {band_power[23:0], 8'd0};
    end
  end

  // TAIL: TRACKED FLOOR SCAN
  // Minimum over the newest min(FLOOR_TRACK, stored) entries, two cycles of
  // read latency.
  logic        scan_go;
  logic        scan_busy;
  logic        scan_read;
  logic        scan_data;
  logic        scan_done;
  logic [10:0] scan_left;
  logic        scan_first;
  logic [31:0] scan_minimum;

  always_ff @(posedge clk) begin
    scan_read <= 1'b0;
    scan_data <= scan_read;
    scan_done <= 1'b0;
    if (rst) begin
      scan_busy <= 1'b0;
    end else if (scan_go) begin
      scan_busy <= 1'b1;
      track_read_address <= track_write - 10'd1;
    end else if (scan_busy) begin
      if (scan_left != 0) begin
        scan_read <= 1'b1;
        scan_left <= scan_left - 11'd1;
        track_read_address <= track_read_address - 10'd1;
      end else if (!scan_read && !scan_data) begin
        scan_busy <= 1'b0;
        scan_done <= 1'b1;
      end
    end
    // The first entry is taken without a compare, so the compare drives only
    // the load enable.
    if (scan_go) scan_first <= 1'b1;
    else if (scan_data) scan_first <= 1'b0;
    if (scan_data && (scan_first || track_read_held < scan_minimum)) scan_minimum <= track_read_held;
    if (scan_go) scan_left <= settings.floor_track < track_count ? settings.floor_track : track_count;
  end

  // TAIL: SEQUENCER
  logic [3:0]  flush_count;
  logic        lanes_idle;
  logic [31:0] floor_value;
  logic        floor_present;
  logic [31:0] ratio;
  logic [43:0] threshold_bins;
  logic [1:0]  pim_flags;
  logic        ratio_needed;
  logic        product_reaches;
  logic        ratio_reaches;
  logic        nr_flag;
  logic [9:0]  clear_address;

  // compares registered ahead of their use
  always_ff @(posedge clk) begin
    lanes_idle <= &lane_idle;
    product_reaches <= product >= 59'(threshold_bins);
    ratio_reaches <= ratio >= settings.nr_threshold;
    ratio_needed <= floor_present && floor_value != 0 && segments != 0;
  end

  assign nr_flag = rx_valid && floor_present && ratio_reaches;

  always_ff @(posedge clk) begin
    track_push <= 1'b0;
    history_write <= 1'b0;
    decision_valid <= 1'b0;
    nr_alarm <= 1'b0;
    pim_alarm <= 1'b0;
    multiply_go <= 1'b0;
    divide_go <= 1'b0;
    divide_load <= 1'b0;
    scan_go <= 1'b0;

    if (rst) begin
      state <= S_CLEAR;
      clear_address <= '0;
      track_write <= '0;
      track_count <= '0;
      band_power <= '0;
      coherence0 <= '0;
      coherence1 <= '0;
      settings_bank <= 1'b0;
    end else begin
      if (power_add) band_power <= band_power + 67'(power_addend);
      if (lane_valid[0]) coherence0 <= coherence0 + 27'(lane_result[0]);
      if (lane_valid[1]) coherence1 <= coherence1 + 27'(lane_result[1]);

      if (totals_end && (state == S_IDLE || state == S_STREAM)) begin
        window <= totals_end_window;
        rx_valid <= totals_end_rx_valid;
        ref_valid <= totals_end_rx_valid && totals_end_ref_valid;
        segments <= totals_end_segments;
        ref_segments <= totals_end_ref_segments;
        if (state == S_IDLE) begin
          settings_bank <= totals_end_bank;
          ranges <= ranges_of(bank_settings[totals_end_bank]);
          band_power <= '0;
          coherence0 <= '0;
          coherence1 <= '0;
        end
        flush_count <= '0;
        state <= S_FLUSH;
      end

      case (state)
        // history cleared after every reset
        S_CLEAR: begin
          history_write <= 1'b1;
          history_write_address <= clear_address;
          history_write_data <= '0;
          clear_address <= clear_address + 10'd1;
          if (clear_address == 10'd1023) state <= S_IDLE;
        end

        S_IDLE: if (totals_start && !totals_end) begin
          settings_bank <= totals_start_bank;
          ranges <= ranges_of(bank_settings[totals_start_bank]);
          window <= totals_start_window;
          band_power <= '0;
          coherence0 <= '0;
          coherence1 <= '0;
          state <= S_STREAM;
        end

        S_STREAM: ;

        // last bins through the lanes, then the floor
        S_FLUSH: begin
          if (flush_count != 4'd8) flush_count <= flush_count + 4'd1;
          if (flush_count == 4'd8 && lanes_idle) begin
            floor_present <= settings.floor_mode ? settings.floor_track != 0 && track_count != 0
                                                 : settings.floor != 0;
            scan_go <= settings.floor_mode;
            floor_value <= settings.floor;
            state <= S_SCAN;
          end
        end

        S_SCAN: if (scan_done || (!settings.floor_mode && !scan_go)) begin
          if (settings.floor_mode) floor_value <= floor_present ? scan_minimum : 32'd0;
          state <= S_SETTLE;
        end

        // F settles here, and ratio_needed one cycle later
        S_SETTLE: state <= S_SCALE;

        S_SCALE: begin
          multiplicand <= floor_present ? floor_value : 32'd0;
          multiplier <= 27'(segments);
          multiply_go <= 1'b1;
          state <= S_DENOMINATOR;
        end

        // 2 * segs * F
        S_DENOMINATOR: if (multiply_done) begin
          ratio <= '0;
          divide_for_ratio <= ratio_needed;
          divide_load <= 1'b1;
          divide_go <= 1'b1;
          if (ratio_needed) state <= S_RATIO;
          else state <= S_FLOOR;
        end

        // ratio = min(2^32 - 1, floor(B * 2^24 / (2 * segs * F)))
        S_RATIO: if (divide_done) begin
          ratio <= divide_result;
          divide_for_ratio <= 1'b0;
          divide_load <= 1'b1;
          divide_go <= 1'b1;
          state <= S_FLOOR;
        end

        // per-segment power min(2^32 - 1, floor(B * 2^8 / (2 * segs)))
        S_FLOOR: if (divide_done) begin
          track_push <= rx_valid && segments != 0;
          multiplicand <= settings.pim_threshold;
          multiplier <= 27'(ref_bins);
          multiply_go <= 1'b1;
          state <= S_THRESHOLD;
        end

        // T * M, then S_e * K for each branch
        S_THRESHOLD: if (multiply_done) begin
          threshold_bins <= product[43:0];
          multiplicand <= 32'(coherence0);
          multiplier <= 27'(ref_segments);
          multiply_go <= 1'b1;
          state <= S_PIM0;
        end

        S_PIM0: if (multiply_done) state <= S_PIM0_FLAG;

        // product_reaches holds the compare of the finished product
        S_PIM0_FLAG: begin
          pim_flags[0] <= ref_valid && ref_segments != 0 && product_reaches;
          multiplicand <= 32'(coherence1);
          multiply_go <= 1'b1;
          state <= S_PIM1;
        end

        S_PIM1: if (multiply_done) state <= S_PIM1_FLAG;

        S_PIM1_FLAG: begin
          pim_flags[1] <= ref_valid && ref_segments != 0 && product_reaches;
          state <= S_DECIDE;
        end

        S_DECIDE: begin
          decision_valid <= 1'b1;
          nr_alarm <= nr_flag;
          pim_alarm <= |pim_flags;
          history_write <= 1'b1;
          history_write_address <= window[9:0];
          history_write_data <= {|pim_flags, nr_flag, ref_valid, rx_valid, ratio};
          state <= S_IDLE;
        end
      endcase

      if (track_push) begin
        track_write <= track_write + 10'd1;
        if (track_count != 11'(TRACK_DEPTH)) track_count <= track_count + 11'd1;
      end
    end
  end

  // per-segment power, held by the divider until its next division
  assign track_value = divide_result;

  // DECISION OUTPUTS
  // The window's registers hold their values from the decision pulse until the
  // next window begins.
  assign decision_window = window;
  assign decision_flags = {pim_flags, nr_flag, floor_present, ref_valid, rx_valid, 1'b1};
  assign decision_ratio = ratio;
  assign decision_coherence0 = coherence0;
  assign decision_coherence1 = coherence1;
  assign decision_floor = floor_value;

endmodule
