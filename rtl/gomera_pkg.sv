// Shared types and constants of the receive monitor.
package gomera_pkg;

  // STREAMS
  localparam int RX_STREAMS = 4;              // A0, A1, B0, B1
  localparam int TX_STREAMS = 2;              // T1, T2
  localparam int ENGINES = 6;                 // A0, A1, B0, B1, RA, RB
  localparam int FFT_POINTS = 1024;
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

  // SETTINGS DEFAULTS
  localparam logic [19:0] FRAME_LEN_DEFAULT = 20'd614400;
  localparam logic [19:0] FRAME_LEN_MIN = 20'd40960;
  localparam logic [9:0] WINDOW_LEN_DEFAULT = 10'd1;
  localparam logic [9:0] FFT_SCHEDULE_DEFAULT = 10'h3F0;
  localparam logic [8:0] SKEW_WINDOW_DEFAULT = 9'd64;

  typedef struct packed {
    logic [19:0] frame_len;
    logic [9:0] window_len;
    logic [9:0] fft_schedule;
    logic [8:0] skew_window;
    logic [1:0] band_product;                 // [0] band A, [1] band B
    logic [1:0][31:0] band_nco;
    logic [1:0][8:0] band_ref_delay;
    logic [2:0] snapshot_stream;
  } settings_t;

  // Positional, because Icarus does not take a named assignment pattern here.
  localparam settings_t SETTINGS_DEFAULT = {
    FRAME_LEN_DEFAULT, WINDOW_LEN_DEFAULT, FFT_SCHEDULE_DEFAULT, SKEW_WINDOW_DEFAULT,
    2'b10,                                    // band B takes T2^2 conj(T1)
    64'd0, 18'd0, 3'd0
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
