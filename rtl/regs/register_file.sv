// Host register file with double-buffered settings for the DSP domain.
module register_file
  import gomera_pkg::*;
(
  input  logic        clk,                    // eth_tx_clk
  input  logic        rst,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,
  input  logic        rx_locked,              // from other domains, synchronized here
  input  logic        tx_locked,
  input  logic        rx_clock_ok,
  input  logic        tx_clock_ok,
  input  logic        tx_joined,
  input  logic        pll_locked,
  input  logic        snapshot_held,
  input  logic        drain_overrun,          // levels held at least two eth_tx_clk cycles
  input  logic        rx_overflow,
  input  logic        tx_overflow,
  input  logic        sram_rst,
  output logic        snapshot_arm,           // single-cycle pulses
  output logic        snapshot_trigger,
  output logic        set_lock,
  output logic        set_unlock,
  input  logic        session_open,           // host port, STATUS[8]
  output logic        mdio_start,             // pulse with mdio_command
  output logic [26:0] mdio_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  output settings_t   dsp_settings,
  output logic        dsp_settings_update,

  // detector decisions, dsp_clk side
  input  logic [1:0]        detector_valid,         // pulses, at least 64 dsp_clk cycles apart per band
  input  logic [1:0][31:0]  detector_window,
  input  logic [1:0][6:0]   detector_flags,
  input  logic [1:0][31:0]  detector_ratio,
  input  logic [1:0][26:0]  detector_coherence0,
  input  logic [1:0][26:0]  detector_coherence1,
  input  logic [1:0][31:0]  detector_floor,

  // detector results, host clock side, for alarm events
  output logic [1:0]        result_update,          // pulse when a band's result registers change
  output logic [1:0][31:0]  result_window,
  output logic [1:0][6:0]   result_flags,
  output logic [1:0][31:0]  result_ratio,
  output logic [1:0][31:0]  result_coherence0,
  output logic [1:0][31:0]  result_coherence1
);

  // ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_LEN = 12'h010;
  localparam logic [11:0] ADDR_WINDOW_LEN = 12'h014;
  localparam logic [11:0] ADDR_FFT_SCHEDULE = 12'h018;
  localparam logic [11:0] ADDR_SKEW_WINDOW = 12'h01C;
  localparam logic [11:0] ADDR_BAND_A_PRODUCT = 12'h020;
  localparam logic [11:0] ADDR_BAND_A_NCO = 12'h024;
  localparam logic [11:0] ADDR_BAND_A_REF_DELAY = 12'h028;
  localparam logic [11:0] ADDR_BAND_B_PRODUCT = 12'h030;
  localparam logic [11:0] ADDR_BAND_B_NCO = 12'h034;
  localparam logic [11:0] ADDR_BAND_B_REF_DELAY = 12'h038;
  localparam logic [11:0] ADDR_SNAPSHOT_STREAM = 12'h040;
  localparam logic [11:0] ADDR_MDIO_COMMAND = 12'h044;
  localparam logic [11:0] ADDR_MDIO_STATUS = 12'h048;

  // detector block of band b at 0x100 + 0x40 b
  localparam logic [5:0] DET_NR_RANGE0 = 6'h00;
  localparam logic [5:0] DET_NR_RANGE1 = 6'h04;
  localparam logic [5:0] DET_REF_RANGE = 6'h08;
  localparam logic [5:0] DET_FLOOR_MODE = 6'h0C;
  localparam logic [5:0] DET_FLOOR = 6'h10;
  localparam logic [5:0] DET_NR_THRESHOLD = 6'h14;
  localparam logic [5:0] DET_PIM_THRESHOLD = 6'h18;
  localparam logic [5:0] DET_RESULT_WINDOW = 6'h20;
  localparam logic [5:0] DET_RESULT_FLAGS = 6'h24;
  localparam logic [5:0] DET_RESULT_RATIO = 6'h28;
  localparam logic [5:0] DET_RESULT_COHERENCE0 = 6'h2C;
  localparam logic [5:0] DET_RESULT_COHERENCE1 = 6'h30;
  localparam logic [5:0] DET_RESULT_FLOOR = 6'h34;
  localparam logic [5:0] DET_ALARM_COUNT = 6'h38;

  localparam logic [31:0] ID_VALUE = 32'h474D_5031;

  // STATUS SYNCHRONIZERS
  logic [11:0] status_raw;
  logic [11:0] status_sync;

  assign status_raw = {dsp_rst, sram_rst, tx_overflow, rx_overflow, drain_overrun, snapshot_held,
                       pll_locked, tx_joined, tx_clock_ok, rx_clock_ok, tx_locked, rx_locked};

  sync_bits #(.WIDTH(12)) u_status (.clk(clk), .d(status_raw), .q(status_sync));

  logic       dsp_in_reset;
  logic       sram_in_reset;
  logic [2:0] fault_level;                    // tx overflow, rx overflow, drain overrun
  logic [2:0] fault_last;

  assign dsp_in_reset = status_sync[11];
  assign sram_in_reset = status_sync[10];
  assign fault_level = status_sync[9:7];

  // HOST RESET COUNT
  // The count must survive the reset it counts, so it has no reset and takes
  // its zero from the configuration. The power-up reset is counted too, which
  // makes the first value seen by the host 1.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] reset_count = '0;
  logic        rst_last = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    rst_last <= rst;
    if (rst_last && !rst) reset_count <= reset_count + 1'b1;
  end

  // SETTINGS CROSSING
  // A commit copies the pending set into transfer and flips request. The
  // transfer register is loaded only while request equals the returned
  // acknowledge, so it is stable whenever the DSP side samples it.
  settings_t transfer;
  /* verilator lint_off PROCASSINIT */
  logic      request = 1'b0;
  logic      acknowledge = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic      acknowledge_sync;
  logic      request_sync;
  logic      commit_pending;

  sync_bits #(.WIDTH(1)) u_ack (.clk(clk), .d(acknowledge), .q(acknowledge_sync));
  sync_bits #(.WIDTH(1)) u_req (.clk(dsp_clk), .d(request), .q(request_sync));

  assign commit_pending = request != acknowledge_sync;

  // Arming is checked against the FRAME_LEN of the last accepted commit. Like
  // the DSP copy, that flag has no reset and starts from the default length.
  localparam logic [19:0] SNAPSHOT_LEN_MIN = 20'd87040;  // SRAM under 70% busy with a snapshot

  /* verilator lint_off PROCASSINIT */
  logic snapshot_short = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The DSP copy is kept through a DSP reset and starts from the defaults at
  // configuration. A host reset clears only the pending set.
  /* verilator lint_off PROCASSINIT */
  settings_t committed = SETTINGS_DEFAULT;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dsp_clk) begin
    dsp_settings_update <= 1'b0;
    if (!dsp_rst && request_sync != acknowledge) begin
      committed <= transfer;
      acknowledge <= request_sync;
      dsp_settings_update <= 1'b1;
    end
  end

  assign dsp_settings = committed;

`ifndef SYNTHESIS
  settings_t transfer_last;

  always_ff @(posedge dsp_clk) begin
    transfer_last <= transfer;
    if (!dsp_rst && request_sync != acknowledge && transfer != transfer_last)
      $error("crossing: settings changed while crossing");
  end
`endif

  // PENDING SETTINGS
  // Field numbers: 0 to 10 follow the general map from FRAME_LEN to
  // SNAPSHOT_STREAM, and detector offset 4k of band b is field 11 + 7b + k.
  localparam int FIELDS = 25;

  settings_t pending;
  logic [4:0] error_bits;

  function automatic logic [FIELDS-1:0] field_hits(input logic [11:0] addr);
    logic [FIELDS-1:0] hits;
    hits = '0;
    case (addr)
      ADDR_FRAME_LEN:        hits[0] = 1'b1;
      ADDR_WINDOW_LEN:       hits[1] = 1'b1;
      ADDR_FFT_SCHEDULE:     hits[2] = 1'b1;
      ADDR_SKEW_WINDOW:      hits[3] = 1'b1;
      ADDR_BAND_A_PRODUCT:   hits[4] = 1'b1;
      ADDR_BAND_A_NCO:       hits[5] = 1'b1;
      ADDR_BAND_A_REF_DELAY: hits[6] = 1'b1;
      ADDR_BAND_B_PRODUCT:   hits[7] = 1'b1;
      ADDR_BAND_B_NCO:       hits[8] = 1'b1;
      ADDR_BAND_B_REF_DELAY: hits[9] = 1'b1;
      ADDR_SNAPSHOT_STREAM:  hits[10] = 1'b1;
      default:               ;
    endcase
    if (addr[11:7] == 5'b00010 && addr[1:0] == 2'd0 && addr[5:0] <= DET_PIM_THRESHOLD)
      hits[11 + (addr[6] ? 7 : 0) + int'(addr[4:2])] = 1'b1;
    return hits;
  endfunction

  function automatic logic readable(input logic [11:0] addr);
    if (addr[11:7] == 5'b00010)
      return addr[1:0] == 2'd0 && (addr[5:0] <= DET_PIM_THRESHOLD
                                   || (addr[5:0] >= DET_RESULT_WINDOW && addr[5:0] <= DET_ALARM_COUNT));
    case (addr)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR, ADDR_MDIO_COMMAND, ADDR_MDIO_STATUS: return 1'b1;
      default:                                        return |field_hits(addr);
    endcase
  endfunction

  function automatic logic legal_range(input logic [31:0] value, input logic with_enable);
    return value[15:10] == '0 && value[30:26] == '0 && (with_enable || !value[31])
           && $signed(value[9:0]) <= $signed(value[25:16]);
  endfunction

  function automatic logic legal_detector(input logic [2:0] field, input logic [31:0] value);
    case (field)
      3'd0, 3'd1: return legal_range(value, 1'b1);
      // the reference's bins end at +-409, where the decimator's passband ends
      3'd2:       return legal_range(value, 1'b0) && $signed(value[9:0]) >= -10'sd409
                         && $signed(value[25:16]) <= 10'sd409;
      3'd3:       return value[31:27] == '0 && value[15:1] == '0
                         && value[26:16] >= 11'd1 && value[26:16] <= 11'd1024;
      default:    return 1'b1;
    endcase
  endfunction

  // Every field checks the word alone, so the checks do not wait for the
  // address decode and the access check only picks one of them.
  function automatic logic [FIELDS-1:0] legal_values(input logic [31:0] value);
    logic [FIELDS-1:0] legal;
    legal[0] = value[31:20] == '0 && value[8:0] == '0 && value[19:9] >= FRAME_LEN_MIN[19:9]
               && value[19:9] <= FRAME_LEN_DEFAULT[19:9];
    legal[1] = value[31:10] == '0 && value[9:0] != '0 && value[9:0] <= 10'd1000;
    legal[2] = value[31:10] == '0;
    legal[3] = value[31:8] == '0 || value == 32'd256;
    legal[4] = value[31:1] == '0;
    legal[5] = 1'b1;
    legal[6] = value[31:9] == '0;
    legal[7] = legal[4];
    legal[8] = 1'b1;
    legal[9] = legal[6];
    legal[10] = value[31:3] == '0 && value[2:0] <= 3'd5;
    for (int k = 0; k < 7; k++) begin
      legal[11 + k] = legal_detector(3'(k), value);
      legal[18 + k] = legal[11 + k];
    end
    return legal;
  endfunction

  function automatic detector_settings_t detector_write(input detector_settings_t d, input logic [6:0] hits,
                                                       input logic [31:0] value);
    detector_settings_t n;
    n = d;
    if (hits[0]) begin
      n.nr0_enable = value[31];
      n.nr0_low = value[9:0];
      n.nr0_high = value[25:16];
    end
    if (hits[1]) begin
      n.nr1_enable = value[31];
      n.nr1_low = value[9:0];
      n.nr1_high = value[25:16];
    end
    if (hits[2]) begin
      n.ref_low = value[9:0];
      n.ref_high = value[25:16];
    end
    if (hits[3]) begin
      n.floor_mode = value[0];
      n.floor_track = value[26:16];
    end
    if (hits[4]) n.floor = value;
    if (hits[5]) n.nr_threshold = value;
    if (hits[6]) n.pim_threshold = value;
    return n;
  endfunction

  // REQUEST STAGE
  // The request is taken into local registers with only the address decode and
  // the value checks in front of them, because the bus arrives from the far
  // side of the device.
  logic               take_valid;
  logic               take_we;
  logic [3:0]         take_page;              // address bits 11:8
  logic               take_results;           // address bit 5, detector results
  logic [31:0]        take_wdata;
  logic [FIELDS-1:0]  take_field;
  logic               take_setting;           // any pending setting
  logic [FIELDS-1:0]  take_legal;
  logic               take_control;
  logic               take_error;
  logic               take_mdio;
  logic               take_readable;
  logic [15:0]        general_select;         // one-hot read selects, per read group
  logic [13:0]        setting_select;         // 7 words per band
  logic [13:0]        result_select;

  always_ff @(posedge clk) begin
    take_valid <= bus_req && !rst;
    take_we <= bus_we;
    take_page <= bus_addr[11:8];
    take_results <= bus_addr[5];
    take_wdata <= bus_wdata;
    take_field <= field_hits(bus_addr);
    take_setting <= |field_hits(bus_addr);
    take_legal <= legal_values(bus_wdata);
    take_control <= bus_addr == ADDR_CONTROL;
    take_error <= bus_addr == ADDR_ERROR;
    take_mdio <= bus_addr == ADDR_MDIO_COMMAND;
    take_readable <= readable(bus_addr);
  end

  // The read selects are decoded apart for each group and kept apart, so that
  // no decode is shared between the groups, which sit far from each other.
  function automatic logic [15:0] general_hits(input logic [7:0] addr);
    logic [15:0] hits;
    hits = '0;
    case (addr)
      ADDR_ID[7:0]:               hits[0] = 1'b1;
      ADDR_STATUS[7:0]:           hits[1] = 1'b1;
      ADDR_ERROR[7:0]:            hits[2] = 1'b1;
      ADDR_FRAME_LEN[7:0]:        hits[3] = 1'b1;
      ADDR_WINDOW_LEN[7:0]:       hits[4] = 1'b1;
      ADDR_FFT_SCHEDULE[7:0]:     hits[5] = 1'b1;
      ADDR_SKEW_WINDOW[7:0]:      hits[6] = 1'b1;
      ADDR_BAND_A_PRODUCT[7:0]:   hits[7] = 1'b1;
      ADDR_BAND_A_NCO[7:0]:       hits[8] = 1'b1;
      ADDR_BAND_A_REF_DELAY[7:0]: hits[9] = 1'b1;
      ADDR_BAND_B_PRODUCT[7:0]:   hits[10] = 1'b1;
      ADDR_BAND_B_NCO[7:0]:       hits[11] = 1'b1;
      ADDR_BAND_B_REF_DELAY[7:0]: hits[12] = 1'b1;
      ADDR_SNAPSHOT_STREAM[7:0]:  hits[13] = 1'b1;
      ADDR_MDIO_COMMAND[7:0]:     hits[14] = 1'b1;
      ADDR_MDIO_STATUS[7:0]:      hits[15] = 1'b1;
      default:                    ;
    endcase
    return hits;
  endfunction

  // The two groups are told apart by addr[5], which done_source holds.
  function automatic logic [13:0] detector_hits(input logic [6:0] addr, input logic results);
    logic [6:0] hits;
    hits = '0;
    case (addr[5:0] & 6'h1F | (results ? 6'h20 : 6'h00))
      DET_NR_RANGE0, DET_RESULT_WINDOW:        hits[0] = 1'b1;
      DET_NR_RANGE1, DET_RESULT_FLAGS:         hits[1] = 1'b1;
      DET_REF_RANGE, DET_RESULT_RATIO:         hits[2] = 1'b1;
      DET_FLOOR_MODE, DET_RESULT_COHERENCE0:   hits[3] = 1'b1;
      DET_FLOOR, DET_RESULT_COHERENCE1:        hits[4] = 1'b1;
      DET_NR_THRESHOLD, DET_RESULT_FLOOR:      hits[5] = 1'b1;
      DET_PIM_THRESHOLD, DET_ALARM_COUNT:      hits[6] = 1'b1;
      default:                                 ;
    endcase
    return addr[6] ? {hits, 7'd0} : {7'd0, hits};
  endfunction

  (* keep *) always_ff @(posedge clk) general_select <= general_hits(bus_addr[7:0]);
  (* keep *) always_ff @(posedge clk) setting_select <= detector_hits(bus_addr[6:0], 1'b0);
  (* keep *) always_ff @(posedge clk) result_select <= detector_hits(bus_addr[6:0], 1'b1);

  // READ MUX
  // Its sources are spread widely, so the general, detector setting and
  // detector result words are registered apart and joined one cycle later.
  logic [31:0] general_value;
  logic [31:0] setting_value;
  logic [31:0] result_value;
  logic [1:0][31:0] result_floor;
  logic [1:0][15:0] nr_alarm_count;
  logic [1:0][15:0] pim_alarm_count;

  function automatic logic [31:0] range_word(input logic enable, input logic [9:0] low, input logic [9:0] high);
    return {enable, 5'd0, high, 6'd0, low};
  endfunction

  function automatic logic [31:0] select_word(input logic [15:0] select, input logic [15:0][31:0] words);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 16; k++) value |= select[k] ? words[k] : 32'd0;
    return value;
  endfunction

  logic [15:0][31:0] general_words;
  logic [15:0][31:0] setting_words;
  logic [15:0][31:0] result_words;

  assign general_words = {{15'd0, mdio_busy, mdio_read_data}, {5'd0, mdio_command}, 32'(pending.snapshot_stream),
                          32'(pending.band_ref_delay[1]), pending.band_nco[1], 32'(pending.band_product[1]),
                          32'(pending.band_ref_delay[0]), pending.band_nco[0], 32'(pending.band_product[0]),
                          32'(pending.skew_window), 32'(pending.fft_schedule), 32'(pending.window_len),
                          32'(pending.frame_len), {27'd0, error_bits},
                          {reset_count, 7'd0, session_open, status_sync[6:0], commit_pending}, ID_VALUE};

  always_comb begin
    setting_words = '0;
    result_words = '0;
    for (int b = 0; b < 2; b++) begin
      detector_settings_t d;
      d = pending.detector[b];
      setting_words[7 * b + 0] = range_word(d.nr0_enable, d.nr0_low, d.nr0_high);
      setting_words[7 * b + 1] = range_word(d.nr1_enable, d.nr1_low, d.nr1_high);
      setting_words[7 * b + 2] = range_word(1'b0, d.ref_low, d.ref_high);
      setting_words[7 * b + 3] = {5'd0, d.floor_track, 15'd0, d.floor_mode};
      setting_words[7 * b + 4] = d.floor;
      setting_words[7 * b + 5] = d.nr_threshold;
      setting_words[7 * b + 6] = d.pim_threshold;
      result_words[7 * b + 0] = result_window[b];
      result_words[7 * b + 1] = 32'(result_flags[b]);
      result_words[7 * b + 2] = result_ratio[b];
      result_words[7 * b + 3] = result_coherence0[b];
      result_words[7 * b + 4] = result_coherence1[b];
      result_words[7 * b + 5] = result_floor[b];
      result_words[7 * b + 6] = {pim_alarm_count[b], nr_alarm_count[b]};
    end
  end

  assign general_value = select_word(general_select, general_words);
  assign setting_value = select_word({2'd0, setting_select}, setting_words);
  assign result_value = select_word({2'd0, result_select}, result_words);

  // CHECK STAGE
  // Every effect of an access is decided here from the request registers. The
  // decision is one flip-flop per kind of effect, and the field, data and
  // control bits beside it are plain copies, so no clear of a wide register
  // waits for the check.
  logic write_pending;
  logic commit_request;
  logic snapshot_request;
  logic capture_request;                      // arm or trigger, which act in both domains
  logic arm_request;
  logic busy;
  logic illegal;
  logic access_error;

  assign write_pending = take_we && take_setting;
  assign commit_request = take_we && take_control && take_wdata[0];
  assign snapshot_request = take_we && take_control && |take_wdata[4:1];
  assign capture_request = take_we && take_control && |take_wdata[2:1];
  assign arm_request = take_we && take_control && take_wdata[1];
  assign busy = (write_pending || commit_request) && commit_pending;
  assign illegal = write_pending && !(|(take_field & take_legal));

  always_comb begin
    access_error = 1'b0;
    if (take_we) begin
      if (!(write_pending || take_control || take_error || take_mdio)) access_error = 1'b1;
      if (busy || illegal) access_error = 1'b1;
      if (take_mdio && mdio_busy) access_error = 1'b1;
      if ((commit_request || capture_request) && dsp_in_reset) access_error = 1'b1;
      if (snapshot_request && sram_in_reset) access_error = 1'b1;
      if (arm_request && snapshot_short) access_error = 1'b1;
    end else if (!take_readable) begin
      access_error = 1'b1;
    end
  end

  logic              done_valid;
  logic              done_error;
  logic [2:0][31:0]  done_read;               // general, detector setting, detector result
  logic [2:0]        done_source;
  logic [31:0]       done_data;
  logic [FIELDS-1:0] done_field;
  logic              done_write;
  logic              done_commit;
  logic [3:0]        done_commit_copy;        // transfer load, one per quarter
  logic              done_mdio;
  logic              done_control;            // arm, trigger, lock, unlock from done_data[4:1]
  logic              done_clear;              // error bits to clear from done_data[4:0]
  logic              done_frame_illegal;
  logic              done_busy;

  always_ff @(posedge clk) begin
    done_valid <= take_valid && !rst;
    done_error <= access_error;
    done_read <= {result_value, setting_value, general_value};
    done_source[0] <= !take_we && take_page == 4'h0;
    done_source[1] <= !take_we && take_page == 4'h1 && !take_results;
    done_source[2] <= !take_we && take_page == 4'h1 && take_results;
    done_data <= take_wdata;
    done_field <= take_field;
    done_write <= take_valid && take_we && !access_error;
    done_commit <= take_valid && !access_error && commit_request;
    done_mdio <= take_valid && !access_error && take_we && take_mdio;
    done_control <= take_valid && !access_error && take_we && take_control;
    done_clear <= take_valid && take_we && take_error;
    done_frame_illegal <= take_valid && illegal && take_field[0];
    done_busy <= take_valid && busy;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && bus_req && (take_valid || done_valid)) $error("bus: request while an access is in flight");
  end
`endif

  // WRITE STAGE
  always_ff @(posedge clk) begin
    bus_ack <= done_valid && !rst;
    bus_err <= done_error;
    bus_rdata <= (done_source[0] ? done_read[0] : 32'd0) | (done_source[1] ? done_read[1] : 32'd0)
                 | (done_source[2] ? done_read[2] : 32'd0);
    snapshot_arm <= 1'b0;
    snapshot_trigger <= 1'b0;
    set_lock <= 1'b0;
    set_unlock <= 1'b0;
    mdio_start <= 1'b0;
    fault_last <= fault_level;

    if (rst) begin
      pending <= SETTINGS_DEFAULT;
      error_bits <= '0;
      mdio_command <= '0;
    end else begin
      if (done_mdio) begin
        mdio_start <= 1'b1;
        mdio_command <= done_data[26:0];
      end

      if (done_write) begin
        if (done_field[0]) pending.frame_len <= done_data[19:0];
        if (done_field[1]) pending.window_len <= done_data[9:0];
        if (done_field[2]) pending.fft_schedule <= done_data[9:0];
        if (done_field[3]) pending.skew_window <= done_data[8:0];
        if (done_field[4]) pending.band_product[0] <= done_data[0];
        if (done_field[5]) pending.band_nco[0] <= done_data;
        if (done_field[6]) pending.band_ref_delay[0] <= done_data[8:0];
        if (done_field[7]) pending.band_product[1] <= done_data[0];
        if (done_field[8]) pending.band_nco[1] <= done_data;
        if (done_field[9]) pending.band_ref_delay[1] <= done_data[8:0];
        if (done_field[10]) pending.snapshot_stream <= done_data[2:0];
        pending.detector[0] <= detector_write(pending.detector[0], done_field[17:11], done_data);
        pending.detector[1] <= detector_write(pending.detector[1], done_field[24:18], done_data);
      end

      if (done_control) {set_unlock, set_lock, snapshot_trigger, snapshot_arm} <= done_data[4:1];

      // ERROR BITS
      if (done_clear) error_bits <= error_bits & ~done_data[4:0];
      if (done_frame_illegal) error_bits[0] <= 1'b1;
      if (done_busy) error_bits[1] <= 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (fault_level[i] && !fault_last[i]) error_bits[2+i] <= 1'b1;
      end
    end
  end

  // COMMIT
  // transfer is loaded in reset too, which is harmless because request does
  // not move then, and it keeps the reset out of the enable of its 470
  // flip-flops.
  for (genvar q = 0; q < 4; q++) begin : g_transfer
    localparam int LOW = q * $bits(settings_t) / 4;
    localparam int HIGH = (q + 1) * $bits(settings_t) / 4 - 1;

    (* keep *) always_ff @(posedge clk) done_commit_copy[q] <= take_valid && !access_error && commit_request;

    always_ff @(posedge clk) begin
      if (done_commit_copy[q]) transfer[HIGH:LOW] <= pending[HIGH:LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && done_commit) begin
      request <= !request;
      snapshot_short <= pending.frame_len < SNAPSHOT_LEN_MIN;
    end
  end

  // DETECTOR RESULT CROSSING
  // Each band's decision is held in dsp_clk registers and announced by a
  // toggle. The held word changes only at the next decision of the band, which
  // comes a window (at least 0.67 ms) later, so it is stable whenever the host
  // side copies it after seeing the toggle.
  localparam int RESULT_WIDTH = 32 + 7 + 32 + 27 + 27 + 32;

  logic [1:0][RESULT_WIDTH-1:0] result_held;
  /* verilator lint_off PROCASSINIT */
  logic [1:0] result_toggle = '0;
  logic [1:0] result_seen = '0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] result_toggle_sync;

  sync_bits #(.WIDTH(2)) u_result_toggle (.clk(clk), .d(result_toggle), .q(result_toggle_sync));

  for (genvar b = 0; b < 2; b++) begin : g_result
    logic [6:0] flags_in;

    assign flags_in = result_held[b][RESULT_WIDTH-33 -: 7];

    always_ff @(posedge dsp_clk) begin
      if (detector_valid[b] && !dsp_rst) begin
        result_held[b] <= {detector_window[b], detector_flags[b], detector_ratio[b], detector_coherence0[b],
                           detector_coherence1[b], detector_floor[b]};
        result_toggle[b] <= !result_toggle[b];
      end
    end

`ifndef SYNTHESIS
    /* verilator lint_off PROCASSINIT */
    int result_gap = 64;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge dsp_clk) begin
      if (detector_valid[b] && result_gap < 64) $error("crossing: detector results closer than 64 cycles");
      result_gap <= detector_valid[b] ? 0 : (result_gap < 64 ? result_gap + 1 : 64);
    end
`endif

    // The clear and the toggle are both taken into registers first, so the
    // clear of these 190 flip-flops comes from a flop of this band, and the
    // update keeps its order with the clear, one cycle later than seen.
    /* verilator lint_off PROCASSINIT */
    logic clear = 1'b1;
    logic toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
      clear <= rst || dsp_in_reset;
      toggle <= result_toggle_sync[b];
    end

    always_ff @(posedge clk) begin
      result_seen[b] <= toggle;
      result_update[b] <= 1'b0;
      if (clear) begin
        result_window[b] <= 32'hFFFF_FFFF;
        result_flags[b] <= '0;
        result_ratio[b] <= '0;
        result_coherence0[b] <= '0;
        result_coherence1[b] <= '0;
        result_floor[b] <= '0;
        nr_alarm_count[b] <= '0;
        pim_alarm_count[b] <= '0;
      end else if (toggle != result_seen[b]) begin
        result_update[b] <= 1'b1;
        result_window[b] <= result_held[b][RESULT_WIDTH-1 -: 32];
        result_flags[b] <= flags_in;
        result_ratio[b] <= result_held[b][RESULT_WIDTH-40 -: 32];
        result_coherence0[b] <= 32'(result_held[b][RESULT_WIDTH-72 -: 27]);
        result_coherence1[b] <= 32'(result_held[b][RESULT_WIDTH-99 -: 27]);
        result_floor[b] <= result_held[b][31:0];
        if (flags_in[4] && nr_alarm_count[b] != 16'hFFFF) nr_alarm_count[b] <= nr_alarm_count[b] + 16'd1;
        if (|flags_in[6:5] && pim_alarm_count[b] != 16'hFFFF) pim_alarm_count[b] <= pim_alarm_count[b] + 16'd1;
      end
    end
  end

endmodule
