// Event queue: alarm and window-complete events waiting for the transmitter.
module host_events #(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic         clk,                     // eth_tx_clk
  input  logic         rst,
  input  logic [1:0]   enable,                  // [0] alarms, [1] window-complete
  input  logic         alarm,                   // pulse, never in the same cycle as window_complete
  input  logic         alarm_band,
  input  logic         window_complete,         // pulse
  input  logic [31:0]  window,                  // window sequence number, with the pulse
  input  logic [127:0] body,                    // event body, with the pulse

  output logic         head_valid,
  output logic         head_complete,           // window complete, else alarm
  output logic         head_band,
  output logic [31:0]  head_sequence,
  output logic [31:0]  head_window,
  output logic [127:0] head_body,
  input  logic         head_sent,
  output logic [31:0]  last_sent                // EVENT_SEQUENCE
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int WIDTH = 2 + 32 + 32 + 128;

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [31:0]         sequence_number;
  logic                take;
  logic                full;

  assign take = (alarm && enable[0]) || (window_complete && enable[1]);
  assign full = write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
  assign head_valid = write_pointer != read_pointer;
  assign {head_complete, head_band, head_sequence, head_window, head_body} =
    entries[read_pointer[DEPTH_LOG2-1:0]];

  // An event that finds the queue full is lost but still takes its sequence
  // number, so the host sees the gap.
  always_ff @(posedge clk) begin
    if (take && !full)
      entries[write_pointer[DEPTH_LOG2-1:0]] <= {window_complete, alarm_band, sequence_number + 1'b1,
                                                 window, body};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      sequence_number <= '0;
      last_sent <= '0;
    end else begin
      if (take) sequence_number <= sequence_number + 1'b1;
      if (take && !full) write_pointer <= write_pointer + 1'b1;
      if (head_sent && head_valid) begin
        read_pointer <= read_pointer + 1'b1;
        last_sent <= head_sequence;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && alarm && window_complete) $error("host_events: alarm and window-complete in one cycle");
`endif

endmodule
