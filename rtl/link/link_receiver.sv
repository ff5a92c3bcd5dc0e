// Word alignment, lock tracking and clock crossing of one sample link.
module link_receiver #(
  parameter int STREAMS = 4
) (
  input  logic                       sclk,
  input  logic                       sclk_rst,
  input  logic [4*STREAMS-1:0][3:0]  data_nibble,     // bit 0 oldest
  input  logic [3:0]                 frame_nibble,
  output logic                       locked,          // low at once when the link reset asserts
  output logic                       overflow,        // stretched to 16 sclk cycles
  input  logic                       dsp_clk,
  input  logic                       dsp_rst,
  input  logic                       out_ready,
  output logic                       out_valid,
  output logic [32*STREAMS+3:0]      out_word,        // {tag[3:0], stream 0, .., stream STREAMS-1}
  output logic                       dsp_locked
);

  import gomera_pkg::FRAME_SYNC;
  import gomera_pkg::FRAME_START;

  localparam int LANES = 4 * STREAMS + 1;            // frame lane last
  localparam int LOCK_WORDS = 32;
  localparam int LOSS_WORDS = 4;
  localparam int WIDTH = 32 * STREAMS + 4;

  // BIT HISTORY AND WORD EXTRACTION
  // history[11] is the oldest of the last three nibbles, so a byte that starts
  // b bits into the history is history[11-b -: 8] with its MSB first.
  // offset[2] picks which of the two sclk cycles ends a word and offset[1:0]
  // the bit position, so offsets 0..7 cover every alignment of a byte.
  logic [LANES-1:0][3:0] nibble_in;
  logic                  phase;
  logic [2:0]            offset;
  logic                  word_valid;
  wire  [LANES-1:0][7:0] word;

  assign nibble_in = {frame_nibble, data_nibble};

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [11:0] history;
    logic [7:0]  lane_word;

    always_ff @(posedge sclk) begin
      if (sclk_rst) history <= '0;
      else history <= {history[7:0], nibble_in[i][0], nibble_in[i][1], nibble_in[i][2], nibble_in[i][3]};
    end

    always_ff @(posedge sclk) begin
      case (offset[1:0])
        2'd0: lane_word <= history[11:4];
        2'd1: lane_word <= history[10:3];
        2'd2: lane_word <= history[9:2];
        default: lane_word <= history[8:1];
      endcase
    end

    assign word[i] = lane_word;
  end

  always_ff @(posedge sclk) begin
    if (sclk_rst) phase <= 1'b0;
    else phase <= !phase;
    word_valid <= (phase == offset[2]) && !sclk_rst;
  end

  // LOCK TRACKING
  logic [7:0] frame_word;
  logic       frame_ok;
  logic       frame_start;
  logic       settle;                                // word taken before the last offset change
  logic [5:0] good_count;
  logic [1:0] bad_count;
  logic       lock_state;
  logic       lock_next;

  assign frame_word = word[LANES-1];
  assign frame_ok = (frame_word == FRAME_SYNC) || (frame_word == FRAME_START);
  assign frame_start = frame_word == FRAME_START;

  always_comb begin
    lock_next = lock_state;
    if (word_valid && !settle) begin
      if (lock_state) lock_next = frame_ok || bad_count != 2'(LOSS_WORDS - 1);
      else        lock_next = frame_ok && good_count == 6'(LOCK_WORDS - 1);
    end
  end

  always_ff @(posedge sclk) begin
    settle <= 1'b0;
    if (sclk_rst) begin
      offset <= '0;
      good_count <= '0;
      bad_count <= '0;
      lock_state <= 1'b0;
    end else if (word_valid && !settle) begin
      lock_state <= lock_next;
      if (lock_state) begin
        bad_count <= frame_ok ? 2'd0 : bad_count + 1'b1;
        good_count <= '0;
      end else if (frame_ok) begin
        good_count <= good_count + 1'b1;
      end else begin
        good_count <= '0;
        offset <= offset + 1'b1;
        settle <= 1'b1;
      end
    end
  end

  // FIFO WORD
  logic             push;
  logic [WIDTH-1:0] push_word;
  logic             fifo_overflow;
  logic             overflow_mark;                   // next word carries an error
  logic [3:0]       overflow_hold;

  always_ff @(posedge sclk) begin
    push <= word_valid && !sclk_rst;
    push_word[WIDTH-1 -: 4] <= {1'b0, !frame_ok || overflow_mark, lock_next, frame_start && lock_next};
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_ff @(posedge sclk) begin
      push_word[32*(STREAMS-1-s) +: 32] <= {word[4*s], word[4*s+1], word[4*s+2], word[4*s+3]};
    end
  end

  always_ff @(posedge sclk) begin
    if (sclk_rst) begin
      overflow_mark <= 1'b0;
      overflow_hold <= '0;
    end else begin
      if (fifo_overflow) overflow_mark <= 1'b1;
      else if (push) overflow_mark <= 1'b0;
      if (fifo_overflow) overflow_hold <= 4'hF;
      else if (overflow_hold != 0) overflow_hold <= overflow_hold - 1'b1;
    end
  end

  assign overflow = overflow_hold != 0;

  // CLOCK CROSSING
  logic unused_ready;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(9)) u_fifo (
    .wr_clk     (sclk),
    .wr_rst     (sclk_rst),
    .wr_en      (push),
    .wr_data    (push_word),
    .wr_ready   (unused_ready),
    .wr_overflow(fifo_overflow),
    .rd_clk     (dsp_clk),
    .rd_rst     (dsp_rst),
    .rd_en      (out_ready),
    .rd_valid   (out_valid),
    .rd_data    (out_word)
  );

  // The link reset asserts asynchronously while sclk may be stopped, so the
  // status is gated by the reset rather than waiting for a clock edge.
  assign locked = lock_state && !sclk_rst;

  sync_bits #(.WIDTH(1)) u_locked (.clk(dsp_clk), .d(locked), .q(dsp_locked));

endmodule
