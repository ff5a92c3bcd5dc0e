// Streams each finished accumulator half, framed by header and trailer, into the drain FIFO.
module drain_sequencer
  import gomera_pkg::*;
#(
  parameter int READ_LATENCY = 4,             // accumulator drain_address to drain_sum
  parameter int OWED_COPIES = 1,              // drain_owed registers, one per accumulator
  parameter int PAUSE_FRAME = 24576,          // cycles after a window's last trailer with values
  parameter int PAUSE_BLANK = 2048,           // cycles after the trailer of an rx-invalid frame
  parameter int QUEUE_DEPTH = 64              // closed frames waiting for their drain, a power of two
) (
  input  logic                          clk,
  input  logic                          rst,

  // frame records from frame_timing
  input  logic                          record_valid,
  input  logic [31:0]                   record_window,
  input  logic [9:0]                    record_frame,
  input  logic                          record_first,
  input  logic                          record_last,
  input  logic                          record_bank,
  input  logic                          record_rx_valid,
  input  logic                          record_ref_valid,

  // PIM synthesizer saturations per frame, both bands in the same cycle
  input  logic                          synth_valid,
  input  logic [1:0][15:0]              synth_saturations,

  // accumulators A0, A1, B0, B1, RA, RB
  input  logic                          swap,
  input  logic                          finished_half,
  input  logic                          kept,             // with swap: the frame stayed in its half
  input  logic [1:0][10:0]              half_segments,
  input  logic [1:0][10:0]              half_ref_segments,
  input  logic [ENGINES-1:0][1:0][15:0] half_fft_saturations,
  input  logic [ENGINES-1:0][1:0]       write_conflict,
  output logic [OWED_COPIES-1:0]        keep_half,        // the next close ends an rx-invalid frame
  output logic [OWED_COPIES-1:0][1:0]   drain_owed,
  output logic                          drain_half,
  output logic [9:0]                    drain_address,
  input  logic [ENGINES-1:0][2:0][53:0] drain_sum,

  // drain FIFO write port
  output logic                          fifo_valid,
  output logic [DRAIN_WIDTH-1:0]        fifo_data,
  input  logic                          fifo_ready,

  output logic                          overrun       // pulse: a drained frame was overwritten or lost
);

  // FRAME RECORD AND SATURATION QUEUES
  // A record is issued when its frame ends, before the frame's close reaches the
  // accumulators, and is taken at that close.
  typedef struct packed {
    logic [31:0] window;
    logic [9:0]  frame;
    logic        first;
    logic        last;
    logic        bank;
    logic        rx_valid;
    logic        ref_valid;
  } record_t;

  record_t     record_memory [4];
  logic [2:0]  record_write, record_read;
  logic [15:0] synth_memory [4];
  logic [2:0]  synth_write, synth_read;
  logic [16:0] synth_total;

  assign synth_total = {1'b0, synth_saturations[0]} + {1'b0, synth_saturations[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
      synth_write <= '0;
    end else begin
      if (record_valid) begin
        record_memory[record_write[1:0]] <= '{record_window, record_frame, record_first, record_last,
                                              record_bank, record_rx_valid, record_ref_valid};
        record_write <= record_write + 3'd1;
      end
      if (synth_valid) begin
        synth_memory[synth_write[1:0]] <= synth_total[16] ? 16'hFFFF : synth_total[15:0];
        synth_write <= synth_write + 3'd1;
      end
    end
  end

  // HALF KEPT AT THE NEXT CLOSE
  // The oldest record belongs to the next close. Records are issued at least a
  // segment ahead of their close, and the close takes its record only at
  // swap_2, so every accumulator sees this flag settled long before it decides.
  for (genvar c = 0; c < OWED_COPIES; c++) begin : g_keep
    (* keep *) always_ff @(posedge clk)
      keep_half[c] <= !rst && record_write != record_read && !record_memory[record_read[1:0]].rx_valid;
  end

  // ACCUMULATOR INPUT STAGES
  // The accumulators are placed far from the sequencer, so everything they send
  // is registered here before any logic. The close, its counts and the write
  // conflicts all take two stages, so a conflict keeps its place against the
  // close of the same half. The second stage also selects the finished half and
  // adds the FFT saturations in pairs.
  logic                          swap_1, swap_2;
  logic [1:0]                    swap_half_2;     // swap_2 for each finished half that is owed
  logic                          finished_1, finished_2;
  logic                          kept_1, kept_2;
  logic [1:0][10:0]              segments_1, ref_segments_1;
  logic [10:0]                   segments_2, ref_segments_2;
  logic [ENGINES-1:0][1:0][15:0] fft_saturations_1;
  logic [ENGINES/2-1:0][16:0]    fft_pair_2;
  logic [ENGINES-1:0][1:0]       write_conflict_1;
  logic [1:0]                    conflict_1, conflict;

  always_ff @(posedge clk) begin
    swap_1 <= swap && !rst;
    finished_1 <= finished_half;
    kept_1 <= kept;
    segments_1 <= half_segments;
    ref_segments_1 <= half_ref_segments;
    fft_saturations_1 <= half_fft_saturations;
    write_conflict_1 <= rst ? '0 : write_conflict;
  end

  always_comb begin
    conflict_1 = '0;
    for (int e = 0; e < ENGINES; e++) conflict_1 = conflict_1 | write_conflict_1[e];
  end

  always_ff @(posedge clk) begin
    swap_2 <= swap_1 && !rst;
    swap_half_2 <= {swap_1 && finished_1, swap_1 && !finished_1} & {2{!rst && !kept_1}};
    finished_2 <= finished_1;
    kept_2 <= kept_1;
    segments_2 <= segments_1[finished_1];
    ref_segments_2 <= ref_segments_1[finished_1];
    for (int p = 0; p < ENGINES / 2; p++)
      fft_pair_2[p] <= {1'b0, fft_saturations_1[2 * p][finished_1]} +
                       {1'b0, fft_saturations_1[2 * p + 1][finished_1]};
    conflict <= rst ? '0 : conflict_1;
  end

  // DRAIN QUEUE
  // The FFT saturation total is queued unsaturated and limited at the trailer.
  // No entry leaves during the drain of a window's last frame and the pause
  // after it, at most 1.42 ms with a capture and host reads at their highest
  // rate, in which at most 59 rx-invalid frames close.
  localparam int QW = $clog2(QUEUE_DEPTH);
  localparam int QC = QW + 1;                 // width of the queue pointers and counts
  typedef struct packed {
    record_t     record;
    logic        half;
    logic [7:0]  serial;
    logic [10:0] segments;
    logic [10:0] ref_segments;
    logic [18:0] fft_total;
    logic [15:0] synth_saturations;
    logic        lost;                        // an earlier frame was dropped on a full queue
    logic        blank;                       // rx-invalid frame in a kept half: no values
  } entry_t;

  (* ram_style = "distributed" *)
  entry_t      queue_memory [QUEUE_DEPTH];
  logic [QC-1:0] queue_write, queue_read;
  logic [QC-1:0] queue_count;
  logic        queue_full, queue_empty;           // registered from queue_count
  logic        queue_pop, push_entry, finish_entry;
  logic [7:0]  serial;
  logic        lost_pending;
  logic [18:0] fft_total;

  always_comb begin
    fft_total = '0;
    for (int p = 0; p < ENGINES / 2; p++)
      fft_total = fft_total + 19'(fft_pair_2[p]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      record_read <= '0;
      synth_read <= '0;
      serial <= '0;
      lost_pending <= 1'b0;
    end else if (swap_2) begin
      record_read <= record_read + 3'd1;
      synth_read <= synth_read + 3'd1;
      if (queue_full)
        lost_pending <= 1'b1;
      else begin
        queue_memory[queue_write[QW-1:0]] <= '{
          record: record_memory[record_read[1:0]],
          half: finished_2,
          serial: serial,
          segments: segments_2,
          ref_segments: ref_segments_2,
          fft_total: fft_total,
          synth_saturations: synth_memory[synth_read[1:0]],
          lost: lost_pending,
          blank: kept_2};
        queue_write <= queue_write + 1'b1;
        serial <= serial + 8'd1;
        lost_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_full <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      queue_count <= queue_count + QC'(push_entry) - QC'(queue_pop);
      queue_full <= queue_count + QC'(push_entry) - QC'(queue_pop) == QC'(QUEUE_DEPTH);
      queue_empty <= queue_count + QC'(push_entry) - QC'(queue_pop) == '0;
    end
  end

  // OVERWRITE TRACKING
  // A write into a half whose drain is still owed spoils every owed frame of that
  // half up to the newest one queued. The accumulators gate their conflict flag
  // with drain_owed, which rises only in the third cycle after the close that
  // sets it. A conflict is therefore taken only while the half is still owed
  // here. No half is written in the three cycles after its own close (asserted
  // in the accumulator), so the late drain_owed adds or loses no spoiled frame.
  logic [1:0][QC-1:0] owed_count, owed_count_next;   // at most QUEUE_DEPTH + 1, below the wrap
  logic [1:0]      owed_up, owed_down;
  logic [1:0]      trailer_half;                    // state is TRAILER for this half
  logic [1:0]      owed_zero, owed_one, owed_full;  // owed_count is 0, 1 or all ones
  logic [1:0]      owed_next;                       // owed_count_next is not 0
  logic [1:0][7:0] newest_serial;
  logic [1:0][7:0] spoiled_serial;
  logic [1:0]      spoiled;
  entry_t          current;

  assign push_entry = swap_2 && !queue_full && !rst;

  always_comb
    for (int h = 0; h < 2; h++) begin
      owed_up[h] = swap_half_2[h] && !queue_full;
      owed_down[h] = trailer_half[h] && (!fifo_valid || fifo_ready);
      owed_count_next[h] = owed_count[h] + QC'(owed_up[h]) - QC'(owed_down[h]);
      owed_next[h] = owed_down[h] ? (owed_up[h] ? !owed_zero[h] : !owed_one[h])
                                  : (owed_up[h] ? !owed_full[h] : !owed_zero[h]);
    end

  // drain_owed is decoded from the next count, so each accumulator gets a
  // register of its own in the same cycle as the count. The decode uses the
  // count's registered flags instead of the sum to keep it a few LUTs deep.
  for (genvar c = 0; c < OWED_COPIES; c++) begin : g_owed
    (* keep *) always_ff @(posedge clk)
      drain_owed[c] <= rst ? 2'b00 : owed_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_count <= '0;
      owed_zero <= '1;
      owed_one <= '0;
      owed_full <= '0;
      newest_serial <= '0;
      spoiled_serial <= '0;
      spoiled <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        owed_count[h] <= owed_count_next[h];
        owed_zero[h] <= owed_count_next[h] == '0;
        owed_one[h] <= owed_count_next[h] == QC'(1);
        owed_full[h] <= owed_count_next[h] == '1;
        if (push_entry && swap_half_2[h])
          newest_serial[h] <= serial;
        if (conflict[h] && !owed_zero[h]) begin
          spoiled[h] <= 1'b1;
          spoiled_serial[h] <= newest_serial[h];
        end else if (finish_entry && !current.blank && current.half == h[0] &&
                     (owed_count[h] == QC'(1) || current.serial == spoiled_serial[h]))
          spoiled[h] <= 1'b0;
      end
    end
  end

  // SEQUENCE
  typedef enum logic [2:0] {IDLE, HEADER, READ, VALUES, TRAILER} state_t;
  state_t          state;
  logic [9:0]      bin;
  logic [3:0]      value;
  logic [2:0]      wait_count;
  logic [13:0][53:0] bin_sums;
  logic [53:0]     value_now, value_following;     // bin_sums[value], bin_sums[value + 1]
  logic [3:0]      value_ahead;                    // value + 2, held at 13
  logic            value_load;
  logic            entry_spoiled;
  logic            send;

  function automatic logic [9:0] bitrev10(logic [9:0] x);
    for (int i = 0; i < 10; i++) bitrev10[i] = x[9 - i];
  endfunction

  always_ff @(posedge clk)
    entry_spoiled <= !current.blank && spoiled[current.half] &&
                     8'(spoiled_serial[current.half] - current.serial) < 8'd128;

  logic        pause_done;                    // pause after the last trailer is over

  assign send = !fifo_valid || fifo_ready;
  assign queue_pop = state == IDLE && !queue_empty && pause_done;
  assign finish_entry = state == TRAILER && send;

  // PAUSE AFTER A WINDOW
  // The detectors take a window's start and end only between decisions, and a
  // decision may trail the window's last value by up to 136 us. An rx-invalid
  // frame drains in a few cycles, so without a pause its window could end while
  // the detectors still decide the one before and be lost. The next entry
  // therefore starts PAUSE_FRAME cycles after the trailer of a window's last
  // frame with values and PAUSE_BLANK cycles after that of an rx-invalid frame,
  // whose window takes the detectors a floor scan of at most 1,024 entries and
  // a few serial multiplies and divides. PAUSE_BLANK is below the 3,072 cycles
  // (a flush and two push segments) that follow a hold before the next
  // rx-invalid close, so blank entries leave faster than they arrive.
  logic [14:0] pause_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      pause_left <= '0;
      pause_done <= 1'b1;
    end else if (finish_entry && (current.record.last || current.blank)) begin
      pause_left <= current.blank ? 15'(PAUSE_BLANK - 1) : 15'(PAUSE_FRAME - 1);
      pause_done <= 1'b0;
    end else if (!pause_done) begin
      pause_left <= pause_left - 15'd1;
      pause_done <= pause_left == 15'd1;
    end
  end

  // cleared by logic, so that the send decode does not become a reset net
  always_ff @(posedge clk)
    if (rst)
      trailer_half <= '0;
    else if (state == VALUES && send && value == 4'd13 && bin == 10'd1023)
      trailer_half <= {current.half, !current.half} & {2{!current.blank}};
    else
      trailer_half <= trailer_half & ~{2{send}};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      queue_read <= '0;
      fifo_valid <= 1'b0;
      overrun <= 1'b0;
      drain_half <= 1'b0;
      drain_address <= '0;
      bin <= '0;
      value <= '0;
      wait_count <= '0;
    end else begin
      overrun <= (swap_2 && queue_full) ||
                 (state == TRAILER && send && (entry_spoiled || current.lost));
      if (fifo_ready) fifo_valid <= 1'b0;

      case (state)
        IDLE:
          if (queue_pop) begin
            current <= queue_memory[queue_read[QW-1:0]];
            queue_read <= queue_read + 1'b1;
            state <= HEADER;
          end

        HEADER:
          if (send) begin
            fifo_valid <= 1'b1;
            fifo_data <= {DRAIN_HEADER, current.record.window, current.record.frame,
                          current.record.first, current.record.last, current.record.bank, 19'd0};
            drain_half <= current.half;
            bin <= '0;
            state <= current.blank ? TRAILER : READ;
            wait_count <= 3'(READ_LATENCY);
            drain_address <= 10'd0;
          end

        READ:
          if (wait_count == '0) begin
            value <= '0;
            state <= VALUES;
          end else
            wait_count <= wait_count - 3'd1;

        VALUES:
          if (send) begin
            fifo_valid <= 1'b1;
            fifo_data <= {DRAIN_VALUE, {10{value_now[53]}}, value_now};
            value <= value + 4'd1;
            if (value == 4'd13) begin
              bin <= bin + 10'd1;
              drain_address <= bitrev10(bin + 10'd1);
              wait_count <= 3'(READ_LATENCY);
              state <= bin == 10'd1023 ? TRAILER : READ;
            end
          end

        TRAILER:
          if (send) begin
            fifo_valid <= 1'b1;
            fifo_data <= {DRAIN_TRAILER, 7'd0, entry_spoiled || current.lost,
                          current.synth_saturations,
                          |current.fft_total[18:16] ? 16'hFFFF : current.fft_total[15:0],
                          current.ref_segments, current.segments,
                          current.record.ref_valid && !entry_spoiled && !current.lost,
                          current.record.rx_valid && !entry_spoiled && !current.lost};
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // BIN SUMS
  // A lane that no segment of the frame reached still holds an older frame's
  // sums, so it is sent as zero. The load and the zero are registers decoded a
  // cycle ahead, with one copy per engine, so the 756 sum registers take their
  // enable and their reset from flip-flops.
  logic [ENGINES-1:0] sums_load;        // state is READ and wait_count is 0
  logic [ENGINES-3:0] power_clear;      // the load takes zero for P
  logic [ENGINES-1:0] cross_clear;      // the load takes zero for C and Q
  logic               load_next;

  assign load_next = !rst && state == READ && wait_count == 3'd1;

  for (genvar e = 0; e < ENGINES; e++) begin : g_sums
    (* keep *) always_ff @(posedge clk) begin
      sums_load[e] <= load_next;
      cross_clear[e] <= load_next && current.ref_segments == '0;
    end

    if (e < ENGINES - 2) begin : g_receive
      (* keep *) always_ff @(posedge clk)
        power_clear[e] <= load_next && current.segments == '0;

      always_ff @(posedge clk) begin
        if (power_clear[e]) bin_sums[3 * e] <= '0;
        else if (sums_load[e]) bin_sums[3 * e] <= drain_sum[e][0];

        if (cross_clear[e]) bin_sums[3 * e + 1 +: 2] <= '0;
        else if (sums_load[e]) bin_sums[3 * e + 1 +: 2] <= {drain_sum[e][2], drain_sum[e][1]};
      end
    end else begin : g_reference
      always_ff @(posedge clk)
        if (cross_clear[e]) bin_sums[12 + e - (ENGINES - 2)] <= '0;
        else if (sums_load[e]) bin_sums[12 + e - (ENGINES - 2)] <= drain_sum[e][0];
    end
  end

  // VALUE LOOK-AHEAD
  // The value sent next and the one after it wait in registers of their own,
  // so the 14-way select of the bin sums ends on a register and not on the
  // FIFO word. The first two are taken from the drain sums as they load.
  always_ff @(posedge clk) begin
    value_load <= load_next;

    if (value_load) begin
      value_now <= power_clear[0] ? '0 : drain_sum[0][0];
      value_following <= cross_clear[0] ? '0 : drain_sum[0][1];
      value_ahead <= 4'd2;
    end else if (state == VALUES && send) begin
      value_now <= value_following;
      value_following <= bin_sums[value_ahead];
      if (value_ahead != 4'd13)
        value_ahead <= value_ahead + 4'd1;
    end
  end

  if (READ_LATENCY < 1) begin : g_latency_check
    $error("drain_sequencer: the sum load is decoded a cycle ahead, so READ_LATENCY must be 1 or more");
  end

  // An entry's serial must stay within 128 of every owed serial for the
  // spoiled compare.
  if (QUEUE_DEPTH < 2 || QUEUE_DEPTH > 64 || 2 ** QW != QUEUE_DEPTH) begin : g_depth_check
    $error("drain_sequencer: QUEUE_DEPTH must be a power of two from 2 to 64");
  end

  if (PAUSE_FRAME < 2 || PAUSE_BLANK < 2 || PAUSE_FRAME >= 2 ** 15 || PAUSE_BLANK >= 2 ** 15) begin : g_pause_check
    $error("drain_sequencer: pauses must be 2 to 32,767 cycles");
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      if (state == READ && wait_count == '0)
        assert (sums_load == '1) else $error("drain_sequencer: sum load out of step with READ");
      if (record_valid)
        assert (record_write - record_read != 3'd4)
          else $error("drain_sequencer: frame record queue full");
    end

  // The look-ahead registers follow their sources only from the first reset on.
  logic reset_seen;

  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && reset_seen) begin
      if (state == VALUES)
        assert (value_now == bin_sums[value] && (value == 4'd13 || value_following == bin_sums[value + 4'd1]))
          else $error("drain_sequencer: value look-ahead out of step");
      assert (trailer_half == (state == TRAILER && !current.blank ? {current.half, !current.half} : 2'b00))
        else $error("drain_sequencer: trailer flags out of step with the state");
      assert (owed_zero == {owed_count[1] == '0, owed_count[0] == '0} &&
              owed_one == {owed_count[1] == QC'(1), owed_count[0] == QC'(1)} &&
              owed_full == {owed_count[1] == '1, owed_count[0] == '1})
        else $error("drain_sequencer: owed flags out of step with the counts");
    end

  always_ff @(posedge clk)
    if (!rst && swap_2) begin
      assert (record_write != record_read)
        else $error("drain_sequencer: close without a frame record");
      assert (synth_write != synth_read)
        else $error("drain_sequencer: close without a synthesizer count");
      assert (kept_2 == !record_memory[record_read[1:0]].rx_valid)
        else $error("drain_sequencer: half %s for a frame whose record has rx_valid %0d",
                    kept_2 ? "kept" : "swapped", record_memory[record_read[1:0]].rx_valid);
    end
`endif

endmodule
