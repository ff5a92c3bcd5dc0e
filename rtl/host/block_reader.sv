// Turns a block read of the host port into single-word SRAM host reads.
module block_reader (
  input  logic        clk,                    // eth_tx_clk
  input  logic        rst,

  // HOST PORT SIDE
  output logic        block_ready,
  input  logic        block_req,
  input  logic [1:0]  block_kind,
  input  logic [1:0]  block_set,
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
  input  logic        host_err
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_LOCKED = 2'd1;
  localparam logic [1:0] STATUS_NOT_HELD = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;
  localparam logic [1:0] KIND_SUMS = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd3;

  typedef enum logic [1:0] { IDLE, ISSUE, WAIT, FINISH } state_t;

  state_t state;
  logic [9:0] remaining;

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
    end else begin
      host_req <= 1'b0;
      block_word_valid <= 1'b0;
      block_done <= 1'b0;

      case (state)
        IDLE: if (block_req) begin
          host_addr <= block_addr;
          remaining <= block_count;
          // Records may be read on any set; sums only on the locked one.
          if (block_kind == KIND_SNAPSHOT ? !snapshot_held : block_kind == KIND_SUMS && !set_locked) begin
            block_done <= 1'b1;
            block_status <= block_kind == KIND_SNAPSHOT ? STATUS_NOT_HELD : STATUS_NOT_LOCKED;
          end else if (block_count == '0) begin
            block_done <= 1'b1;
            block_status <= STATUS_OK;
          end else begin
            state <= ISSUE;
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

        default: state <= IDLE;
      endcase
    end
  end

  logic unused;
  assign unused = ^block_set;

endmodule
