// Pairs transmit-reference samples with the receive stream at frame starts.
module aligner
  import gomera_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [8:0]            skew_window,
  input  logic                  rx_link_up,
  input  logic                  rx_valid,
  input  logic [32*RX_STREAMS+3:0] rx_word,
  output logic                  rx_ready,
  input  logic                  tx_valid,
  input  logic [32*TX_STREAMS+3:0] tx_word,
  output logic                  tx_ready,
  output logic                  out_valid,
  output sample_vector_t        out_vector,
  output logic                  joined
);

  localparam int RX_WIDTH = 32 * RX_STREAMS + 4;
  localparam int TX_WIDTH = 32 * TX_STREAMS + 4;

  typedef enum logic [1:0] {DISCARD, HOLD, JOIN} state_t;

  // WORD FIELDS
  logic rx_start, rx_locked, rx_error;
  logic tx_start, tx_locked;
  logic rx_pop;

  assign rx_start = rx_word[RX_WIDTH-4];
  assign rx_locked = rx_word[RX_WIDTH-3];
  assign rx_error = rx_word[RX_WIDTH-2];
  assign tx_start = tx_word[TX_WIDTH-4];
  assign tx_locked = tx_word[TX_WIDTH-3];

  // LINK-DOWN FLUSH AND ISSUE RATE
  // After the receive link goes down and its words have stopped, FLUSH_VECTORS
  // zero vectors follow the last word popped, so the synthesizer look-ahead and
  // the lockstep delays drain. Words stop within a few cycles of a clock loss,
  // because the FIFO's read side then discards, but they go on after a loss of
  // lock by bad frame words, which therefore issues no zero vectors.
  // A vector, word or zero, leaves at most every second cycle, because the
  // window and synthesizer stages serve one sample over two cycles and the
  // FIFO's read side can show two words in consecutive cycles.
  localparam int FLUSH_VECTORS = 16;
  localparam int FLUSH_IDLE = 8;                // cycles without a word; words come at most 3 apart

  logic       link_up_q, flush_armed, flush_start;
  logic [2:0] idle_count;
  logic [4:0] flush_left;
  logic       issue_zero;

  assign issue_zero = flush_left != '0 && !out_valid && !rst;
  assign flush_start = flush_armed && !rx_link_up && idle_count == 3'(FLUSH_IDLE - 1);

  // The clears below are written as logic, so that only rst resets these
  // registers and no other reset net is formed.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      flush_armed <= 1'b0;
      idle_count <= '0;
      flush_left <= '0;
    end else begin
      link_up_q <= rx_link_up;
      idle_count <= (idle_count + 3'(idle_count != 3'(FLUSH_IDLE - 1))) & {3{!rx_valid}};
      flush_armed <= (flush_armed || link_up_q) && !rx_link_up && !flush_start;
      flush_left <= (flush_left - 5'(issue_zero)) | (flush_start ? 5'(FLUSH_VECTORS) : 5'd0);
    end
  end

  // The receive FIFO is popped whenever it has a word and the rate allows,
  // whatever the transmit side does, so a transmit outage can never back up
  // the receive link. The rate and flush terms are registered a cycle ahead,
  // so the pop and the join decision start from flip-flops beside the receive
  // slice.
  logic pop_allowed;                             // no vector and no flush in the next cycle

  always_ff @(posedge clk)
    pop_allowed <= rst || (!rx_pop && !flush_start && flush_left == '0);

  assign rx_ready = !rst && pop_allowed;
  assign rx_pop = rx_valid && rx_ready;

  // JOIN CONTROL
  // HOLD and JOIN advance on receive pops alone, so once the receive words
  // have stopped at a link loss they leave for DISCARD. DISCARD pops the
  // transmit FIFO, which would otherwise overflow during the outage and lose
  // the transmit start that joins the first frame after the return.
  logic                  rx_stopped;
  state_t                state;
  logic [8:0]            hold_count;            // receive words popped since the hold
  logic [TX_WIDTH-1:0]   held;
  logic                  pair_valid;
  logic [TX_WIDTH-1:0]   pair_word;
  state_t                state_next;

  assign rx_stopped = !rx_link_up && idle_count == 3'(FLUSH_IDLE - 1);

  always_comb begin
    state_next = state;
    tx_ready = 1'b0;
    pair_valid = 1'b0;
    pair_word = tx_word;

    case (state)
      DISCARD: begin
        tx_ready = !rst;
        if (tx_valid && tx_start) begin
          if (rx_pop && rx_start) begin
            state_next = JOIN;
            pair_valid = 1'b1;
          end else if (!(rx_pop && skew_window == 0)) begin
            state_next = HOLD;
          end
        end
      end

      HOLD: begin
        if (rx_stopped) begin
          state_next = DISCARD;
        end else if (rx_pop) begin
          if (rx_start && hold_count <= skew_window) begin
            state_next = JOIN;
            pair_valid = 1'b1;
            pair_word = held;
          end else if (hold_count >= skew_window) begin
            state_next = DISCARD;
          end
        end
      end

      default: begin
        if (rx_stopped) begin
          state_next = DISCARD;
        end else if (rx_pop) begin
          tx_ready = 1'b1;
          if (!tx_valid || !tx_locked || (rx_start && !tx_start)) state_next = DISCARD;
          else pair_valid = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
      hold_count <= '0;
    end else begin
      state <= state_next;
      if (state == DISCARD) begin
        held <= tx_word;
        hold_count <= rx_pop ? 9'd1 : 9'd0;
      end else if (state == HOLD && rx_pop) begin
        hold_count <= hold_count + 1'b1;
      end
    end
  end

  // OUTPUT VECTOR
  always_ff @(posedge clk) begin
    out_valid <= rx_pop || issue_zero;
    out_vector.frame_start <= rx_start && !issue_zero;
    out_vector.rx_ok <= rx_locked && !rx_error && !issue_zero;
    out_vector.tx_ok <= pair_valid && pair_word[TX_WIDTH-3] && !pair_word[TX_WIDTH-2];
    if (rst) out_valid <= 1'b0;
  end

  // The zero vectors clear the receive samples by logic rather than by the
  // registers' reset, which would be a reset net of its own.
  for (genvar s = 0; s < RX_STREAMS; s++) begin : g_rx
    always_ff @(posedge clk) out_vector.rx[s] <= rx_word[32*(RX_STREAMS-1-s) +: 32] & {32{!issue_zero}};
  end

  // The transmit zeros are a mask, because a constant load would become a
  // reset net decoded from the join logic.
  for (genvar s = 0; s < TX_STREAMS; s++) begin : g_tx
    always_ff @(posedge clk) out_vector.tx[s] <= pair_word[32*(TX_STREAMS-1-s) +: 32] & {32{pair_valid}};
  end

  assign joined = state == JOIN;

`ifndef SYNTHESIS
  // CHECKS
  // The registered ready follows its expression only from the first reset on.
  logic out_valid_previous;
  logic reset_seen;

  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    out_valid_previous <= out_valid && !rst;

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(out_valid && out_valid_previous)) else $error("aligner: vectors in consecutive cycles");
      if (reset_seen)
        assert (rx_ready == (!out_valid && flush_left == '0)) else $error("aligner: registered ready disagrees");
    end
`endif

endmodule
