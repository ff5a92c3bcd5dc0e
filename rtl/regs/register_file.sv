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
  settings_t pending;
  logic [4:0] error_bits;

  logic       detector_address;
  logic       detector_band;
  logic [5:0] detector_offset;

  assign detector_address = bus_addr[11:7] == 5'b00010;
  assign detector_band = bus_addr[6];
  assign detector_offset = bus_addr[5:0];

  function automatic logic detector_pending(input logic [5:0] offset);
    return offset <= DET_PIM_THRESHOLD;
  endfunction

  function automatic logic legal_range(input logic [31:0] value, input logic with_enable);
    return value[15:10] == '0 && value[30:26] == '0 && (with_enable || !value[31])
           && $signed(value[9:0]) <= $signed(value[25:16]);
  endfunction

  function automatic logic legal_detector(input logic [5:0] offset, input logic [31:0] value);
    case (offset)
      DET_NR_RANGE0, DET_NR_RANGE1: return legal_range(value, 1'b1);
      DET_REF_RANGE:                return legal_range(value, 1'b0);
      DET_FLOOR_MODE:               return value[31:27] == '0 && value[15:1] == '0
                                           && value[26:16] >= 11'd1 && value[26:16] <= 11'd1024;
      default:                      return 1'b1;
    endcase
  endfunction

  function automatic logic legal_value(input logic [11:0] addr, input logic [31:0] value);
    if (addr[11:7] == 5'b00010) return legal_detector(addr[5:0], value);
    case (addr)
      ADDR_FRAME_LEN:        return value[8:0] == 0 && value >= 32'(FRAME_LEN_MIN) && value <= 32'(FRAME_LEN_DEFAULT);
      ADDR_WINDOW_LEN:       return value >= 1 && value <= 1000;
      ADDR_FFT_SCHEDULE:     return value < 32'h400;
      ADDR_SKEW_WINDOW:      return value <= 256;
      ADDR_BAND_A_PRODUCT,
      ADDR_BAND_B_PRODUCT:   return value <= 1;
      ADDR_BAND_A_NCO,
      ADDR_BAND_B_NCO:       return 1'b1;
      ADDR_BAND_A_REF_DELAY,
      ADDR_BAND_B_REF_DELAY: return value <= 511;
      ADDR_SNAPSHOT_STREAM:  return value <= 5;
      default:               return 1'b0;
    endcase
  endfunction

  function automatic logic pending_address(input logic [11:0] addr);
    if (addr[11:7] == 5'b00010) return detector_pending(addr[5:0]);
    case (addr)
      ADDR_FRAME_LEN, ADDR_WINDOW_LEN, ADDR_FFT_SCHEDULE, ADDR_SKEW_WINDOW,
      ADDR_BAND_A_PRODUCT, ADDR_BAND_A_NCO, ADDR_BAND_A_REF_DELAY,
      ADDR_BAND_B_PRODUCT, ADDR_BAND_B_NCO, ADDR_BAND_B_REF_DELAY,
      ADDR_SNAPSHOT_STREAM: return 1'b1;
      default:              return 1'b0;
    endcase
  endfunction

  function automatic detector_settings_t detector_write(input detector_settings_t d, input logic [5:0] offset,
                                                       input logic [31:0] value);
    detector_settings_t n;
    n = d;
    case (offset)
      DET_NR_RANGE0: begin
        n.nr0_enable = value[31];
        n.nr0_low = value[9:0];
        n.nr0_high = value[25:16];
      end
      DET_NR_RANGE1: begin
        n.nr1_enable = value[31];
        n.nr1_low = value[9:0];
        n.nr1_high = value[25:16];
      end
      DET_REF_RANGE: begin
        n.ref_low = value[9:0];
        n.ref_high = value[25:16];
      end
      DET_FLOOR_MODE: begin
        n.floor_mode = value[0];
        n.floor_track = value[26:16];
      end
      DET_FLOOR:        n.floor = value;
      DET_NR_THRESHOLD: n.nr_threshold = value;
      default:          n.pim_threshold = value;
    endcase
    return n;
  endfunction

  // READ MUX
  logic [31:0] read_value;
  logic        read_mapped;
  logic [31:0] detector_value;
  logic        detector_mapped;
  logic [1:0][31:0] result_floor;
  logic [1:0][15:0] nr_alarm_count;
  logic [1:0][15:0] pim_alarm_count;

  function automatic logic [31:0] range_word(input logic enable, input logic [9:0] low, input logic [9:0] high);
    return {enable, 5'd0, high, 6'd0, low};
  endfunction

  always_comb begin
    detector_settings_t d;
    d = detector_band ? pending.detector[1] : pending.detector[0];
    detector_mapped = 1'b1;
    case (detector_offset)
      DET_NR_RANGE0:         detector_value = range_word(d.nr0_enable, d.nr0_low, d.nr0_high);
      DET_NR_RANGE1:         detector_value = range_word(d.nr1_enable, d.nr1_low, d.nr1_high);
      DET_REF_RANGE:         detector_value = range_word(1'b0, d.ref_low, d.ref_high);
      DET_FLOOR_MODE:        detector_value = {5'd0, d.floor_track, 15'd0, d.floor_mode};
      DET_FLOOR:             detector_value = d.floor;
      DET_NR_THRESHOLD:      detector_value = d.nr_threshold;
      DET_PIM_THRESHOLD:     detector_value = d.pim_threshold;
      DET_RESULT_WINDOW:     detector_value = result_window[detector_band];
      DET_RESULT_FLAGS:      detector_value = 32'(result_flags[detector_band]);
      DET_RESULT_RATIO:      detector_value = result_ratio[detector_band];
      DET_RESULT_COHERENCE0: detector_value = result_coherence0[detector_band];
      DET_RESULT_COHERENCE1: detector_value = result_coherence1[detector_band];
      DET_RESULT_FLOOR:      detector_value = result_floor[detector_band];
      DET_ALARM_COUNT:       detector_value = {pim_alarm_count[detector_band], nr_alarm_count[detector_band]};
      default: begin
        detector_value = '0;
        detector_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    read_mapped = 1'b1;
    case (bus_addr)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CONTROL:          read_value = '0;
      ADDR_STATUS:           read_value = {reset_count, 8'd0, status_sync[6:0], commit_pending};
      ADDR_ERROR:            read_value = {27'd0, error_bits};
      ADDR_FRAME_LEN:        read_value = 32'(pending.frame_len);
      ADDR_WINDOW_LEN:       read_value = 32'(pending.window_len);
      ADDR_FFT_SCHEDULE:     read_value = 32'(pending.fft_schedule);
      ADDR_SKEW_WINDOW:      read_value = 32'(pending.skew_window);
      ADDR_BAND_A_PRODUCT:   read_value = 32'(pending.band_product[0]);
      ADDR_BAND_A_NCO:       read_value = pending.band_nco[0];
      ADDR_BAND_A_REF_DELAY: read_value = 32'(pending.band_ref_delay[0]);
      ADDR_BAND_B_PRODUCT:   read_value = 32'(pending.band_product[1]);
      ADDR_BAND_B_NCO:       read_value = pending.band_nco[1];
      ADDR_BAND_B_REF_DELAY: read_value = 32'(pending.band_ref_delay[1]);
      ADDR_SNAPSHOT_STREAM:  read_value = 32'(pending.snapshot_stream);
      default: begin
        read_value = detector_value;
        read_mapped = detector_address && detector_mapped;
      end
    endcase
  end

  // BUS ACCESS
  logic write_pending;
  logic write_control;
  logic write_error;
  logic commit_request;
  logic snapshot_request;
  logic busy;
  logic illegal;
  logic access_error;

  assign write_pending = bus_req && bus_we && pending_address(bus_addr);
  assign write_control = bus_req && bus_we && bus_addr == ADDR_CONTROL;
  assign write_error = bus_req && bus_we && bus_addr == ADDR_ERROR;
  assign commit_request = write_control && bus_wdata[0];
  assign snapshot_request = write_control && |bus_wdata[4:1];
  assign busy = (write_pending || commit_request) && commit_pending;
  assign illegal = write_pending && !legal_value(bus_addr, bus_wdata);

  always_comb begin
    access_error = 1'b0;
    if (bus_we) begin
      if (!(pending_address(bus_addr) || bus_addr == ADDR_CONTROL || bus_addr == ADDR_ERROR))
        access_error = 1'b1;
      if (busy || illegal) access_error = 1'b1;
      if (commit_request && dsp_in_reset) access_error = 1'b1;
      if (snapshot_request && sram_in_reset) access_error = 1'b1;
    end else if (!read_mapped) begin
      access_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bus_ack <= bus_req && !rst;
    bus_err <= access_error;
    bus_rdata <= bus_we ? 32'd0 : read_value;
    snapshot_arm <= 1'b0;
    snapshot_trigger <= 1'b0;
    set_lock <= 1'b0;
    set_unlock <= 1'b0;
    fault_last <= fault_level;

    if (rst) begin
      pending <= SETTINGS_DEFAULT;
      error_bits <= '0;
    end else begin
      if (bus_req && !access_error) begin
        if (write_pending && detector_address) begin
          if (detector_band) pending.detector[1] <= detector_write(pending.detector[1], detector_offset, bus_wdata);
          else pending.detector[0] <= detector_write(pending.detector[0], detector_offset, bus_wdata);
        end else if (write_pending) begin
          case (bus_addr)
            ADDR_FRAME_LEN:        pending.frame_len <= bus_wdata[19:0];
            ADDR_WINDOW_LEN:       pending.window_len <= bus_wdata[9:0];
            ADDR_FFT_SCHEDULE:     pending.fft_schedule <= bus_wdata[9:0];
            ADDR_SKEW_WINDOW:      pending.skew_window <= bus_wdata[8:0];
            ADDR_BAND_A_PRODUCT:   pending.band_product[0] <= bus_wdata[0];
            ADDR_BAND_A_NCO:       pending.band_nco[0] <= bus_wdata;
            ADDR_BAND_A_REF_DELAY: pending.band_ref_delay[0] <= bus_wdata[8:0];
            ADDR_BAND_B_PRODUCT:   pending.band_product[1] <= bus_wdata[0];
            ADDR_BAND_B_NCO:       pending.band_nco[1] <= bus_wdata;
            ADDR_BAND_B_REF_DELAY: pending.band_ref_delay[1] <= bus_wdata[8:0];
            default:               pending.snapshot_stream <= bus_wdata[2:0];
          endcase
        end
        if (write_control) begin
          snapshot_arm <= bus_wdata[1];
          snapshot_trigger <= bus_wdata[2];
          set_lock <= bus_wdata[3];
          set_unlock <= bus_wdata[4];
        end
      end

      // ERROR BITS
      if (write_error) error_bits <= error_bits & ~bus_wdata[4:0];
      if (illegal && bus_addr == ADDR_FRAME_LEN) error_bits[0] <= 1'b1;
      if (busy) error_bits[1] <= 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (fault_level[i] && !fault_last[i]) error_bits[2+i] <= 1'b1;
      end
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

    always_ff @(posedge clk) begin
      result_seen[b] <= result_toggle_sync[b];
      result_update[b] <= 1'b0;
      if (rst || dsp_in_reset) begin
        result_window[b] <= 32'hFFFF_FFFF;
        result_flags[b] <= '0;
        result_ratio[b] <= '0;
        result_coherence0[b] <= '0;
        result_coherence1[b] <= '0;
        result_floor[b] <= '0;
        nr_alarm_count[b] <= '0;
        pim_alarm_count[b] <= '0;
      end else if (result_toggle_sync[b] != result_seen[b]) begin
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

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst && bus_req && !access_error && commit_request) begin
      transfer <= pending;
      request <= !request;
    end
  end

endmodule
