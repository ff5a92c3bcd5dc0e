// Window-set summing, snapshot writes and host reads on the SRAM clock.
module sram_engine
  import gomera_pkg::*;
#(
  parameter int BINS = 1024,
  parameter int SNAPSHOT_WORDS = 614400,
  parameter bit BUS_TURNAROUND = 1'b1,
  parameter logic [35:0] CAL_PATTERN = '0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        dsp_reset,                // DSP domain in reset, synchronized

  // DRAIN FIFO
  input  logic        drain_valid,
  input  logic [67:0] drain_data,
  output logic        drain_pop,

  // SNAPSHOT FIFO
  input  logic        snap_valid,
  input  logic [35:0] snap_data,                // {last, tx_ok, rx_ok, frame start, I, Q}
  output logic        snap_pop,
  input  logic        snap_arm,

  // HOST READ (four-phase, request and address held by the host side)
  input  logic        host_request,
  input  logic [19:0] host_address,
  output logic        host_done,
  output logic [35:0] host_data,

  // LOCK
  input  logic        lock_pulse,
  input  logic        unlock_pulse,

  // TOTALS FIFO
  input  logic        totals_ready,
  output logic        totals_push,
  output logic [TOTALS_WIDTH-1:0] totals_data,

  // PHY
  // The command flops start idle from configuration as well as from reset,
  // because the pin registers behind them have no reset.
  /* verilator lint_off PROCASSINIT */
  output logic        cmd_write = 1'b0,
  output logic [19:0] cmd_addr = '0,
  output logic [35:0] cmd_wdata,
  output logic        cmd_select_n = 1'b1,      // pin levels of the command
  output logic        cmd_write_n = 1'b1,
  output logic [3:0]  cmd_byte_write_n = '1,
  /* verilator lint_on PROCASSINIT */
  input  logic [35:0] rd_data,
  input  logic        rd_match,                 // rd_data is CAL_PATTERN
  input  logic        rd_ready,

  // STATUS
  output logic [1:0]  newest_set,               // 3: none
  output logic [1:0]  locked_set,               // 3: none
  output logic        lock_failed,
  output logic [2:0]  set_valid,
  output logic [1:0]  summing_set,              // 3: none
  output logic        calibrated,
  output logic [3:0]  read_latency,
  output logic        totals_dropped,
  output logic [15:0] windows_valid,
  output logic [15:0] windows_invalid,
  output logic        snap_held,
  output logic [19:0] snap_words
);

  // LAYOUT
  localparam int FRAME_VALUES = BINS * VALUES_PER_BIN;
  localparam int SET_WORDS = FRAME_VALUES * 2;
  localparam logic [19:0] SET_BASE = 20'(SNAPSHOT_WORDS);
  localparam logic [19:0] RECORD_BASE = 20'(SNAPSHOT_WORDS + 3 * SET_WORDS);
  localparam logic [19:0] CAL_ADDR_A = 20'hFFFFF;
  localparam logic [19:0] CAL_ADDR_B = 20'hFFFFE;
  localparam logic [1:0] NONE = 2'd3;

  // record status states
  localparam logic [1:0] REC_INVALID = 2'd0;
  localparam logic [1:0] REC_SUMMING = 2'd1;
  localparam logic [1:0] REC_VALID = 2'd2;

  typedef enum logic [3:0] {
    S_CAL_WAIT, S_CAL_A, S_CAL_B, S_CAL_GAP, S_CAL_READ, S_CAL_MATCH,
    S_INIT, S_IDLE, S_OPEN, S_VALUES, S_NEXT, S_CLOSE, S_RECORD, S_FINISH,
    S_CAL_GRANT, S_CAL_DRAIN
  } state_t;

  state_t state;
  logic   values_closed;                         // state is not S_VALUES
  logic   grant_snap, grant_host, grant_ctl, grant_write, grant_read;

  // WINDOW STATE
  logic [1:0]  open_set;
  logic [1:0]  current_set;
  logic [31:0] win_seq;
  logic        win_bank;
  logic [9:0]  frame_expect;
  logic        open_first;
  logic        open_last;
  logic        win_good;
  logic        win_ref_good;
  logic        cause_frame;                      // ended by an invalid frame
  logic        cause_order;                      // missing or misordered entry
  logic        cause_reset;                      // ended by a DSP reset
  logic        overrun_seen;
  logic [9:0]  frames;
  logic [9:0]  ref_frames;
  logic [20:0] segments;
  logic [20:0] ref_segments;
  logic [31:0] fft_saturations;
  logic [31:0] pim_saturations;
  logic [31:0] sum_saturations;
  logic [31:0] completions;
  logic        close_valid;
  logic [13:0] value_count;
  logic        frame_full;                       // value_count reached the frame's values
  logic        frame_empty;                      // value_count is 0
  logic        value_bin_end;                    // value_index is the last value of a bin
  logic [19:0] value_addr;
  logic [9:0]  value_bin;
  logic [3:0]  value_index;
  logic        dsp_reset_seen;

  // DRAIN ENTRY REGISTER
  // The FIFO word is taken into a register before any decoding, which costs a
  // cycle per entry. A value needs at least four SRAM cycles, so the drain still
  // keeps up.
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_pop;
  logic        entry_follows;                    // header continues the open window, once entry_seen
  logic        entry_fresh;                      // entry loaded in the cycle before
  logic        entry_seen;                       // entry held since the cycle before
  logic [6:0]  header_match;                     // header fields matched at load
  logic        entry_opens;                      // header of a first frame
  logic        entry_is_value, entry_is_trailer, entry_is_header, entry_is_other; // only while valid
  logic        entry_uncounted;                  // !entry_is_value, for the value counters

  assign drain_pop = !entry_valid;

  // The copy is inverted, because synthesis merged a plain one with
  // entry_is_value, keep or not.
  always_ff @(posedge clk) begin
    if (rst) entry_uncounted <= 1'b1;
    else if (!entry_valid) entry_uncounted <= !(drain_valid && drain_data[67:64] == DRAIN_VALUE);
    else if (entry_pop) entry_uncounted <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_is_value <= 1'b0;
      entry_is_trailer <= 1'b0;
      entry_is_header <= 1'b0;
      entry_is_other <= 1'b0;
      entry_opens <= 1'b0;
    end else if (!entry_valid) begin
      entry_valid <= drain_valid;
      entry_is_value <= drain_valid && drain_data[67:64] == DRAIN_VALUE;
      entry_is_trailer <= drain_valid && drain_data[67:64] == DRAIN_TRAILER;
      entry_is_header <= drain_valid && drain_data[67:64] == DRAIN_HEADER;
      entry_is_other <= drain_valid && !(drain_data[67:64] inside {DRAIN_VALUE, DRAIN_TRAILER, DRAIN_HEADER});
      entry_opens <= drain_valid && drain_data[67:64] == DRAIN_HEADER && drain_data[21];
    end else if (entry_pop) begin
      entry_valid <= 1'b0;
      entry_is_value <= 1'b0;
      entry_is_trailer <= 1'b0;
      entry_is_header <= 1'b0;
      entry_is_other <= 1'b0;
      entry_opens <= 1'b0;
    end
    if (!entry_valid) entry_data <= drain_data[63:0];
  end

  // HEADER MATCH
  // A header continues the window when its kind, sequence number, frame index
  // and bank all match, a compare of 46 bit pairs. Made on the FIFO word in one
  // cycle, it was six LUT levels deep behind a long route. Each field is
  // matched into a flop as the entry is loaded instead, and entry_follows is
  // their AND one cycle later. S_NEXT waits for entry_seen, one cycle per frame.
  always_ff @(posedge clk) begin
    if (!entry_valid) begin
      header_match[0] <= drain_data[67:64] == DRAIN_HEADER && !drain_data[21] && drain_data[19] == win_bank;
      for (int k = 0; k < 4; k++) header_match[1 + k] <= drain_data[32 + 8 * k +: 8] == win_seq[8 * k +: 8];
      header_match[5] <= drain_data[26:22] == frame_expect[4:0];
      header_match[6] <= drain_data[31:27] == frame_expect[9:5];
    end
    entry_follows <= &header_match;
    entry_fresh <= !entry_valid;
  end

  assign entry_seen = entry_valid && !entry_fresh;

`ifndef SYNTHESIS
  // the whole compare, as made at load
  logic follows_reference;

  always_ff @(posedge clk)
    if (!entry_valid)
      follows_reference <= drain_data[67:64] == DRAIN_HEADER && !drain_data[21] && drain_data[63:32] == win_seq
                           && drain_data[31:22] == frame_expect && drain_data[19] == win_bank;

  always_ff @(posedge clk)
    if (checking && !rst && entry_seen && (!entry_valid || entry_follows != follows_reference))
      $error("sram_engine: header match disagrees");
`endif

  // DRAIN ENTRY FIELDS
  logic [31:0] header_seq;
  logic [9:0]  header_index;
  logic        header_last;
  logic        header_bank;

  assign header_seq = entry_data[63:32];
  assign header_index = entry_data[31:22];
  assign header_last = entry_data[20];
  assign header_bank = entry_data[19];

  // SUMMING QUEUE
  localparam int QD = 8;
  logic [3:0]  q_head, q_tail, q_read, q_return;
  logic        read_word, return_word, write_word;
  logic [18:0] q_addr [QD];                      // word-pair address
  logic [9:0]  q_bin [QD];
  logic [3:0]  q_value [QD];
  logic [55:0] q_payload [QD];
  logic        q_signed [QD];
  logic        q_totals [QD];
  logic [35:0] q_old_low [QD];
  logic [55:0] q_new [QD];
  logic [QD-1:0] q_ready;
  logic        pipeline_empty;                   // queue_count is zero

  // QUEUE OCCUPANCY
  // Counts kept beside the pointers, so that room, emptiness and the read
  // request are one LUT from flops instead of a pointer compare.
  logic [3:0]  queue_count;                      // q_tail - q_head
  logic [3:0]  read_backlog;                     // q_tail - q_read outside the first frame
  logic        queue_room;
  logic        head_ready;                       // head value may be written
  logic        pop_value;                        // a drain value enters the queue
  logic        read_advance;                     // second read word of a value granted

`ifndef SYNTHESIS
  // consistency checks start with the first reset
  /* verilator lint_off PROCASSINIT */
  logic        checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) if (rst) checking <= 1'b1;
`endif

  assign queue_room = !queue_count[3];

  // READ TAGS
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_DRAIN = 2'd1;
  localparam logic [1:0] TAG_HOST = 2'd2;
  // A new tag enters at stage 15 - read_latency and every tag leaves at stage
  // 15, so the return tag comes from a flop instead of a 16-way select.
  logic [1:0]  tag_line [16];
  logic [15:0] tag_tap;                          // one-hot entry stage
  logic [1:0]  return_tag;

  assign return_tag = tag_line[15];

  function automatic logic [19:0] set_base(input logic [1:0] set);
    case (set)
      2'd0: return SET_BASE;
      2'd1: return SET_BASE + 20'(SET_WORDS);
      default: return SET_BASE + 20'(2 * SET_WORDS);
    endcase
  endfunction

  // SETS AND LOCK
  // The lock pulses are registered once before use, because each is a LUT at
  // its synchronizer, placed apart from the engine, and the window opening
  // decodes them into the state logic. A lock then acts one cycle later.
  logic        lock_registered;
  logic        unlock_registered;
  logic [1:0]  locked_next;
  logic [1:0]  rotate_to;
  logic [1:0]  rotate_ahead;                     // rotate_to of the cycle before
  logic [1:0]  rotate_first, rotate_second;
  logic        idle_before;                      // state was S_IDLE in the cycle before
  logic        opening;                          // a window opens in S_IDLE

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_registered <= 1'b0;
      unlock_registered <= 1'b0;
    end else begin
      lock_registered <= lock_pulse;
      unlock_registered <= unlock_pulse;
    end
  end

  always_comb begin
    locked_next = locked_set;
    if (unlock_registered) locked_next = NONE;
    if (lock_registered && newest_set != NONE) locked_next = newest_set;

    // next sets in rotation order, then the current set itself, skipping the
    // locked set and the newest valid set
    rotate_first = (current_set == 2'd2) ? 2'd0 : current_set + 2'd1;
    rotate_second = (rotate_first == 2'd2) ? 2'd0 : rotate_first + 2'd1;
    rotate_to = current_set;
    if (rotate_second != locked_next && rotate_second != newest_set) rotate_to = rotate_second;
    if (rotate_first != locked_next && rotate_first != newest_set) rotate_to = rotate_first;
  end

  // A window opens only in a cycle without a lock or unlock pulse and not in
  // the first cycle of S_IDLE, where newest_set has just been written. current_set
  // and newest_set have then held for a cycle, and locked_set equals locked_next,
  // so the rotation can be taken from a register loaded in the cycle before.
  assign opening = entry_opens && !lock_registered && !unlock_registered && idle_before;

  always_ff @(posedge clk) begin
    rotate_ahead <= rotate_to;
    idle_before <= state == S_IDLE && !rst;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && state == S_IDLE && opening) begin
      if (rotate_ahead != rotate_to)
        $error("sram_engine: rotation taken ahead disagrees");
      if (rotate_ahead == locked_set || rotate_ahead == newest_set)
        $error("sram_engine: window opened in set %0d, locked %0d, newest %0d", rotate_ahead, locked_set, newest_set);
    end
`endif

  // CONTROL WRITES (calibration and records)
  // The sequencer loads one request into a register and waits until it has been
  // granted, so the grant never reaches back into the sequencer in the same cycle.
  // The request fields follow the state whenever no request is held, which keeps
  // the state decode off their enables. In every state that loads a request,
  // ctl_load equals ctl_open, and the state transitions test ctl_open.
  logic        ctl_load;
  logic        load_write;
  logic [19:0] load_addr;
  logic [35:0] load_data;
  logic        ctl_valid;
  logic        ctl_open;                         // !ctl_valid || in_calibration, as a flop
  logic        in_calibration;                   // register, set by reset
  logic        in_init;                          // state is S_INIT
  logic        ctl_write;
  logic [19:0] ctl_addr;
  logic [35:0] ctl_data;
  logic [3:0]  record_word;
  logic [15:0] record_select;                    // record_word, one-hot
  logic [19:0] record_base;
  logic [19:0] record_addr;
  logic [35:0] record_data;                      // data of record_word
  logic [31:0] completion_number;                // completions + close_valid, one cycle late
  logic [1:0]  init_set;
  logic [3:0]  cal_count;
  logic        cal_lead_done;                    // the leading reads are loaded
  logic [5:0]  gap_count;                        // 1 to 32, ends at bit 5

  // close order: words 0, 2..15, then the status word
  logic [3:0] record_following;

  assign record_following = (record_word == 4'd15) ? 4'd1 : ((record_word == 4'd0) ? 4'd2 : record_word + 4'd1);

  function automatic logic [35:0] status_word(input logic [1:0] rec_state);
    return {28'd0, overrun_seen, cause_reset, cause_order, cause_frame, win_bank, win_ref_good, rec_state};
  endfunction

  always_comb begin
    ctl_load = 1'b0;
    load_write = 1'b1;
    load_addr = '0;
    load_data = '0;
    case (state)
      S_CAL_A: begin
        ctl_load = 1'b1;
        load_addr = CAL_ADDR_A;
        load_data = CAL_PATTERN;
      end
      S_CAL_B: begin
        ctl_load = 1'b1;
        load_addr = CAL_ADDR_B;
        load_data = ~CAL_PATTERN;
      end
      S_CAL_READ: begin
        ctl_load = 1'b1;
        load_write = 1'b0;
        load_addr = cal_lead_done ? CAL_ADDR_A : CAL_ADDR_B;
      end
      S_CAL_GRANT, S_CAL_MATCH: begin
        ctl_load = 1'b1;
        load_write = 1'b0;
        load_addr = CAL_ADDR_B;
      end
      S_INIT: begin
        ctl_load = 1'b1;
        load_addr = RECORD_BASE + {14'd0, init_set, 4'd1};
      end
      S_OPEN: begin
        ctl_load = 1'b1;
        load_addr = RECORD_BASE + {14'd0, open_set, 4'd1};
        load_data = {28'd0, 4'd0, win_bank, 1'b0, REC_SUMMING};
      end
      S_RECORD: begin
        ctl_load = 1'b1;
        load_addr = record_addr;
        load_data = record_data;
      end
      default: ;
    endcase
    if (!ctl_open) ctl_load = 1'b0;
  end

  // A record word is loaded at least two cycles after record_word steps, so its
  // data can be selected a cycle ahead. The select is one-hot, which makes the
  // mux an AND-OR of flip-flops, because the fields are still while the record
  // is written.
  logic [9:0][35:0] record_fields;
  logic [35:0] record_value;

  assign record_fields = {{4'd0, completion_number}, {4'd0, sum_saturations}, {4'd0, pim_saturations},
                          {4'd0, fft_saturations}, {15'd0, ref_segments}, {15'd0, segments},
                          {26'd0, ref_frames}, {26'd0, frames},
                          status_word(close_valid ? REC_VALID : REC_INVALID), {4'd0, win_seq}};

  always_comb begin
    record_value = '0;
    for (int k = 0; k < 10; k++) record_value |= record_select[k] ? record_fields[k] : 36'd0;
  end

  always_ff @(posedge clk) record_data <= record_value;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && record_select != 16'd1 << record_word) $error("sram_engine: record select disagrees");
`endif

  // During calibration every request is granted in the cycle after its load,
  // so a new one may be loaded in that cycle and reads can follow back to back.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid <= 1'b0;
    end else if (ctl_load) begin
      ctl_valid <= 1'b1;
    end else if (grant_ctl) begin
      ctl_valid <= 1'b0;
    end
    if (ctl_open) begin
      ctl_write <= load_write;
      ctl_addr <= load_addr;
      ctl_data <= load_data;
    end
  end

  // ARBITRATION
  // Requests are grouped by bus direction, which is a register. Within writes the
  // order is snapshot, record, drain; within reads host, drain. The direction
  // changes when the current one has no request and the other has, with one idle
  // cycle in between, because with the board's output delay the FPGA's write
  // drive and the SRAM's read drive would otherwise overlap on dq.
  logic        snap_start;
  logic        snap_last;
  logic [19:0] snap_addr;
  logic        snap_wants;
  logic        snap_pending;                     // snap_wants outside calibration
  logic        snap_drop;
  logic        host_issued;
  logic        host_wants;
  logic        write_wants;
  logic        read_wants;
  logic        want_other_write;                 // a write other than the queue's
  logic        want_read;
  logic        bus_writing;                      // current direction
  logic        bus_turn;                         // idle cycle of a direction change

  // Snapshot words go through an input register and a two-word buffer. The FIFO
  // read enable depends on flops alone, so samples can still be written back to
  // back.
  logic        snap_in_valid;
  logic [35:0] snap_in;                          // FIFO word
  logic        snap_word_valid;
  logic [36:0] snap_word;                        // {writable, FIFO word}
  logic [36:0] snap_spare;
  logic [1:0]  snap_count;
  logic        snap_take;
  logic        snap_fetch;
  logic [36:0] snap_fetched;

  // SNAPSHOT INPUT REGISTER
  // The FIFO's valid flag comes two LUTs deep from its read side, which is
  // placed apart from the engine. Every word is registered as it arrives, so
  // that the buffer and its tracking start from flops.
  assign snap_pop = !snap_in_valid || snap_count != 2'd2;
  assign snap_fetch = snap_in_valid && snap_count != 2'd2;
  assign snap_word_valid = snap_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) snap_in_valid <= 1'b0;
    else if (snap_pop) snap_in_valid <= snap_valid;
    if (snap_pop) snap_in <= snap_data;
  end

  // BUFFER INPUT TRACKING
  // Whether a word is written or dropped depends only on the words before it, so
  // it is decided as the word enters the buffer. fetch_active and fetch_addr are
  // the capture state and address as they will stand when that word reaches the
  // head, which keeps the snapshot request two LUTs from flops.
  logic        fetch_active;
  logic [19:0] fetch_addr;
  logic        fetch_addr_last;                  // fetch_addr is the last snapshot word
  logic        fetch_writable;

  assign fetch_writable = snap_in[32] || fetch_active;
  assign snap_fetched = {fetch_writable, snap_in};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_addr <= '0;
      fetch_addr_last <= 1'b0;
    end else if (snap_fetch && fetch_writable) begin
      fetch_active <= !(snap_in[35] || (!snap_in[32] && fetch_addr_last));
      fetch_addr <= snap_in[32] ? 20'd1 : fetch_addr + 20'd1;
      fetch_addr_last <= snap_in[32] ? SNAPSHOT_WORDS == 2 : fetch_addr == 20'(SNAPSHOT_WORDS - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) snap_count <= '0;
    else snap_count <= snap_count + {1'b0, snap_fetch} - {1'b0, snap_take};

    if (snap_take) begin
      if (snap_count == 2'd2) snap_word <= snap_spare;
      else if (snap_fetch) snap_word <= snap_fetched;
    end else if (snap_fetch) begin
      if (snap_count == 2'd0) snap_word <= snap_fetched;
      else snap_spare <= snap_fetched;
    end
  end

  assign snap_start = snap_word[32];
  assign snap_last = snap_word[35];
  assign snap_drop = snap_word_valid && !in_calibration && !snap_pending;
  assign write_wants = head_ready;
  assign snap_wants = snap_pending && !in_calibration;
  assign want_other_write = snap_wants || (ctl_valid && ctl_write);
  assign want_read = host_wants || read_wants;

  // REQUESTS ONE CYCLE AHEAD
  // The snapshot and drain read requests and the two bus windows are flops
  // loaded with what they will stand for in the next cycle, so that no grant is
  // more than two LUTs from flops.
  logic       snap_pending_take;                 // snap_pending after a take
  logic       snap_pending_hold;
  logic [3:0] read_backlog_next;
  logic       in_calibration_next;
  logic       bus_writing_next;
  logic       bus_turn_next;
  logic       write_window_next;
  logic       read_window_next;
  logic       write_window;                      // writes may be granted
  logic       read_window;                       // reads may be granted

  // The next direction and windows are formed for both values of the queue's
  // write request, and head_ready selects between them last. Without the kept
  // wires synthesis put head_ready four LUTs deep into this logic, which sits
  // at the arbiter, away from the queue.
  typedef struct packed {
    logic writing;
    logic turn;
    logic write_window;
    logic read_window;
  } bus_next_t;

  function automatic bus_next_t bus_next(input logic writes, input logic reads, input logic writing,
                                         input logic turn, input logic calibrating);
    bus_next_t n;
    n.writing = writing;
    n.turn = 1'b0;
    if (!turn && writing && !writes && reads) begin
      n.writing = 1'b0;
      n.turn = BUS_TURNAROUND;
    end else if (!turn && !writing && !reads && writes) begin
      n.writing = 1'b1;
      n.turn = BUS_TURNAROUND;
    end
    n.write_window = !calibrating && !n.turn && n.writing;
    n.read_window = !calibrating && !n.turn && !n.writing;
    return n;
  endfunction

  (* keep *) bus_next_t bus_if_queue;            // the queue requests a write
  (* keep *) bus_next_t bus_if_not;

  always_comb begin
    snap_pending_take = snap_count[1] ? snap_spare[36] : snap_in_valid && fetch_writable;
    snap_pending_hold = snap_word_valid ? snap_pending : snap_in_valid && fetch_writable;

    read_backlog_next = read_backlog + {3'd0, pop_value && !open_first} - {3'd0, read_advance};
    in_calibration_next = in_calibration && !in_init;

    bus_if_queue = bus_next(1'b1, want_read, bus_writing, bus_turn, in_calibration_next);
    bus_if_not = bus_next(want_other_write, want_read, bus_writing, bus_turn, in_calibration_next);
    {bus_writing_next, bus_turn_next, write_window_next, read_window_next} = write_wants ? bus_if_queue : bus_if_not;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_calibration <= 1'b1;
      ctl_open <= 1'b1;
      bus_writing <= 1'b1;
      bus_turn <= 1'b0;
      write_window <= 1'b0;
      read_window <= 1'b0;
      snap_pending <= 1'b0;
      read_wants <= 1'b0;
    end else begin
      in_calibration <= in_calibration_next;
      ctl_open <= !(ctl_load || (ctl_valid && !grant_ctl)) || in_calibration_next;
      bus_writing <= bus_writing_next;
      bus_turn <= bus_turn_next;
      write_window <= write_window_next;
      read_window <= read_window_next;
      snap_pending <= snap_take ? snap_pending_take : snap_pending_hold;
      read_wants <= (pop_value && !open_first) || (read_advance ? read_backlog != 4'd1 : read_wants);
    end
  end

`ifndef SYNTHESIS
  // Reference for the snapshot request, updated at the head as before.
  logic snap_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_active <= 1'b0;
    end else if (grant_snap) begin
      if (snap_start) snap_active <= 1'b1;
      if (snap_last || (!snap_start && snap_addr == 20'(SNAPSHOT_WORDS - 1))) snap_active <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (checking && !rst && (snap_pending != (snap_word_valid && (snap_start || snap_active))
                 || (snap_word_valid && snap_word[36] != (snap_start || snap_active))
                 || read_wants != (read_backlog != 4'd0)
                 || write_window != (!in_calibration && !bus_turn && bus_writing)
                 || read_window != (!in_calibration && !bus_turn && !bus_writing)
                 || ctl_open != (!ctl_valid || in_calibration)
                 || in_init != (state == S_INIT)))
      $error("sram_engine: registered requests disagree");
`endif

  always_comb begin
    grant_snap = write_window && snap_pending;
    grant_ctl = in_calibration ? ctl_valid : write_window && !snap_pending && ctl_valid;
    grant_write = write_window && !snap_pending && !ctl_valid && write_wants;
    grant_host = read_window && host_wants;
    grant_read = read_window && !host_wants && read_wants;
  end

  assign snap_take = grant_snap || snap_drop;

  // QUEUE GRANT
  // The queue decodes the write grant again from a flop of its own, loaded with
  // what write_window && !snap_pending && !ctl_valid will be. With one flop in
  // place of three copies, the grant and head_advance are one LUT from flops
  // that are all placed at the queue, and the long route from the arbiter ends
  // at queue_open, outside the loop head_ready -> head_advance -> head_ready.
  logic queue_open;                              // writes from the queue may be granted
  logic queue_grant;                             // equals grant_write

  always_ff @(posedge clk) begin
    if (rst) queue_open <= 1'b0;
    else queue_open <= write_window_next && !(snap_take ? snap_pending_take : snap_pending_hold)
                       && !ctl_load && (grant_ctl || !ctl_valid);
  end

  assign queue_grant = queue_open && head_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && (queue_open != (write_window && !snap_pending && !ctl_valid) || queue_grant != grant_write))
      $error("sram_engine: queue grant disagrees");
`endif

  // COMMAND STAGES
  // The grant and its operands are registered first and the pin-side command one
  // cycle later, so no table read sits in front of the command register. Sum
  // addresses are even, so the word select is the address LSB. The strobes are
  // also kept at their pin levels, one register per pin, because each output
  // register in an I/O cell must be fed from a flip-flop and the control pins
  // sit in two banks.
  logic [55:0] head_new;
  logic [18:0] head_addr;
  logic [18:0] read_addr;
  logic        stage_snap, stage_host, stage_ctl, stage_write, stage_read;
  logic        stage_any, stage_writes;          // some stage, some write stage
  logic        stage_ctl_write;
  logic [19:0] stage_snap_addr, stage_host_addr, stage_ctl_addr, stage_write_addr, stage_read_addr;
  logic [35:0] stage_snap_data, stage_ctl_data, stage_write_data;

  // WORD SELECT AT THE COMMAND STAGE
  // The command stage keeps its own copy of write_word, toggled by grant_write.
  // The write data select puts 37 loads on it, and with one shared flop the
  // queue grant that toggles it was placed at the command stage, far from
  // head_ready, whose loop runs through that grant.
  logic command_word;                            // equals write_word

  always_ff @(posedge clk) begin
    if (rst) command_word <= 1'b0;
    else if (grant_write) command_word <= !command_word;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && command_word != write_word) $error("sram_engine: command word select disagrees");
`endif

  assign head_new = q_new[q_head[2:0]];
  assign head_addr = q_addr[q_head[2:0]];
  assign read_addr = q_addr[q_read[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_snap <= 1'b0;
      stage_host <= 1'b0;
      stage_ctl <= 1'b0;
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_any <= 1'b0;
      stage_writes <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
    end else begin
      stage_snap <= grant_snap;
      stage_host <= grant_host;
      stage_ctl <= grant_ctl;
      stage_write <= grant_write;
      stage_read <= grant_read;
      stage_any <= grant_snap || grant_host || grant_ctl || grant_write || grant_read;
      stage_writes <= grant_snap || (grant_ctl && ctl_write) || grant_write;
      cmd_write <= stage_writes;
      cmd_addr <= stage_snap ? stage_snap_addr :
                  stage_host ? stage_host_addr :
                  stage_ctl ? stage_ctl_addr :
                  stage_write ? stage_write_addr : stage_read_addr;
    end
    stage_ctl_write <= ctl_write;
    stage_snap_addr <= snap_addr;
    stage_snap_data <= snap_word[35:0];
    stage_host_addr <= host_address;
    stage_ctl_addr <= ctl_addr;
    stage_ctl_data <= ctl_data;
    stage_write_addr <= {head_addr, command_word};
    stage_write_data <= command_word ? {16'd0, head_new[55:36]} : head_new[35:0];
    stage_read_addr <= {read_addr, read_word};

    cmd_wdata <= stage_snap ? stage_snap_data : (stage_ctl ? stage_ctl_data : stage_write_data);
  end

  // PIN STROBES
  // The strobe registers sit by their pins, far from the engine, so each takes
  // one flop of the stage and no logic.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && (stage_any != (stage_snap || stage_host || stage_ctl || stage_write || stage_read)
                 || stage_writes != (stage_snap || (stage_ctl && stage_ctl_write) || stage_write)))
      $error("sram_engine: strobe stage flags disagree with the stages");
`endif

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      cmd_select_n <= 1'b1;
      cmd_write_n <= 1'b1;
    end else begin
      cmd_select_n <= !stage_any;
      cmd_write_n <= !stage_writes;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_byte_write
    (* keep *) always_ff @(posedge clk) begin
      if (rst) cmd_byte_write_n[i] <= 1'b1;
      else     cmd_byte_write_n[i] <= !stage_writes;
    end
  end

  // TAG LINE
  logic [1:0] new_tag;

  assign new_tag = grant_read ? TAG_DRAIN : (grant_host ? TAG_HOST : TAG_NONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) tag_line[i] <= TAG_NONE;
    end else begin
      tag_line[0] <= tag_tap[0] ? new_tag : TAG_NONE;
      for (int i = 1; i < 16; i++) tag_line[i] <= tag_tap[i] ? new_tag : tag_line[i-1];
    end
  end

  // HOST READ
  // host_wants is a flop loaded with the issued and done flags as they will
  // stand, which takes host_request one cycle later than those flags do. The
  // handshake does not depend on that cycle.
  logic host_issued_next;
  logic host_done_next;

  always_comb begin
    host_issued_next = host_issued || grant_host;
    host_done_next = host_done || return_tag == TAG_HOST;
    if (!host_request && host_done) begin
      host_issued_next = 1'b0;
      host_done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_issued <= 1'b0;
      host_done <= 1'b0;
      host_wants <= 1'b0;
      host_data <= '0;
    end else begin
      host_issued <= host_issued_next;
      host_done <= host_done_next;
      host_wants <= host_request && !host_done_next && !host_issued_next && calibrated;
      if (return_tag == TAG_HOST) host_data <= rd_data;
    end
  end

  // SNAPSHOT WRITES
  // The arm pulse is registered once after its synchronizer to keep it off the
  // snapshot grant logic.
  logic snap_arm_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_arm_seen <= 1'b0;
      snap_addr <= '0;
      snap_held <= 1'b0;
      snap_words <= '0;
    end else begin
      snap_arm_seen <= snap_arm;
      if (snap_arm_seen) snap_held <= 1'b0;
      if (grant_snap) begin
        if (snap_start) begin
          snap_held <= 1'b0;
          snap_addr <= 20'd1;
        end else begin
          snap_addr <= snap_addr + 20'd1;
        end
        if (snap_last || (!snap_start && snap_addr == 20'(SNAPSHOT_WORDS - 1))) begin
          snap_held <= snap_last;
          snap_words <= snap_start ? 20'd1 : snap_addr + 20'd1;
        end
      end
    end
  end

  // SUM STAGES
  // operands, then the 58-bit sum, then the clamp, then the queue
  logic        operand_valid;
  logic [2:0]  operand_slot;
  logic [55:0] operand_old;                      // sign extended at the adder
  logic [57:0] operand_payload;
  logic        operand_signed;
  logic        sum_valid;
  logic [2:0]  sum_slot;
  logic [57:0] sum_raw;
  logic        sum_signed;
  logic [3:0]  sum_zero_part;                    // sum_raw[54:0] is zero, in four parts
  logic        sum_low_zero;
  logic [54:0] zero_carry;
  logic [55:0] zero_term;
  logic [55:0] old_value;
  logic [2:0]  return_slot;

  assign return_slot = q_return[2:0];
  assign old_value = {rd_data[19:0], q_old_low[return_slot]};

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= return_tag == TAG_DRAIN && return_word;
      sum_valid <= operand_valid;
    end
    operand_slot <= return_slot;
    operand_signed <= q_signed[return_slot];
    operand_old <= old_value;
    operand_payload <= {{2{q_payload[return_slot][55]}}, q_payload[return_slot]};
    sum_slot <= operand_slot;
    sum_signed <= operand_signed;
    sum_raw <= {{2{operand_signed && operand_old[55]}}, operand_old} + operand_payload;
    for (int k = 0; k < 4; k++) sum_zero_part[k] <= &zero_term[14*k +: 14];
  end

  // The low 55 bits of a sum are zero exactly when every bit's carry in equals
  // a ^ b, and then the carry out of bit i is a | b. Comparing with that carry
  // pattern finds a zero sum beside the adder instead of behind it.
  assign zero_carry = {operand_old[53:0] | operand_payload[53:0], 1'b0};
  assign zero_term = {1'b1, ~(operand_old[54:0] ^ operand_payload[54:0] ^ zero_carry)};
  assign sum_low_zero = &sum_zero_part;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && sum_valid && sum_low_zero != (sum_raw[54:0] == '0))
      $error("sram_engine: zero detect disagrees with the sum");
`endif

  // saturation: P and Q to 0 .. 2^56-1, C symmetric to +-(2^55-1)
  logic [55:0] sum_clamped;
  logic        sum_clipped;
  logic        result_valid;
  logic [2:0]  result_slot;
  logic [55:0] result;
  logic        result_clipped;

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else result_valid <= sum_valid;
    result_slot <= sum_slot;
    result <= sum_clamped;
    result_clipped <= sum_clipped;
  end

  always_comb begin
    sum_clamped = sum_raw[55:0];
    sum_clipped = 1'b0;
    if (sum_signed) begin
      if (!sum_raw[57] && sum_raw[56:55] != 2'b00) begin
        sum_clamped = {1'b0, {55{1'b1}}};
        sum_clipped = 1'b1;
      end else if (sum_raw[57] && (sum_raw[56:55] != 2'b11 || sum_low_zero)) begin
        sum_clamped = {1'b1, {54{1'b0}}, 1'b1};
        sum_clipped = 1'b1;
      end
    end else begin
      if (sum_raw[57]) begin
        sum_clamped = '0;
        sum_clipped = 1'b1;
      end else if (sum_raw[56]) begin
        sum_clamped = '1;
        sum_clipped = 1'b1;
      end
    end
  end

  // QUEUE STORAGE
  // The tail slot is written whenever the queue has room, so the write enables
  // come from flops and not from the take decision. A slot that is not taken is
  // free and is written again in the next cycle. In the first frame q_new takes
  // the payload at the tail; afterwards it takes only the sums.
  logic value_signed;
  logic        new_write;
  logic [2:0]  new_slot;
  logic [55:0] new_data;

  assign value_signed = value_index < 4'd12 && value_index != 4'd0 && value_index != 4'd3
                        && value_index != 4'd6 && value_index != 4'd9;

  assign new_write = open_first ? queue_room : result_valid;
  assign new_slot = open_first ? q_tail[2:0] : result_slot;
  assign new_data = open_first ? entry_data[55:0] : result;

  always_ff @(posedge clk) begin
    if (queue_room) begin
      q_addr[q_tail[2:0]] <= value_addr[19:1];
      q_bin[q_tail[2:0]] <= value_bin;
      q_value[q_tail[2:0]] <= value_index;
      q_payload[q_tail[2:0]] <= entry_data[55:0];
      q_signed[q_tail[2:0]] <= value_signed;
      q_totals[q_tail[2:0]] <= open_last;
    end
    if (new_write) q_new[new_slot] <= new_data;
    if (return_tag == TAG_DRAIN && !return_word) q_old_low[return_slot] <= rd_data;
  end

  // QUEUE POINTERS
  logic       head_advance;
  logic [2:0] head_following;
  logic       result_at_head;
  logic       result_at_following;
  logic       ready_stay;
  logic       ready_move;

  assign head_advance = queue_grant && write_word;
  assign read_advance = grant_read && read_word;
  assign head_following = q_head[2:0] + 3'd1;
  assign result_at_head = result_valid && result_slot == q_head[2:0];
  assign result_at_following = result_valid && result_slot == head_following;

  // head_ready one cycle ahead: the head slot stays or the next slot takes over
  assign ready_stay = head_ready || (!pipeline_empty && result_at_head)
                      || (pipeline_empty && pop_value && open_first);
  assign ready_move = (queue_count > 4'd1 && (q_ready[head_following] || result_at_following))
                      || (queue_count == 4'd1 && pop_value && open_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_head <= '0;
      q_tail <= '0;
      q_read <= '0;
      q_return <= '0;
      read_word <= 1'b0;
      return_word <= 1'b0;
      write_word <= 1'b0;
      q_ready <= '0;
      queue_count <= '0;
      pipeline_empty <= 1'b1;
      read_backlog <= '0;
      head_ready <= 1'b0;
    end else begin
      if (pop_value) begin
        q_tail <= q_tail + 4'd1;
        q_ready[q_tail[2:0]] <= open_first;
        if (open_first) begin
          q_read <= q_read + 4'd1;
          q_return <= q_return + 4'd1;
        end
      end
      if (read_advance) q_read <= q_read + 4'd1;
      if (grant_read) read_word <= !read_word;
      if (return_tag == TAG_DRAIN) begin
        return_word <= !return_word;
        if (return_word) q_return <= q_return + 4'd1;
      end
      if (result_valid) q_ready[result_slot] <= 1'b1;
      if (queue_grant) write_word <= !write_word;
      if (head_advance) q_head <= q_head + 4'd1;

      queue_count <= queue_count + {3'd0, pop_value} - {3'd0, head_advance};
      pipeline_empty <= (pipeline_empty && !pop_value) || (queue_count == 4'd1 && head_advance && !pop_value);
      read_backlog <= read_backlog_next;
      head_ready <= head_advance ? ready_move : ready_stay;
    end
  end

`ifndef SYNTHESIS
  // the counts and the ready flag must agree with the pointers
  always_ff @(posedge clk)
    if (checking && !rst && (queue_count != q_tail - q_head || pipeline_empty != (q_tail == q_head)
                 || read_wants != ((q_read != q_tail) && !open_first)
                 || head_ready != (q_tail != q_head && q_ready[q_head[2:0]])))
      $error("sram_engine: queue counts disagree with the pointers");
`endif

  // TOTALS
  // The final frame of a window is announced before its first value and closed
  // by an end beat with the record fields. The queue is empty in every state
  // that pushes a start or end beat, so the beat kind follows from the state.
  // A value beat is taken from the head in the cycle of its second word and
  // pushed one cycle later, to keep the grant away from the FIFO push.
  logic        start_due;
  logic        value_due;
  logic        totals_due;
  logic [69:0] value_beat;                       // {bin, value, sum}

  assign start_due = (state == S_OPEN && !ctl_valid && open_last)
                     || (state == S_NEXT && entry_seen && !dsp_reset_seen && entry_follows && header_last);

  // totals_push is written as one expression, because as a case it became an
  // LSR decoded from start_due behind the header match.
  assign totals_due = value_due || start_due || (state == S_FINISH && !ctl_valid);

  always_ff @(posedge clk) begin
    value_beat <= {q_bin[q_head[2:0]], q_value[q_head[2:0]], head_new};
    if (rst) begin
      value_due <= 1'b0;
      totals_push <= 1'b0;
      totals_dropped <= 1'b0;
    end else begin
      value_due <= head_advance && q_totals[q_head[2:0]];
      totals_push <= totals_due && totals_ready;
      if (totals_due && !totals_ready) totals_dropped <= 1'b1;
    end

    // Start beats carry the end fields as well, which their receiver ignores, so
    // that only the two kind bits decode the state.
    if (value_due)
      totals_data <= {TOTALS_VALUE, 29'd0, value_beat};
    else
      totals_data <= {state == S_FINISH ? TOTALS_END : TOTALS_START, ref_frames, frames, open_set,
                      ref_segments, segments, close_valid && win_ref_good, close_valid, win_seq, win_bank};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && value_due && (state == S_OPEN || state == S_NEXT || state == S_FINISH))
      $error("sram_engine: totals value meets a start or end beat");
  always_ff @(posedge clk)
    if (checking && !rst && values_closed != (state != S_VALUES)) $error("sram_engine: values_closed disagrees with the state");
`endif

  // DRAIN SEQUENCER
  logic       trailer_complete;

  assign pop_value = !values_closed && entry_is_value && queue_room && !frame_full;
  assign trailer_complete = entry_data[0] && win_good && frame_full;

  // The window's good flag is kept apart from the state machine and written as
  // one expression, so that its clear is a data term and not a decoded LSR.
  logic win_spoiled;

  assign win_spoiled = state == S_VALUES && !dsp_reset_seen && ((entry_is_value && frame_full) || entry_is_other);

  always_ff @(posedge clk) begin
    if (!rst) win_good <= state == S_IDLE && opening ? header_index == 10'd0 : win_good && !win_spoiled;
  end

  // The order cause is kept the same way. As a case of the state machine its
  // set became an LSR decoded from the reset, the lock pulses and the state.
  logic order_fault;

  // An rx-invalid frame sends no values, so a trailer that says rx-invalid may
  // follow its header at once.
  assign order_fault = !dsp_reset_seen
                       && ((state == S_VALUES && ((entry_is_value && frame_full) || entry_is_other
                                                  || (entry_is_trailer && pipeline_empty && !frame_full
                                                      && !(frame_empty && !entry_data[0]))
                                                  || (entry_is_header && pipeline_empty)))
                           || (state == S_NEXT && entry_seen && !entry_follows));

  always_ff @(posedge clk) begin
    if (!rst) cause_order <= state == S_IDLE && opening ? header_index != 10'd0 : cause_order || order_fault;
  end

`ifndef SYNTHESIS
  // reference in the form of the state machine's cases, compared once a
  // window has opened, because neither flag is reset
  logic order_reference;
  /* verilator lint_off PROCASSINIT */
  logic order_known = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (state == S_IDLE && opening) begin
        order_reference <= header_index != 10'd0;
        order_known <= 1'b1;
      end
      if (state == S_VALUES && !dsp_reset_seen) begin
        if (entry_is_value && frame_full) order_reference <= 1'b1;
        else if (entry_is_trailer && pipeline_empty) begin
          if (!frame_full && !(value_count == '0 && !entry_data[0])) order_reference <= 1'b1;
        end else if (entry_is_header && pipeline_empty) order_reference <= 1'b1;
        else if (entry_is_other) order_reference <= 1'b1;
      end
      if (state == S_NEXT && !dsp_reset_seen && entry_seen && !entry_follows) order_reference <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (checking && !rst && order_known && cause_order != order_reference)
      $error("sram_engine: order cause disagrees");
`endif

  function automatic logic [31:0] add_saturating(input logic [31:0] a, input logic [15:0] b);
    logic [32:0] s;
    s = {1'b0, a} + {17'd0, b};
    return s[32] ? 32'hFFFF_FFFF : s[31:0];
  endfunction

  always_comb begin
    entry_pop = 1'b0;
    case (state)
      S_IDLE: entry_pop = entry_valid && (opening || !entry_opens);
      S_VALUES: begin
        if (pop_value) entry_pop = 1'b1;
        else if (entry_is_value && frame_full) entry_pop = 1'b1;
        else if (entry_is_trailer && pipeline_empty && !dsp_reset_seen) entry_pop = 1'b1;
        else if (entry_is_other) entry_pop = 1'b1;
      end
      S_NEXT: begin
        if (entry_seen && !dsp_reset_seen && !entry_opens) entry_pop = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_CAL_WAIT;
      in_init <= 1'b0;
      values_closed <= 1'b1;
      calibrated <= 1'b0;
      read_latency <= '0;
      tag_tap <= 16'h8000;
      cal_count <= '0;
      cal_lead_done <= 1'b0;
      gap_count <= 6'd1;
      init_set <= '0;
      current_set <= 2'd2;
      open_set <= NONE;
      newest_set <= NONE;
      locked_set <= NONE;
      lock_failed <= 1'b0;
      set_valid <= '0;
      record_word <= '0;
      record_select <= 16'd1;
      completions <= '0;
      windows_valid <= '0;
      windows_invalid <= '0;
      dsp_reset_seen <= 1'b0;
      close_valid <= 1'b0;
      open_first <= 1'b0;
      open_last <= 1'b0;
    end else begin
      // lock and unlock
      locked_set <= locked_next;
      if (lock_registered) lock_failed <= newest_set == NONE;

      if (dsp_reset) dsp_reset_seen <= 1'b1;

      case (state)
        // latency calibration
        S_CAL_WAIT: if (rd_ready) state <= S_CAL_A;
        S_CAL_A: if (ctl_open) state <= S_CAL_B;
        S_CAL_B: if (ctl_open) begin
          state <= S_CAL_GAP;
          gap_count <= 6'd1;
        end
        S_CAL_GAP: begin
          // own write data must have left the read path before the read
          gap_count <= gap_count + 6'd1;
          cal_count <= '0;
          cal_lead_done <= 1'b0;
          if (gap_count[5]) state <= S_CAL_READ;
        end

        // The pattern read has sixteen reads of the complement before it and
        // more after it, so the SRAM drives the bus in every cycle whose sample
        // is compared. A floating bus would give an undefined match.
        S_CAL_READ: begin
          cal_count <= cal_count + 4'd1;
          if (cal_count == 4'd15) cal_lead_done <= 1'b1;
          if (cal_lead_done) state <= S_CAL_GRANT;
        end
        S_CAL_GRANT: begin
          cal_count <= '0;
          state <= S_CAL_MATCH;
        end
        S_CAL_MATCH: begin
          cal_count <= cal_count + 4'd1;
          gap_count <= 6'd1;
          if (rd_match) begin
            read_latency <= cal_count;
            tag_tap <= 16'h8000 >> cal_count;
            calibrated <= 1'b1;
            state <= S_CAL_DRAIN;
          end else if (cal_count == 4'd15) begin
            state <= S_CAL_DRAIN;
          end
        end

        // the trailing reads leave the bus before any write
        S_CAL_DRAIN: begin
          gap_count <= gap_count + 6'd1;
          init_set <= '0;
          if (gap_count[5]) begin
            state <= calibrated ? S_INIT : S_CAL_A;
            in_init <= calibrated;
          end
        end

        // record status of every set marked invalid
        S_INIT: if (ctl_open) begin
          init_set <= init_set + 2'd1;
          if (init_set == 2'd2) begin
            state <= S_IDLE;
            in_init <= 1'b0;
          end
        end

        S_IDLE: begin
          dsp_reset_seen <= dsp_reset;
          if (opening) begin
            open_set <= rotate_ahead;
            current_set <= rotate_ahead;
            set_valid[rotate_ahead] <= 1'b0;
            win_seq <= header_seq;
            win_bank <= header_bank;
            open_first <= 1'b1;
            open_last <= header_last;
            cause_reset <= 1'b0;
            state <= S_OPEN;
          end
        end

        // status word says summing before any sum is written
        S_OPEN: if (ctl_open) begin
          state <= S_VALUES;
          values_closed <= 1'b0;
        end

        S_VALUES: begin
          if (dsp_reset_seen) begin
            if (pipeline_empty) begin
              cause_reset <= 1'b1;
              close_valid <= 1'b0;
              state <= S_CLOSE;
              values_closed <= 1'b1;
            end
          end else begin
            // A value that is taken matches none of these cases, so pop_value,
            // and with it the queue room, stays off the state logic.
            if (entry_is_trailer && pipeline_empty) begin
              if (!trailer_complete || open_last) begin
                close_valid <= trailer_complete;
                state <= S_CLOSE;
                values_closed <= 1'b1;
              end else begin
                state <= S_NEXT;
                values_closed <= 1'b1;
                open_first <= 1'b0;
              end
            end else if (entry_is_header && pipeline_empty) begin
              close_valid <= 1'b0;
              state <= S_CLOSE;
              values_closed <= 1'b1;
            end
          end
        end

        S_NEXT: begin
          if (dsp_reset_seen) begin
            cause_reset <= 1'b1;
            close_valid <= 1'b0;
            state <= S_CLOSE;
            values_closed <= 1'b1;
          end else if (entry_seen) begin
            if (entry_follows) begin
              open_last <= header_last;
              state <= S_VALUES;
              values_closed <= 1'b0;
            end else begin
              close_valid <= 1'b0;
              state <= S_CLOSE;
              values_closed <= 1'b1;
            end
          end
        end

        S_CLOSE: if (pipeline_empty) begin
          record_addr <= record_base;
          state <= S_RECORD;
        end

        S_RECORD: if (ctl_open) begin
          record_word <= record_following;
          record_select <= {record_select[14:2], record_select[0], record_select[15], record_select[1]};
          record_addr <= record_base + {16'd0, record_following};
          if (record_word == 4'd1) begin
            record_word <= '0;
            record_select <= 16'd1;
            state <= S_FINISH;
          end
        end

        // the set turns valid only once its status word has been issued
        S_FINISH: if (!ctl_valid) begin
          begin
            if (close_valid) begin
              set_valid[open_set] <= 1'b1;
              newest_set <= open_set;
              completions <= completions + 32'd1;
              windows_valid <= windows_valid + 16'd1;
            end else begin
              windows_invalid <= windows_invalid + 16'd1;
            end
            open_set <= NONE;
            open_first <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: state <= S_CAL_WAIT;
      endcase

    end
  end

  // VALUE COUNTERS
  // They stand at the first value of the set while the state is not S_VALUES,
  // which covers both S_OPEN and S_NEXT, so the state machine never loads them.
  // Their step is pop_value without the DSP reset, formed from flip-flops of
  // its own, because they sit apart from the queue. The queue's room flag
  // comes last, through a kept wire, since synthesis otherwise shared a term
  // with pop_value at the queue and put it three LUTs from the counters.
  (* keep *) logic value_waiting;                // a value may step if the queue has room
  logic value_step;

  assign value_waiting = !values_closed && !entry_uncounted && !frame_full && !dsp_reset_seen;
  assign value_step = value_waiting && queue_room;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checking && !rst && value_step != (pop_value && !dsp_reset_seen)) $error("sram_engine: value step disagrees");
`endif

  always_ff @(posedge clk) begin
    if (values_closed) begin
      value_count <= '0;
      frame_full <= 1'b0;
      frame_empty <= 1'b1;
      value_addr <= set_base(open_set);
      value_bin <= '0;
      value_index <= '0;
      value_bin_end <= 1'b0;
    end else if (value_step) begin
      value_count <= value_count + 14'd1;
      frame_full <= value_count == 14'(FRAME_VALUES - 1);
      frame_empty <= 1'b0;
      value_addr <= value_addr + 20'd2;
      if (value_bin_end) begin
        value_index <= '0;
        value_bin <= value_bin + 10'd1;
      end else begin
        value_index <= value_index + 4'd1;
      end
      value_bin_end <= !value_bin_end && value_index == 4'(VALUES_PER_BIN - 2);
    end
  end

  // WINDOW COUNTS
  // The trailer fields are added one cycle after the trailer is taken, which is
  // long before the record is written. The counts are cleared in the first
  // cycle of S_OPEN from a flop, so the clear is not a decode of the state
  // that reaches 160 flip-flops. No trailer or sum arrives in that cycle.
  logic        window_opened;
  logic        trailer_taken;
  logic [56:0] trailer_word;

  always_ff @(posedge clk) begin
    completion_number <= completions + {31'd0, close_valid};
    record_base <= RECORD_BASE + {14'd0, open_set, 4'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_taken <= 1'b0;
      window_opened <= 1'b0;
    end else begin
      trailer_taken <= state == S_VALUES && entry_is_trailer && pipeline_empty && !dsp_reset_seen;
      window_opened <= state == S_IDLE && opening;
    end
    trailer_word <= entry_data[56:0];

    // The header that opened the window is followed by a value, so the stale
    // header match of the entry taken in the first S_OPEN cycle is never used.
    if (window_opened) frame_expect <= 10'd1;
    else if (state == S_NEXT && entry_seen && !dsp_reset_seen && entry_follows) frame_expect <= frame_expect + 10'd1;

    if (window_opened) begin
      frames <= '0;
      ref_frames <= '0;
      segments <= '0;
      ref_segments <= '0;
      fft_saturations <= '0;
      pim_saturations <= '0;
      overrun_seen <= 1'b0;
      win_ref_good <= 1'b1;
      cause_frame <= 1'b0;
    end else if (trailer_taken) begin
      // An rx-invalid frame ends the window invalid and is left out of its counts.
      if (trailer_word[0]) begin
        frames <= frames + 10'd1;
        segments <= segments + {10'd0, trailer_word[12:2]};
        ref_segments <= ref_segments + {10'd0, trailer_word[23:13]};
      end
      if (trailer_word[1]) ref_frames <= ref_frames + 10'd1;
      fft_saturations <= add_saturating(fft_saturations, trailer_word[39:24]);
      pim_saturations <= add_saturating(pim_saturations, trailer_word[55:40]);
      if (trailer_word[56]) overrun_seen <= 1'b1;
      if (!trailer_word[1]) win_ref_good <= 1'b0;
      if (!trailer_word[0]) cause_frame <= 1'b1;
    end

    if (window_opened) sum_saturations <= '0;
    else if (result_valid && result_clipped) sum_saturations <= sum_saturations + 32'd1;
  end

  assign summing_set = open_set;

endmodule
