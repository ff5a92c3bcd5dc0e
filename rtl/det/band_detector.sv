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
  logic   clearing;                           // state is S_CLEAR

  // WINDOW RECORD AND SETTINGS
  // The settings are read from the window's bank throughout its decision. A
  // bank is loaded again only when the window after next begins, long after
  // the decision. The ranges are copied, because the arrival compares have no
  // time for the bank select. Bin indices and bounds are held offset by 512
  // (sign bit inverted), so the range compares are unsigned.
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
  function automatic logic [9:0] offset(input logic [9:0] index);
    return {!index[9], index[8:0]};
  endfunction

  function automatic ranges_t ranges_of(input detector_settings_t bank);
    return '{bank.nr0_enable, offset(bank.nr0_low), offset(bank.nr0_high),
             bank.nr1_enable, offset(bank.nr1_low), offset(bank.nr1_high),
             offset(bank.ref_low), offset(bank.ref_high)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] window;
  logic        rx_valid;
  logic        ref_valid;
  logic [20:0] segments;
  logic [20:0] ref_segments;
  logic [10:0] ref_bins;

  assign settings = bank_settings[settings_bank];
  assign ref_bins = 11'(ranges.ref_high) - 11'(ranges.ref_low) + 11'd1;

  // ARRIVAL
  // The SRAM controller that drives the totals sits apart, so every input
  // lands in a register with at most one LUT in front of it. The range
  // compares and the magnitude follow from these registers.
  logic        streaming;                     // state is S_STREAM
  logic        a_valid;
  logic [6:0]  a_role;                        // P0, Cr0, Ci0, P1, Cr1, Ci1, Q
  logic        a_cross;
  logic [55:0] a_sum;
  logic [9:0]  a_bin;
  logic [3:0]  arriving_local;

  assign arriving_local = totals_value - FIRST_VALUE;

  always_ff @(posedge clk) begin
    a_valid <= totals_valid && streaming && !rst;
    for (int i = 0; i < 6; i++) a_role[i] <= arriving_local == 4'(i);
    a_role[6] <= totals_value == REFERENCE_VALUE;
    a_cross <= arriving_local == 4'd1 || arriving_local == 4'd2
               || arriving_local == 4'd4 || arriving_local == 4'd5;
    a_sum <= totals_sum;
    a_bin <= offset(totals_bin);
  end

  // Natural bin k read as 10-bit two's complement is the signed bin index.
  // The trigger has a single LUT behind the two compares.
  logic        a_in_ref;

  assign a_in_ref = a_bin >= ranges.ref_low && a_bin <= ranges.ref_high;

  // CROSS MAGNITUDE
  // A cross sum takes one more register stage, so the sign reaches the carry
  // chain straight from a flip-flop.
  logic        cross_valid;
  logic [3:0]  cross_role;                    // Cr0, Ci0, Cr1, Ci1
  logic        cross_negative;
  logic [55:0] cross_sum;
  logic [55:0] cross_magnitude;

  always_ff @(posedge clk) begin
    cross_valid <= a_valid && a_cross;
    cross_role <= {a_role[5], a_role[4], a_role[2], a_role[1]};
    cross_negative <= a_cross && a_sum[55];
    cross_sum <= a_sum;
  end

  // (x ^ s) + s in one carry chain, with x on input c and s on input d
  fft_carry_chain #(.WIDTH(56), .INIT(16'h0FF0)) u_magnitude (
    .a('0), .b('0), .c(cross_sum), .d({56{cross_negative}}), .carry(cross_negative), .sum(cross_magnitude)
  );

  // BIN CAPTURE
  // Every value is captured by its role, in range or not. The 14 values of a
  // bin arrive in order with one bin index, so at the reference value of an
  // in-range bin every captured value belongs to that bin, and only the
  // trigger has to wait for the range compare. A band's last cross sum comes
  // at least two values, three cycles, before its reference value, so it is
  // in place a cycle late and still ahead of the lanes.
  logic [55:0] power0, cross_re0, cross_im0, power1, cross_re1, cross_im1, reference;
  logic        trigger;

  always_ff @(posedge clk) begin
    if (a_valid) begin
      if (a_role[0]) power0 <= a_sum;
      if (a_role[3]) power1 <= a_sum;
      if (a_role[6]) reference <= a_sum;
    end
    if (cross_valid) begin
      if (cross_role[0]) cross_re0 <= cross_magnitude;
      if (cross_role[1]) cross_im0 <= cross_magnitude;
      if (cross_role[2]) cross_re1 <= cross_magnitude;
      if (cross_role[3]) cross_im1 <= cross_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) trigger <= 1'b0;
    else trigger <= a_valid && a_in_ref && a_role[6];
  end

  // BAND POWER
  // The noise-rise compares are registered first and the addend is taken
  // from the captured P, so the band power runs two cycles behind the capture.
  logic        b_power;
  logic        b_second;
  logic        b_in_nr0, b_in_nr1;
  logic        power_add;
  logic [55:0] power_addend;
  logic [66:0] band_power;

  always_ff @(posedge clk) begin
    b_power <= a_valid && (a_role[0] || a_role[3]);
    b_second <= a_role[3];
    b_in_nr0 <= ranges.nr0_enable && a_bin >= ranges.nr0_low && a_bin <= ranges.nr0_high;
    b_in_nr1 <= ranges.nr1_enable && a_bin >= ranges.nr1_low && a_bin <= ranges.nr1_high;
    power_add <= b_power && (b_in_nr0 || b_in_nr1);
    power_addend <= b_second ? power1 : power0;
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
    if (!rst && trigger && cross_valid) $error("band_detector: cross sum captured with the lanes' start");
  end
`endif

  // TRACKED FLOOR MEMORY
  // Reads come only during the scan and writes only after it, so the memory
  // needs no logic for a read meeting a write. The entry read leaves a
  // register two cycles after its address.
  logic [9:0]  track_write;
  logic [10:0] track_count;
  logic [9:0]  track_read_address;
  logic [31:0] track_read_held;
  logic        track_push;
  logic [31:0] track_value;

`ifdef SYNTHESIS
  // The block RAMs are instantiated with their output register, which yosys
  // does not map. A read from the latch alone leaves 4.3 ns after the clock.
  // Two x18 blocks hold 16 bits each, port A writes and port B reads.
  logic [13:0] track_port_a, track_port_b;

  assign track_port_a = {track_write, 4'b0011};   // x18 write: byte enables on ADA[1:0]
  assign track_port_b = {track_read_address, 4'b0000};

  for (genvar half = 0; half < 2; half++) begin : g_track
    logic [17:0] data_in, data_out;

    assign data_in = {2'b00, track_value[16*half +: 16]};
    assign track_read_held[16*half +: 16] = data_out[15:0];

    /* verilator lint_off PINMISSING */
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .RESETMODE("SYNC")
    ) u_ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(track_push), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(track_port_a[13]), .ADA12(track_port_a[12]), .ADA11(track_port_a[11]), .ADA10(track_port_a[10]),
      .ADA9(track_port_a[9]), .ADA8(track_port_a[8]), .ADA7(track_port_a[7]), .ADA6(track_port_a[6]),
      .ADA5(track_port_a[5]), .ADA4(track_port_a[4]), .ADA3(track_port_a[3]), .ADA2(track_port_a[2]),
      .ADA1(track_port_a[1]), .ADA0(track_port_a[0]),
      .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
      .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]),
      .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]), .DIA5(data_in[5]), .DIA4(data_in[4]),
      .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(track_port_b[13]), .ADB12(track_port_b[12]), .ADB11(track_port_b[11]), .ADB10(track_port_b[10]),
      .ADB9(track_port_b[9]), .ADB8(track_port_b[8]), .ADB7(track_port_b[7]), .ADB6(track_port_b[6]),
      .ADB5(track_port_b[5]), .ADB4(track_port_b[4]), .ADB3(track_port_b[3]), .ADB2(track_port_b[2]),
      .ADB1(track_port_b[1]), .ADB0(track_port_b[0]),
      .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
      .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
      .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]), .DOB5(data_out[5]),
      .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]), .DOB1(data_out[1]), .DOB0(data_out[0])
    );
    /* verilator lint_on PINMISSING */
  end
`else
  (* no_rw_check *)
  logic [31:0] track_memory [TRACK_DEPTH];
  logic [31:0] track_read_data;

  always_ff @(posedge clk) begin
    if (track_push) track_memory[track_write] <= track_value;
    track_read_data <= track_memory[track_read_address];
    track_read_held <= track_read_data;
  end
`endif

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

  always_ff @(posedge clk) history_cleared <= !rst && !clearing;

  // TAIL: SERIAL MULTIPLIER
  // product = multiplicand * multiplier in 27 cycles after multiply_go. The
  // go pulse clears the product, so the steps need no select for the first.
  logic        multiply_go;
  logic        multiply_busy;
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
      multiply_count <= '0;
    end else if (multiply_busy) begin
      multiplier_bits <= {multiplier_bits[25:0], 1'b0};
      multiply_count <= multiply_count + 5'd1;
      if (multiply_count == 5'd26) begin
        multiply_busy <= 1'b0;
        multiply_done <= 1'b1;
      end
    end

    if (multiply_go) multiplier_bits <= multiplier;
    if (multiply_go) product <= '0;
    else if (multiply_busy) product <= {product[57:0], 1'b0} + (multiplier_bits[26] ? 59'(multiplicand) : 59'd0);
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
  // read latency. The count runs from the length less one down to -1, so its
  // sign ends the reads.
  logic        scan_go;
  logic        scan_busy;
  logic        scan_read;
  logic        scan_data;
  logic        scan_done;
  logic [11:0] scan_length;                   // length less one
  logic [11:0] scan_left;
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
      if (!scan_left[11]) begin
        scan_read <= 1'b1;
        scan_left <= scan_left - 12'd1;
        track_read_address <= track_read_address - 10'd1;
      end else if (!scan_read && !scan_data) begin
        scan_busy <= 1'b0;
        scan_done <= 1'b1;
      end
    end
    if (scan_go) scan_left <= scan_length;

    // The minimum starts at all ones, so the compare drives only the load
    // enable and the first entry needs no case of its own.
    if (scan_go) scan_minimum <= '1;
    else if (scan_data && track_read_held < scan_minimum) scan_minimum <= track_read_held;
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

  // Window and settings terms, registered ahead of their use over up to
  // three stages. The window record and the bank stay fixed from the end beat
  // to the decision, and the flush lasts at least nine cycles, so every term
  // has settled by its first use.
  logic [1:0]  bank_floor_set;                // per bank: FLOOR != 0
  logic [1:0]  bank_track_set;                // per bank: FLOOR_TRACK != 0
  logic [10:0] floor_track;
  logic        track_stored;
  logic        floor_exists;
  logic [10:0] scan_bound;
  logic        window_counted;
  logic        pim_allowed;

  always_ff @(posedge clk) begin
    lanes_idle <= &lane_idle;
    product_reaches <= product >= 59'(threshold_bins);
    ratio_reaches <= ratio >= settings.nr_threshold;
    ratio_needed <= floor_present && floor_value != 0 && segments != 0;
    for (int b = 0; b < 2; b++) begin
      bank_floor_set[b] <= bank_settings[b].floor != 0;
      bank_track_set[b] <= bank_settings[b].floor_track != 0;
    end
    floor_track <= settings.floor_track;
    track_stored <= track_count != 0;
    floor_exists <= settings.floor_mode ? bank_track_set[settings_bank] && track_stored
                                        : bank_floor_set[settings_bank];
    scan_bound <= floor_track < track_count ? floor_track : track_count;
    scan_length <= 12'(scan_bound) - 12'd1;
    window_counted <= rx_valid && segments != 0;
    pim_allowed <= ref_valid && ref_segments != 0;
    divide_for_ratio <= state == S_DENOMINATOR && ratio_needed;
  end

  assign nr_flag = rx_valid && floor_present && ratio_reaches;

  // The history takes its address and data every cycle, so only the write
  // strobe depends on the state.
  always_ff @(posedge clk) begin
    history_write_address <= clearing ? clear_address : window[9:0];
    history_write_data <= clearing ? '0 : {|pim_flags, nr_flag, ref_valid, rx_valid, ratio};
  end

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
      clearing <= 1'b1;
      streaming <= 1'b0;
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
        streaming <= 1'b0;
        state <= S_FLUSH;
      end

      case (state)
        // history cleared after every reset
        S_CLEAR: begin
          history_write <= 1'b1;
          clear_address <= clear_address + 10'd1;
          if (clear_address == 10'd1023) begin
            clearing <= 1'b0;
            state <= S_IDLE;
          end
        end

        // A start while streaming follows a window whose totals an SRAM reset
        // cut, so the band drops that window's sums and starts again.
        S_IDLE, S_STREAM: if (totals_start && !totals_end) begin
          settings_bank <= totals_start_bank;
          ranges <= ranges_of(bank_settings[totals_start_bank]);
          window <= totals_start_window;
          band_power <= '0;
          coherence0 <= '0;
          coherence1 <= '0;
          streaming <= 1'b1;
          state <= S_STREAM;
        end

        // last bins through the lanes, then the floor
        S_FLUSH: begin
          if (flush_count != 4'd8) flush_count <= flush_count + 4'd1;
          if (flush_count == 4'd8 && lanes_idle) begin
            floor_present <= floor_exists;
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
          divide_load <= 1'b1;
          divide_go <= 1'b1;
          if (ratio_needed) state <= S_RATIO;
          else state <= S_FLOOR;
        end

        // ratio = min(2^32 - 1, floor(B * 2^24 / (2 * segs * F)))
        S_RATIO: if (divide_done) begin
          ratio <= divide_result;
          divide_load <= 1'b1;
          divide_go <= 1'b1;
          state <= S_FLOOR;
        end

        // per-segment power min(2^32 - 1, floor(B * 2^8 / (2 * segs)))
        S_FLOOR: if (divide_done) begin
          track_push <= window_counted;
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
          pim_flags[0] <= pim_allowed && product_reaches;
          multiplicand <= 32'(coherence1);
          multiply_go <= 1'b1;
          state <= S_PIM1;
        end

        S_PIM1: if (multiply_done) state <= S_PIM1_FLAG;

        S_PIM1_FLAG: begin
          pim_flags[1] <= pim_allowed && product_reaches;
          state <= S_DECIDE;
        end

        S_DECIDE: begin
          decision_valid <= 1'b1;
          nr_alarm <= nr_flag;
          pim_alarm <= |pim_flags;
          history_write <= 1'b1;
          state <= S_IDLE;
        end
      endcase

      if (track_push) begin
        track_write <= track_write + 10'd1;
        if (track_count != 11'(TRACK_DEPTH)) track_count <= track_count + 11'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // A window's start or end that meets a decision is lost. The drain sequencer's
  // pause after each window keeps them apart.
  always_ff @(posedge clk)
    if (!rst && !(state inside {S_CLEAR, S_IDLE, S_STREAM}) && (totals_start || totals_end))
      $error("band_detector: window %s while the band decides", totals_start ? "start" : "end");

  // A start while streaming drops the cut window's sums. None of its values may
  // still be on their way to the band power or the coherence sums.
  always_ff @(posedge clk)
    if (!rst && state == S_STREAM && totals_start
        && (totals_valid || a_valid || cross_valid || trigger || b_power || power_add || |lane_busy || |lane_valid))
      $error("band_detector: window start while values of the cut window are in flight");
`endif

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
