// Turns a block read of the host port into single-word SRAM host reads or detector history reads.
module block_reader (
  input  logic        clk,                    // eth_tx_clk
  input  logic        rst,

  // HOST PORT SIDE
  output logic        block_ready,
  input  logic        block_req,
  input  logic [1:0]  block_kind,             // 0 history, 1 sums, 2 record, 3 snapshot
  input  logic [1:0]  block_set,              // band for kind 0
  input  logic [19:0] block_addr,
  input  logic [9:0]  block_count,
  output logic        block_word_valid,
  output logic [35:0] block_word,
  output logic        block_done,
  output logic [1:0]  block_status,

  // SRAM CONTROLLER SIDE
  input  logic        set_locked,             // block_set is the locked window set
  input  logic        snapshot_held,
  output logic        host_req,
  output logic [19:0] host_addr,
  input  logic        host_ack,
  input  logic [35:0] host_rdata,
  input  logic        host_err,

  // DETECTOR HISTORY SIDE
  input  logic        history_ready,          // synchronized to clk by the detectors
  output logic        history_band,
  output logic [9:0]  history_address,
  input  logic [35:0] history_data            // three cycles after history_address
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_LOCKED = 2'd1;
  localparam logic [1:0] STATUS_NOT_HELD = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;
  localparam logic [1:0] KIND_HISTORY = 2'd0;
  localparam logic [1:0] KIND_SUMS = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd3;

  // The ready level is watched until this many cycles after the last history
  // word, which covers its synchronizer. A DSP reset that began clearing an
  // entry before that entry was read is then always seen.
  localparam int HISTORY_TAIL = 4;

  typedef enum logic [2:0] { IDLE, ISSUE, WAIT, FINISH, HISTORY, HISTORY_TAIL_WAIT } state_t;

  state_t state;
  logic [9:0] remaining;
  logic [2:0] history_pending;               // address taken by the detectors one to three cycles ago
  logic       history_lost;
  logic [2:0] tail_count;

  assign block_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      host_req <= 1'b0;
      block_word_valid <= 1'b0;
      block_done <= 1'b0;
      block_status <= STATUS_OK;
      remaining <= '0;
      host_addr <= '0;
      history_address <= '0;
      history_band <= 1'b0;
      history_pending <= '0;
    end else begin
      host_req <= 1'b0;
      block_word_valid <= 1'b0;
      block_done <= 1'b0;

      case (state)
        IDLE: if (block_req) begin
          host_addr <= block_addr;
          history_address <= block_addr[9:0];
          history_band <= block_set[0];
          history_lost <= 1'b0;
          remaining <= block_count;
          // Records may be read on any set; sums only on the locked one.
          if (block_kind == KIND_HISTORY ? !history_ready
              : block_kind == KIND_SNAPSHOT ? !snapshot_held : block_kind == KIND_SUMS && !set_locked) begin
            block_done <= 1'b1;
            block_status <= block_kind == KIND_HISTORY ? STATUS_RESET
                            : block_kind == KIND_SNAPSHOT ? STATUS_NOT_HELD : STATUS_NOT_LOCKED;
          end else if (block_count == '0) begin
            block_done <= 1'b1;
            block_status <= STATUS_OK;
          end else begin
            state <= block_kind == KIND_HISTORY ? HISTORY : ISSUE;
          end
        end

        ISSUE: begin
          host_req <= 1'b1;
          state <= WAIT;
        end

        WAIT: if (host_ack) begin
          if (host_err) begin
            block_done <= 1'b1;
            block_status <= STATUS_RESET;
            state <= IDLE;
          end else begin
            block_word_valid <= 1'b1;
            block_word <= host_rdata;
            host_addr <= host_addr + 20'd1;
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) begin
              state <= FINISH;
            end else begin
              state <= ISSUE;
            end
          end
        end

        FINISH: begin
          block_done <= 1'b1;
          block_status <= STATUS_OK;
          state <= IDLE;
        end

        // one address a cycle, words in the same order three cycles later
        HISTORY: begin
          history_pending <= {history_pending[1:0], remaining != 0};
          if (remaining != 0) begin
            history_address <= history_address + 10'd1;
            remaining <= remaining - 10'd1;
          end
          if (history_pending[2]) begin
            block_word_valid <= 1'b1;
            block_word <= history_data;
          end
          if (remaining == 0 && history_pending[1:0] == '0) begin
            tail_count <= 3'(HISTORY_TAIL - 1);
            state <= HISTORY_TAIL_WAIT;
          end
        end

        HISTORY_TAIL_WAIT: begin
          history_pending <= '0;
          tail_count <= tail_count - 3'd1;
          if (tail_count == '0) begin
            block_done <= 1'b1;
            block_status <= history_lost || !history_ready ? STATUS_RESET : STATUS_OK;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (state == HISTORY || state == HISTORY_TAIL_WAIT) history_lost <= history_lost || !history_ready;
    end
  end

  // the set lock is decided outside, so only the band bit is read here
  logic unused;
  assign unused = block_set[1];

endmodule
