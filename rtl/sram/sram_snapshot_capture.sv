// One-shot capture of one frame of the selected sample stream.
module sram_snapshot_capture #(
  parameter int SNAPSHOT_WORDS = 614400
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        arm,
  input  logic        manual_trigger,
  input  logic        trigger,

  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic [2:0]  sample_tag,               // {tx_ok, rx_ok, frame start}

  output logic        fifo_write,
  output logic [35:0] fifo_data,
  input  logic        fifo_ready,

  output logic        armed,
  output logic        waiting,
  output logic        capturing,
  output logic        done,
  output logic        overrun,
  output logic [15:0] ignored_triggers,
  output logic [31:0] frame_number
);

  typedef enum logic [2:0] { C_IDLE, C_ARMED, C_WAIT, C_CAPTURE, C_DONE } capture_t;

  capture_t    state;
  logic [31:0] frame_count;
  logic [19:0] words;
  logic [34:0] held;                            // {tx_ok, rx_ok, frame start, I, Q}
  logic        fired;
  logic        frame_start;

  assign fired = trigger || manual_trigger;
  assign frame_start = sample_valid && sample_tag[0];

  assign armed = state == C_ARMED;
  assign waiting = state == C_WAIT;
  assign capturing = state == C_CAPTURE;
  assign done = state == C_DONE;

  // The sample is pushed one valid sample late, so that the last word of the
  // frame can carry the last flag when the next frame start shows.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= C_IDLE;
      frame_count <= '0;
      words <= '0;
      fifo_write <= 1'b0;
      overrun <= 1'b0;
      ignored_triggers <= '0;
      frame_number <= '0;
    end else begin
      fifo_write <= 1'b0;
      if (fifo_write && !fifo_ready) overrun <= 1'b1;
      if (frame_start) frame_count <= frame_count + 32'd1;

      // triggers
      if (fired) begin
        if (state == C_ARMED) state <= C_WAIT;
        else if (ignored_triggers != 16'hFFFF) ignored_triggers <= ignored_triggers + 16'd1;
      end
      if (arm && state != C_CAPTURE && state != C_WAIT) begin
        state <= C_ARMED;
        overrun <= 1'b0;
      end

      case (state)
        C_WAIT: if (frame_start) begin
          state <= C_CAPTURE;
          frame_number <= frame_count;
          held <= {sample_tag, sample};
          words <= 20'd1;
        end
        C_CAPTURE: if (sample_valid) begin
          fifo_write <= 1'b1;
          fifo_data <= {frame_start || words == 20'(SNAPSHOT_WORDS), held};
          if (frame_start || words == 20'(SNAPSHOT_WORDS)) begin
            state <= C_DONE;
          end else begin
            held <= {sample_tag, sample};
            words <= words + 20'd1;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
