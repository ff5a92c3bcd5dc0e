// Shared types and constants of the receive monitor.
package gomera_pkg;

  // STREAMS
  localparam int RX_STREAMS = 4;              // A0, A1, B0, B1
  localparam int TX_STREAMS = 2;              // T1, T2
  localparam int ENGINES = 6;                 // A0, A1, B0, B1, RA, RB
  localparam int VALUES_PER_BIN = 14;

  // LINK FRAME LANE
  localparam logic [7:0] FRAME_SYNC = 8'h17;
  localparam logic [7:0] FRAME_START = 8'hE8;

  // SEGMENT TAG BITS
  localparam int TAG_SEG_OK = 0;
  localparam int TAG_REF_OK = 1;
  localparam int TAG_CLOSE = 2;
  localparam int TAG_BANK = 3;
  localparam int TAG_WIDTH = 4;

  // DRAIN STREAM
  localparam logic [3:0] DRAIN_HEADER = 4'd1;
  localparam logic [3:0] DRAIN_VALUE = 4'd2;
  localparam logic [3:0] DRAIN_TRAILER = 4'd3;
  localparam int DRAIN_WIDTH = 68;

  // TOTALS STREAM (SRAM controller to detectors)
  // A value beat keeps the drain layout: bin [69:60], value [59:56], sum [55:0].
  // Start and end beats carry the window [32:1] and bank [0]; an end beat adds
  // rx-valid [33], ref-valid [34], segments [55:35], ref segments [76:56],
  // set [78:77], frames [88:79] and ref frames [98:89].
  localparam logic [1:0] TOTALS_VALUE = 2'd0;
  localparam logic [1:0] TOTALS_START = 2'd1;
  localparam logic [1:0] TOTALS_END = 2'd2;
  localparam int TOTALS_WIDTH = 101;          // kind in the top two bits

  // SETTINGS DEFAULTS
  localparam logic [19:0] FRAME_LEN_DEFAULT = 20'd614400;
  localparam logic [19:0] FRAME_LEN_MIN = 20'd40960;
  localparam logic [9:0] WINDOW_LEN_DEFAULT = 10'd1;
  localparam logic [9:0] FFT_SCHEDULE_DEFAULT = 10'h3F0;
  localparam logic [8:0] SKEW_WINDOW_DEFAULT = 9'd64;

  // DETECTOR SETTINGS, per band
  typedef struct packed {
    logic        nr0_enable;
    logic [9:0]  nr0_low;                     // signed bin indices
    logic [9:0]  nr0_high;
    logic        nr1_enable;
    logic [9:0]  nr1_low;
    logic [9:0]  nr1_high;
    logic [9:0]  ref_low;
    logic [9:0]  ref_high;
    logic        floor_mode;                  // 0 programmed, 1 tracked
    logic [10:0] floor_track;
    logic [31:0] floor;
    logic [31:0] nr_threshold;
    logic [31:0] pim_threshold;
  } detector_settings_t;

  localparam detector_settings_t DETECTOR_DEFAULT = {
    1'b1, 10'h34C, 10'h0B4,                   // -180 to 180
    1'b0, 10'h000, 10'h000,
    10'h388, 10'h078,                         // -120 to 120
    1'b0, 11'd64, 32'd0, 32'd130762, 32'h0002_0000
  };

  typedef struct packed {
    logic [19:0] frame_len;
    logic [9:0] window_len;
    logic [9:0] fft_schedule;
    logic [8:0] skew_window;
    logic [1:0] band_product;                 // [0] band A, [1] band B
    logic [1:0][31:0] band_nco;
    logic [1:0][8:0] band_ref_delay;
    logic [2:0] snapshot_stream;
    detector_settings_t [1:0] detector;       // [0] band A, [1] band B
  } settings_t;

  // Positional, because Icarus does not take a named assignment pattern here.
  localparam settings_t SETTINGS_DEFAULT = {
    FRAME_LEN_DEFAULT, WINDOW_LEN_DEFAULT, FFT_SCHEDULE_DEFAULT, SKEW_WINDOW_DEFAULT,
    2'b10,                                    // band B takes T2^2 conj(T1)
    64'd0, 18'd0, 3'd0,
    DETECTOR_DEFAULT, DETECTOR_DEFAULT
  };

  // ALIGNER OUTPUT VECTOR
  typedef struct packed {
    logic frame_start;
    logic rx_ok;
    logic tx_ok;
    logic [RX_STREAMS-1:0][31:0] rx;
    logic [TX_STREAMS-1:0][31:0] tx;
  } sample_vector_t;

endpackage
