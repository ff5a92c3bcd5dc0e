// Pairs transmit-reference samples with the receive stream at frame starts.
module aligner
  import gomera_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [8:0]            skew_window,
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

  // The receive FIFO is popped whenever it has a word, whatever the transmit
  // side does, so a transmit outage can never back up the receive link.
  assign rx_ready = !rst;
  assign rx_pop = rx_valid && !rst;

  // JOIN CONTROL
  state_t                state;
  logic [8:0]            hold_count;            // receive words popped since the hold
  logic [TX_WIDTH-1:0]   held;
  logic                  pair_valid;
  logic [TX_WIDTH-1:0]   pair_word;
  state_t                state_next;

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
        if (rx_pop) begin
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
        if (rx_pop) begin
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
    out_valid <= rx_pop;
    out_vector.frame_start <= rx_start;
    out_vector.rx_ok <= rx_locked && !rx_error;
    out_vector.tx_ok <= pair_valid && pair_word[TX_WIDTH-3] && !pair_word[TX_WIDTH-2];
    if (rst) out_valid <= 1'b0;
  end

  for (genvar s = 0; s < RX_STREAMS; s++) begin : g_rx
    always_ff @(posedge clk) out_vector.rx[s] <= rx_word[32*(RX_STREAMS-1-s) +: 32];
  end

  for (genvar s = 0; s < TX_STREAMS; s++) begin : g_tx
    always_ff @(posedge clk) out_vector.tx[s] <= pair_valid ? pair_word[32*(TX_STREAMS-1-s) +: 32] : '0;
  end

  assign joined = state == JOIN;

endmodule
