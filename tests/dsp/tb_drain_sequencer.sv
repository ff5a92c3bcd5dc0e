// Testbench for drain_sequencer: plays frame events from a file against patterned accumulator halves.
module tb_drain_sequencer;
  import gomera_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic                          record_valid;
  logic [31:0]                   record_window;
  logic [9:0]                    record_frame;
  logic                          record_first, record_last, record_bank;
  logic                          record_rx_valid, record_ref_valid;
  logic                          synth_valid;
  logic [1:0][15:0]              synth_saturations;
  logic                          swap, finished_half, kept;
  logic                          keep_half;
  logic [1:0][10:0]              half_segments, half_ref_segments;
  logic [ENGINES-1:0][1:0][15:0] half_fft_saturations;
  logic [ENGINES-1:0][1:0]       write_conflict;
  logic [1:0]                    drain_owed;
  logic                          drain_half;
  logic [9:0]                    drain_address;
  logic [ENGINES-1:0][2:0][53:0] drain_sum;
  logic                          fifo_valid, fifo_ready;
  logic [DRAIN_WIDTH-1:0]        fifo_data;
  logic                          overrun;

  // The plan closes frames a few thousand cycles apart, so the pauses are short.
  // DRAIN_QUEUE_DEPTH builds a queue other than the default for a negative check.
`ifdef DRAIN_QUEUE_DEPTH
  drain_sequencer #(.PAUSE_FRAME(256), .PAUSE_BLANK(32), .QUEUE_DEPTH(`DRAIN_QUEUE_DEPTH)) dut (.*);
`else
  drain_sequencer #(.PAUSE_FRAME(256), .PAUSE_BLANK(32)) dut (.*);
`endif

  // ACCUMULATOR HALVES
  // sum = {engine, value, half, address} pattern, odd values negative
  function automatic logic [53:0] pattern(int engine, int value, logic half, logic [9:0] address);
    logic [53:0] word;
    word = 54'({engine[3:0], value[1:0], half, address}) << 20 | 54'(address) * 54'd977;
    return value == 1 ? -word : word;
  endfunction

  // four cycles from drain_address to drain_sum, as in welch_accumulator
  logic [9:0] address_1, address_2, address_3;
  logic       half_1, half_2, half_3;
  always @(posedge clk) begin
    address_1 <= drain_address;
    half_1 <= drain_half;
    address_2 <= address_1;
    half_2 <= half_1;
    address_3 <= address_2;
    half_3 <= half_2;
    for (int e = 0; e < ENGINES; e++)
      for (int v = 0; v < 3; v++)
        drain_sum[e][v] <= (e >= 4 && v > 0) ? 54'd0 : pattern(e, v, half_3, address_3);
  end

  // EVENTS
  typedef struct {
    int cycle;
    string kind;
    int args [10];
  } event_t;

  event_t events [$];
  int     output_file;
  int     cycle = 0;
  int     stall = 0;
  int     quiet = 0;

  initial begin
    string name, kind;
    int file, status, at;
    int a [10];
    if ($test$plusargs("depth")) begin
      $display("queue depth %0d", dut.QUEUE_DEPTH);
      $finish;
    end else begin
      if (!$value$plusargs("stim=%s", name)) $fatal(1, "no +stim");
      file = $fopen(name, "r");
      if (file == 0) $fatal(1, "cannot open %s", name);
      while (!$feof(file)) begin
        status = $fscanf(file, "%d %s %d %d %d %d %d %d %d %d %d %d\n", at, kind,
                         a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8], a[9]);
        if (status != 12) $fatal(1, "bad event line, %0d fields", status);
        events.push_back('{at, kind, a});
      end
      if (!$value$plusargs("out=%s", name)) $fatal(1, "no +out");
      output_file = $fopen(name, "w");
      repeat (4) @(posedge clk);
      rst = 1'b0;
    end
  end

  always @(posedge clk) begin
    record_valid <= 1'b0;
    synth_valid <= 1'b0;
    swap <= 1'b0;
    write_conflict <= '0;
    if (!rst) begin
      cycle <= cycle + 1;
      while (events.size() != 0 && events[0].cycle == cycle) begin
        event_t ev;
        ev = events.pop_front();
        case (ev.kind)
          "RECORD": begin
            record_valid <= 1'b1;
            record_window <= 32'(ev.args[0]);
            record_frame <= 10'(ev.args[1]);
            record_first <= ev.args[2][0];
            record_last <= ev.args[3][0];
            record_bank <= ev.args[4][0];
            record_rx_valid <= ev.args[5][0];
            record_ref_valid <= ev.args[6][0];
          end
          "SYNTH": begin
            synth_valid <= 1'b1;
            synth_saturations <= {16'(ev.args[1]), 16'(ev.args[0])};
          end
          "SWAP": begin
            swap <= 1'b1;
            finished_half <= ev.args[0][0];
            kept <= keep_half;
            half_segments[ev.args[0]] <= 11'(ev.args[1]);
            half_ref_segments[ev.args[0]] <= 11'(ev.args[2]);
            for (int e = 0; e < ENGINES; e++)
              half_fft_saturations[e][ev.args[0]] <= 16'(ev.args[3] + 1000 * e);
          end
          "CONFLICT":
            write_conflict[ev.args[0]][ev.args[1]] <= drain_owed[ev.args[1]];
          "STALL": stall <= ev.args[0];
          default: $fatal(1, "unknown event %s", ev.kind);
        endcase
      end
      if (stall != 0) stall <= stall - 1;
    end
  end

  // DRAIN FIFO
  always @(posedge clk) begin
    fifo_ready <= stall == 0 && ($urandom % 4 != 0);
    if (fifo_valid && fifo_ready)
      $fwrite(output_file, "%h %0d\n", fifo_data, cycle);
    if (overrun) $fwrite(output_file, "OVERRUN %0d\n", cycle);
    quiet <= (fifo_valid || events.size() != 0 || drain_owed != 0) ? 0 : quiet + 1;
    if (quiet == 2000) begin
      $fclose(output_file);
      $finish;
    end
  end

endmodule
