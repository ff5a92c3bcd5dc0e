// Saturation events of one pipeline unit over one segment.
module fft_event_counter #(
  parameter int FLAGS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic [FLAGS-1:0] flags,
  input  logic last,                        // flags belong to position 1023
  input  logic parity,                      // segment parity of the flags
  output logic [11:0] count,
  output logic finished,                    // count is the segment total
  output logic finished_parity
);

  logic [2:0] hits;

  always_comb begin
    hits = '0;
    for (int i = 0; i < FLAGS; i++) hits = hits + 3'(flags[i]);
  end

  // The step after position 1023 holds position 0 of the next segment, which
  // never clips in any unit, so the count restarts from zero there.
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
      finished_parity <= 1'b0;
    end else if (ce) begin
      finished <= last;
      finished_parity <= parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (ce && finished)) count <= '0;
    else if (ce) count <= count + 12'(hits);
  end

`ifdef VERILATOR
  always_ff @(posedge clk) begin
    if (!rst && ce && finished) assert (hits == '0) else $error("fft_event_counter lost events");
  end
`endif

endmodule
