`timescale 1ns / 1ps

// Unit testbench of the SRAM controller with the behavioural SRAM and board.
module sram_unit_tb;

  import gomera_pkg::*;

  localparam int BINS = 2;
  localparam int SNAPSHOT_WORDS = 64;
  localparam int FRAME_VALUES = BINS * VALUES_PER_BIN;
  localparam int SET_WORDS = 2 * FRAME_VALUES;
  localparam int SET_BASE = SNAPSHOT_WORDS;
  localparam int RECORD_BASE = SNAPSHOT_WORDS + 3 * SET_WORDS;
  localparam int SNAP_FRAME = 40;               // samples per frame of the snapshot stream

  // CLOCKS
  logic dsp_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic eth_clk = 1'b0;

  always #4.0 dsp_clk = !dsp_clk;
  always #3.333 sram_clk = !sram_clk;
  always #4.05 eth_clk = !eth_clk;

  logic dsp_rst = 1'b1;
  logic sram_rst = 1'b1;
  logic eth_rst = 1'b1;

  // DUT
  logic        drain_valid = 1'b0;
  logic        drain_ready;
  logic [67:0] drain_data = '0;
  logic        snap_valid = 1'b0;
  logic [31:0] snap_sample = '0;
  logic [2:0]  snap_tag = '0;
  logic        snap_trigger = 1'b0;
  logic        totals_start, totals_valid, totals_end, totals_bank, totals_rx_valid, totals_ref_valid;
  logic [31:0] totals_window;
  logic [9:0]  totals_bin;
  logic [3:0]  totals_value;
  logic [55:0] totals_sum;
  logic [20:0] totals_segments, totals_ref_segments;
  logic [1:0]  totals_set;
  logic [9:0]  totals_frames, totals_ref_frames;
  logic [19:0] sram_a;
  logic [35:0] dq_out, dq_oe;
  logic        sram_we_n, sram_ce_n, sram_adv_n, sram_cke_n, sram_oe_n;
  logic [3:0]  sram_bw_n;
  logic        sram_fb_clk;
  wire  [35:0] sram_dq;
  logic        host_req = 1'b0;
  logic [19:0] host_addr = '0;
  logic        host_ack, host_err;
  logic [35:0] host_rdata;
  logic        snapshot_arm = 1'b0, snapshot_manual = 1'b0, lock_newest = 1'b0, unlock = 1'b0;
  logic        snapshot_held;
  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  sram_controller #(.BINS(BINS), .SNAPSHOT_WORDS(SNAPSHOT_WORDS)) dut (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst), .drain_valid(drain_valid), .drain_ready(drain_ready),
    .drain_data(drain_data), .snap_valid(snap_valid), .snap_sample(snap_sample), .snap_tag(snap_tag),
    .snap_trigger(snap_trigger), .totals_start(totals_start), .totals_valid(totals_valid),
    .totals_end(totals_end), .totals_window(totals_window), .totals_bank(totals_bank),
    .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
    .totals_rx_valid(totals_rx_valid), .totals_ref_valid(totals_ref_valid),
    .totals_segments(totals_segments), .totals_ref_segments(totals_ref_segments),
    .totals_set(totals_set), .totals_frames(totals_frames), .totals_ref_frames(totals_ref_frames),
    .sram_clk(sram_clk), .sram_rst(sram_rst), .sram_addr(sram_a), .sram_dq_out(dq_out),
    .sram_dq_oe(dq_oe), .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n), .sram_ce_n(sram_ce_n),
    .sram_adv_n(sram_adv_n), .sram_cke_n(sram_cke_n), .sram_oe_n(sram_oe_n),
    .sram_fb_clk(sram_fb_clk), .sram_dq_in(sram_dq),
    .eth_clk(eth_clk), .eth_rst(eth_rst), .host_req(host_req), .host_addr(host_addr),
    .host_ack(host_ack), .host_rdata(host_rdata), .host_err(host_err),
    .snapshot_arm(snapshot_arm), .snapshot_manual_trigger(snapshot_manual), .lock_newest(lock_newest),
    .unlock(unlock), .snapshot_held(snapshot_held),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

  // BOARD
  // The forwarded clock is inverted (ODDRX1F with D0=0, D1=1), so the SRAM samples
  // the pin registers half a cycle after they change.
  // Under Verilator a delayed assignment takes its value when it matures, so the
  // board's clock delay is kept under half a period: the forwarded clock is
  // modelled as the non-inverted clock delayed by 4.8 - 3.333 ns.
  initial begin
    u_board.fpga_clock_out_ns = 0.667;
    u_board.trace_clock_ns = 0.8;
    // bad input for the pin check: 2.2 ns more on the address and control traces
    if ($test$plusargs("bad=pins")) u_board.trace_control_ns = 3.0;
  end

  for (genvar i = 0; i < 36; i++) begin : g_dq
    assign sram_dq[i] = dq_oe[i] ? dq_out[i] : 1'bz;
  end

  sram_board u_board (
    .sram_a(sram_a), .sram_bw_n(sram_bw_n), .sram_dq(sram_dq), .sram_clk(sram_clk),
    .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n),
    .sram_cke_n(sram_cke_n), .sram_fb_clk(sram_fb_clk), .fpga_dq_oe(dq_oe)
  );

  // CHECKS
  int    passes = 0;
  int    failures = 0;
  string bad = "";

  initial void'($value$plusargs("bad=%s", bad));

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passes++;
      $display("PASS %s %s", name, detail);
    end else begin
      failures++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  initial begin
    #5ms;
    $display("FAIL watchdog: simulation time limit");
    $finish;
  end

  // EXPECTED SUMS
  longint expected [3][FRAME_VALUES];
  int     locked_model = 3;
  int     current_model = 2;
  int     newest_model = 3;

  function automatic bit value_is_signed(input int index);
    int v;
    v = index % VALUES_PER_BIN;
    return v < 12 && v % 3 != 0;
  endfunction

  function automatic longint saturate(input longint x, input bit is_signed);
    longint top;
    if (is_signed) begin
      top = (64'sd1 <<< 55) - 1;
      if (x > top) return top;
      if (x < -top) return -top;
      return x;
    end
    top = (64'sd1 <<< 56) - 1;
    if (x > top) return top;
    if (x < 0) return 0;
    return x;
  endfunction

  function automatic longint sram_sum(input int set, input int index);
    logic [35:0] low, high;
    logic [55:0] value;
    low = u_board.u_sram.peek(SET_BASE + set * SET_WORDS + 2 * index);
    high = u_board.u_sram.peek(SET_BASE + set * SET_WORDS + 2 * index + 1);
    value = {high[19:0], low};
    if (value_is_signed(index)) return longint'({{8{value[55]}}, value});
    return longint'({8'd0, value});
  endfunction

  function automatic logic [35:0] record_word(input int set, input int word);
    return u_board.u_sram.peek(RECORD_BASE + 16 * set + word);
  endfunction

  function automatic int rotate(input int current, input int locked);
    int next;
    next = (current + 1) % 3;
    if (next == locked) next = (next + 1) % 3;
    return next;
  endfunction

  // An invalid window leaves the newest valid set in place, so the next one skips it as well.
  function automatic int next_set();
    int next;
    next = current_model;
    do next = (next + 1) % 3; while (next == locked_model || next == newest_model);
    return next;
  endfunction

  // DRAIN DRIVER (dsp_clk, inputs change on the falling edge)
  bit abort_drain = 1'b0;
  localparam int ENGINE_IDLE = 7;

  task automatic push(input logic [67:0] word);
    if (abort_drain) return;
    @(negedge dsp_clk);
    drain_data = word;
    drain_valid = 1'b1;
    while (!drain_ready && !abort_drain) @(negedge dsp_clk);
    if (!abort_drain) @(negedge dsp_clk);
    drain_valid = 1'b0;
  endtask

  function automatic int closes();
    return int'(dut.u_engine.windows_valid) + int'(dut.u_engine.windows_invalid);
  endfunction

  function automatic logic [67:0] header(input int seq, input int index, input bit first, input bit last);
    return {DRAIN_HEADER, 32'(seq), 10'(index), first, last, 1'b0, 19'd0};
  endfunction

  function automatic logic [67:0] trailer(input bit rx_valid, input bit ref_valid);
    return {DRAIN_TRAILER, 7'd0, 1'b0, 16'd3, 16'd5, 11'd7, 11'd9, ref_valid, rx_valid};
  endfunction

  longint frame_values [FRAME_VALUES];

  function automatic void random_frame(input bit wide);
    for (int i = 0; i < FRAME_VALUES; i++) begin
      if (value_is_signed(i)) frame_values[i] = longint'($signed($urandom_range(0, 32'h7FFF_FFFF))) - 64'sd1073741824;
      else frame_values[i] = longint'($urandom);
      if (wide) frame_values[i] = frame_values[i] <<< 20;
    end
  endfunction

  // one frame: header, values, optional trailer; the expected sums follow it
  task automatic drain_frame(input int set, input int seq, input int index, input bit first, input bit last,
                             input bit with_trailer, input bit rx_valid);
    push(header(seq, index, first, last));
    for (int i = 0; i < FRAME_VALUES; i++) begin
      push({DRAIN_VALUE, 64'(frame_values[i])});
      if (first) expected[set][i] = frame_values[i];
      else expected[set][i] = saturate(expected[set][i] + frame_values[i], value_is_signed(i));
    end
    if (with_trailer) push(trailer(rx_valid, 1'b1));
  endtask

  task automatic wait_record(input int previous, output bit seen);
    int cycles;
    seen = 1'b0;
    cycles = 0;
    while (!seen && cycles < 20000) begin
      @(posedge sram_clk);
      cycles++;
      if (closes() > previous && int'(dut.u_engine.state) == ENGINE_IDLE) seen = 1'b1;
    end
    repeat (8) @(posedge sram_clk);
  endtask

  // window of frames into the next set; returns the set used
  task automatic run_window(input int seq, input int frames, input bit wide, output int set);
    bit seen;
    int previous;
    previous = closes();
    set = next_set();
    current_model = set;
    for (int f = 0; f < frames; f++) begin
      random_frame(wide);
      drain_frame(set, seq, f, f == 0, f == frames - 1, 1'b1, 1'b1);
    end
    wait_record(previous, seen);
    if (!seen) $display("  window %0d did not close", seq);
    newest_model = set;
  endtask

  task automatic check_window(input string name, input int set, input int frames, input bit valid);
    int mismatches;
    logic [35:0] status;
    mismatches = 0;
    if (valid) begin
      for (int i = 0; i < FRAME_VALUES; i++) begin
        longint want;
        want = expected[set][i];
        if (bad == name && i == 5) want++;
        if (sram_sum(set, i) != want) begin
          if (mismatches < 4) $display("  set %0d value %0d: SRAM %0d, expected %0d", set, i, sram_sum(set, i), want);
          mismatches++;
        end
      end
    end
    status = record_word(set, 1);
    check(name, mismatches == 0 && status[1:0] == (valid ? 2'd2 : 2'd0)
          && (!valid || record_word(set, 2) == 36'(frames)),
          $sformatf("(set %0d, %0d mismatches, status %h, frames %0d)", set, mismatches, status,
                    record_word(set, 2)));
  endtask

  // record of a window closed invalid: causes in word 1, rx-valid frames in word 2
  task automatic check_invalid(input string name, input int set, input bit frame_cause, input bit order_cause,
                               input int frames);
    logic [35:0] status;
    status = record_word(set, 1);
    if (bad == name) order_cause = !order_cause;
    check(name, status[1:0] == 2'd0 && status[4] == frame_cause && status[5] == order_cause
          && record_word(set, 2) == 36'(frames),
          $sformatf("(set %0d, status %h, frames %0d)", set, status, record_word(set, 2)));
  endtask

  // HOST DOMAIN
  task automatic eth_pulse(ref logic signal);
    @(negedge eth_clk);
    signal = 1'b1;
    @(negedge eth_clk);
    signal = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic err);
    @(negedge eth_clk);
    reg_addr = addr;
    reg_we = 1'b0;
    reg_req = 1'b1;
    @(negedge eth_clk);
    reg_req = 1'b0;
    data = reg_rdata;
    err = reg_err;
  endtask

  task automatic host_read(input int addr, output logic [35:0] data, output logic err, output int cycles);
    @(negedge eth_clk);
    host_addr = 20'(addr);
    host_req = 1'b1;
    @(negedge eth_clk);
    host_req = 1'b0;
    cycles = 1;
    while (!host_ack && cycles < 5000) begin
      @(negedge eth_clk);
      cycles++;
    end
    data = host_rdata;
    err = host_err || !host_ack;
  endtask

  // SNAPSHOT STREAM (one sample every second dsp_clk cycle)
  int sample_count = 0;
  bit stream_on = 1'b0;

  always @(negedge dsp_clk) begin
    if (stream_on && !snap_valid) begin
      snap_valid = 1'b1;
      snap_sample = 32'hC0DE_0000 + 32'(sample_count);
      snap_tag = {1'b1, 1'b1, sample_count % SNAP_FRAME == 0};
      sample_count++;
    end else begin
      snap_valid = 1'b0;
    end
  end

  // WRITES TO A LOCKED SET
  int locked_writes = 0;
  int watched_set = 3;

  initial forever begin
    int address;
    @(u_board.u_sram.word_written);
    address = int'(u_board.u_sram.written_address);
    if (watched_set < 3) begin
      if ((address >= SET_BASE + watched_set * SET_WORDS && address < SET_BASE + (watched_set + 1) * SET_WORDS)
          || (address >= RECORD_BASE + 16 * watched_set && address < RECORD_BASE + 16 * (watched_set + 1)))
        locked_writes++;
    end
  end

  // SUM WRITES UNDER A VALID RECORD
  // A sum word may only be written while the record of its set does not say valid,
  // so a host that sees a valid record never reads a set in the middle of summing.
  int valid_record_writes = 0;

  initial forever begin
    int address, set;
    logic [35:0] status;
    @(u_board.u_sram.word_written);
    address = int'(u_board.u_sram.written_address);
    if (address >= SET_BASE && address < SET_BASE + 3 * SET_WORDS) begin
      set = (address - SET_BASE) / SET_WORDS;
      status = u_board.u_sram.peek(RECORD_BASE + 16 * set + 1);
      if (status[1:0] == 2'd2) valid_record_writes++;
    end
  end

  // bad input for the check above: a record forced valid while its set is summed
  localparam int ENGINE_VALUES = 9;

  initial begin
    #1;
    if (bad == "valid order") begin
      do @(posedge sram_clk); while (int'(dut.u_engine.state) != ENGINE_VALUES);
      repeat (12) @(posedge sram_clk);
      $display("record of set %0d forced valid", dut.u_engine.open_set);
      u_board.u_sram.poke(RECORD_BASE + 16 * int'(dut.u_engine.open_set) + 1, 36'd2);
    end
  end

  // TOTALS STREAM
  // Every end beat is logged as {window, bank, rx_valid, ref_valid, segments,
  // ref segments, set, frames, ref frames, start seen, values since the start}.
  int     totals_count = 0;
  int     totals_ends = 0;
  int     totals_starts = 0;
  int     totals_order_errors = 0;
  bit     totals_open = 1'b0;
  int     totals_index = 0;
  longint totals_sums [FRAME_VALUES];
  int     totals_log [$][11];

  always @(posedge dsp_clk) begin
    if (totals_start) begin
      totals_starts++;
      if (totals_open) totals_order_errors++;
      totals_open = 1'b1;
      totals_index = 0;
    end
    if (totals_valid) begin
      totals_count++;
      if (!totals_open || int'(totals_bin) != totals_index / VALUES_PER_BIN
          || int'(totals_value) != totals_index % VALUES_PER_BIN) totals_order_errors++;
      if (totals_index < FRAME_VALUES)
        totals_sums[totals_index] = value_is_signed(totals_index) ? longint'($signed(totals_sum))
                                                                  : longint'({8'd0, totals_sum});
      totals_index++;
    end
    if (totals_end) begin
      totals_ends++;
      totals_log.push_back('{int'(totals_window), int'(totals_bank), int'(totals_rx_valid),
                             int'(totals_ref_valid), int'(totals_segments), int'(totals_ref_segments),
                             int'(totals_set), int'(totals_frames), int'(totals_ref_frames),
                             int'(totals_open), totals_open ? totals_index : 0});
      totals_open = 1'b0;
    end
  end

  function automatic string totals_entry(input int index);
    if (index >= totals_log.size()) return "none";
    return $sformatf("window %0d bank %0d valid %0d/%0d segs %0d/%0d set %0d frames %0d/%0d start %0d values %0d",
                     totals_log[index][0], totals_log[index][1], totals_log[index][2], totals_log[index][3],
                     totals_log[index][4], totals_log[index][5], totals_log[index][6], totals_log[index][7],
                     totals_log[index][8], totals_log[index][9], totals_log[index][10]);
  endfunction

  // FORKED STEPS
  task automatic host_collision_reads();
    int errors, worst, cycles, index;
    logic [35:0] data;
    logic err;
    errors = 0;
    worst = 0;
    for (int r = 0; r < 60; r++) begin
      index = r % FRAME_VALUES;
      host_read(SET_BASE + locked_model * SET_WORDS + 2 * index, data, err, cycles);
      if (err || data !== u_board.u_sram.peek(SET_BASE + locked_model * SET_WORDS + 2 * index)) errors++;
      if (bad == "host collision" && r == 3) errors++;
      if (cycles > worst) worst = cycles;
      host_read(SET_BASE + rotate(locked_model, 3) * SET_WORDS + 2 * index, data, err, cycles);
      if (err) errors++;
    end
    check("host reads during summing", errors == 0, $sformatf("(%0d errors, slowest %0d eth cycles)", errors, worst));
  endtask

  task automatic dsp_reset_pulse();
    repeat (12) @(negedge dsp_clk);
    dsp_rst = 1'b1;
    repeat (4) @(negedge dsp_clk);
    dsp_rst = 1'b0;
    // first cycle after the reset: the drain port must not take a word yet
    check("drain refused in the first cycle after DSP reset", !drain_ready ^ (bad == "dsp first cycle"));
    abort_drain = 1'b1;
  endtask

  task automatic sram_reset_pulse();
    int cycles;
    logic [35:0] data;
    logic err;
    repeat (10) @(negedge sram_clk);
    sram_rst = 1'b1;
    repeat (4) @(negedge sram_clk);
    sram_rst = 1'b0;
    // first host cycle after the reset: answered with an error
    host_read(SET_BASE, data, err, cycles);
    check("host read right after SRAM reset refused", err ^ (bad == "sram first cycle"), $sformatf("(err %0d)", err));
  endtask

  event start_collision, start_dsp_reset, start_sram_reset;
  bit   helper_done = 1'b0;

  initial forever begin
    @(start_collision);
    host_collision_reads();
    helper_done = 1'b1;
  end

  initial forever begin
    @(start_dsp_reset);
    dsp_reset_pulse();
    helper_done = 1'b1;
  end

  initial forever begin
    @(start_sram_reset);
    sram_reset_pulse();
    helper_done = 1'b1;
  end

  // SEQUENCE
  initial begin
    int set, first_set, seq, mismatches;
    int cycles;
    bit seen;
    logic [35:0] data;
    logic [31:0] value;
    logic err;

    repeat (10) @(posedge dsp_clk);
    dsp_rst = 1'b0;
    eth_rst = 1'b0;
    @(posedge sram_clk);
    sram_rst = 1'b0;
    wait (int'(dut.u_engine.state) == ENGINE_IDLE);
    $display("calibrated read latency %0d", dut.u_engine.read_latency);
    seq = 0;

    // SUMMING OVER 1 AND 3 FRAMES
    run_window(seq++, 1, 1'b0, set);
    check_window("sum1", set, 1, 1'b1);
    first_set = set;
    run_window(seq++, 3, 1'b0, set);
    check_window("sum3", set, 3, 1'b1);
    check("totals stream", totals_ends == 2 && totals_starts == 2 && totals_count == 2 * FRAME_VALUES
          && totals_order_errors == 0,
          $sformatf("(%0d starts, %0d values, %0d ends, %0d out of order)", totals_starts, totals_count,
                    totals_ends, totals_order_errors));

    // trailers carry 9 segments and 7 ref segments per frame
    begin
      int want [2][11];
      want[0] = '{0, 0, 1, 1, 9, 7, first_set, 1, 1, 1, FRAME_VALUES};
      want[1] = '{1, 0, 1, 1, 27, 21, set, 3, 3, 1, FRAME_VALUES};
      if (bad == "totals end") want[1][4]++;
      check("totals end beats", totals_log.size() == 2 && totals_log[0] == want[0] && totals_log[1] == want[1],
            $sformatf("(%s; %s)", totals_entry(0), totals_entry(1)));
    end

    mismatches = 0;
    for (int i = 0; i < FRAME_VALUES; i++) if (totals_sums[i] != expected[set][i]) mismatches++;
    check("totals sums", mismatches == 0, $sformatf("(%0d of %0d differ)", mismatches, FRAME_VALUES));

    // SATURATION
    // The first frame is written, then its words are raised near the limits previous
    // the second frame is added.
    set = rotate(current_model, locked_model);
    current_model = set;
    cycles = closes();
    random_frame(1'b0);
    drain_frame(set, seq, 0, 1'b1, 1'b0, 1'b1, 1'b1);
    repeat (400) @(posedge sram_clk);
    for (int i = 0; i < FRAME_VALUES; i++) begin
      longint near;
      near = value_is_signed(i) ? ((i % 2) ? (64'sd1 <<< 55) - 10 : -(64'sd1 <<< 55) + 10) : (64'sd1 <<< 56) - 10;
      u_board.u_sram.poke(SET_BASE + set * SET_WORDS + 2 * i, 36'(near));
      u_board.u_sram.poke(SET_BASE + set * SET_WORDS + 2 * i + 1, {16'd0, 20'(near >>> 36)});
      expected[set][i] = near;
    end
    for (int i = 0; i < FRAME_VALUES; i++) begin
      frame_values[i] = 1000;
      if (value_is_signed(i) && i % 2 == 0) frame_values[i] = -1000;
    end
    drain_frame(set, seq++, 1, 1'b0, 1'b1, 1'b1, 1'b1);
    wait_record(cycles, seen);
    newest_model = set;
    check_window("saturation", set, 2, 1'b1);
    check("saturation count", record_word(set, 8) == 36'(FRAME_VALUES) ^ (bad == "saturation count"),
          $sformatf("(%0d clipped sums)", record_word(set, 8)));

    // ROTATION WITH A LOCK
    eth_pulse(lock_newest);
    repeat (20) @(posedge sram_clk);
    locked_model = newest_model;
    if (bad == "lock") locked_model = (locked_model + 1) % 3;
    reg_read(12'h200, value, err);
    check("lock taken", !err && value[3:2] == 2'(locked_model), $sformatf("(SET_STATE %h)", value));
    watched_set = (bad == "locked writes") ? rotate(current_model, locked_model) : locked_model;
    first_set = -1;
    for (int w = 0; w < 3; w++) begin
      run_window(seq++, 2, 1'b0, set);
      check_window($sformatf("rotation window %0d", w), set, 2, 1'b1);
    end
    check("locked set not written", locked_writes == 0, $sformatf("(%0d writes)", locked_writes));
    watched_set = 3;
    eth_pulse(unlock);
    repeat (20) @(posedge sram_clk);
    locked_model = 3;

    // HOST READS COLLIDING WITH SUMMING
    eth_pulse(lock_newest);
    repeat (20) @(posedge sram_clk);
    locked_model = newest_model;
    helper_done = 1'b0;
    -> start_collision;
    run_window(seq++, 3, 1'b0, set);
    wait (helper_done);
    check_window("sums with host reads", set, 3, 1'b1);
    eth_pulse(unlock);
    repeat (20) @(posedge sram_clk);
    locked_model = 3;

    // MISSING TRAILER
    set = rotate(current_model, locked_model);
    current_model = set;
    random_frame(1'b0);
    drain_frame(set, seq, 0, 1'b1, 1'b0, 1'b0, 1'b1);
    random_frame(1'b0);
    drain_frame(set, seq++, 1, 1'b0, 1'b1, 1'b1, 1'b1);
    repeat (300) @(posedge sram_clk);
    check_window(bad == "missing trailer" ? "missing trailer (bad)" : "missing trailer", set, 2,
                 bad == "missing trailer");
    run_window(seq++, 1, 1'b0, set);
    check_window("window after missing trailer", set, 1, 1'b1);

    // RX-INVALID FRAMES WITHOUT VALUES
    // The last frame of a window sends its header and an rx-invalid trailer only. The window
    // closes invalid by its frame, keeps the sums of its first frame and counts only that one.
    begin
      int first_log, changed;
      longint held [FRAME_VALUES];
      int want [11];

      set = next_set();
      current_model = set;
      cycles = closes();
      first_log = totals_log.size();
      random_frame(1'b0);
      drain_frame(set, seq, 0, 1'b1, 1'b0, 1'b1, 1'b1);
      push(header(seq, 1, 1'b0, 1'b1));
      push(trailer(1'b0, 1'b0));
      wait_record(cycles, seen);
      check_invalid("blank last frame", set, 1'b1, 1'b0, 1);
      mismatches = 0;
      for (int i = 0; i < FRAME_VALUES; i++)
        if (sram_sum(set, i) != expected[set][i] + ((bad == "blank last frame sums" && i == 3) ? 1 : 0))
          mismatches++;
      check("blank last frame sums", mismatches == 0 && record_word(set, 4) == 36'd9,
            $sformatf("(%0d of %0d differ, segments %0d)", mismatches, FRAME_VALUES, record_word(set, 4)));
      want = '{seq, 0, 0, 0, 9, 7, set, 1, 1, 1, 0};
      if (bad == "blank last frame totals") want[10] = FRAME_VALUES;
      check("blank last frame totals", totals_log.size() == first_log + 1 && totals_log[first_log] == want,
            $sformatf("(%s)", totals_entry(first_log)));
      seq++;

      // a window of one rx-invalid frame writes no sum, so its set keeps an older window's
      set = next_set();
      current_model = set;
      cycles = closes();
      first_log = totals_log.size();
      for (int i = 0; i < FRAME_VALUES; i++) held[i] = sram_sum(set, i);
      push(header(seq, 0, 1'b1, 1'b1));
      push(trailer(1'b0, 1'b0));
      wait_record(cycles, seen);
      check_invalid("blank first frame", set, 1'b1, 1'b0, 0);
      changed = 0;
      for (int i = 0; i < FRAME_VALUES; i++) if (sram_sum(set, i) != held[i]) changed++;
      want = '{seq, 0, 0, 0, 0, 0, set, 0, 0, 1, 0};
      if (bad == "blank first frame totals") want[9] = 0;
      check("blank first frame totals", changed == 0 && totals_log.size() == first_log + 1
            && totals_log[first_log] == want,
            $sformatf("(%0d sums changed; %s)", changed, totals_entry(first_log)));
      seq++;

      run_window(seq++, 2, 1'b0, set);
      check_window("window after blank frames", set, 2, 1'b1);

      // An rx-valid trailer after no values, or an rx-invalid one after part of the values,
      // is still a misordered frame.
      set = next_set();
      current_model = set;
      cycles = closes();
      push(header(seq++, 0, 1'b1, 1'b1));
      push(trailer(1'b1, 1'b1));
      wait_record(cycles, seen);
      check_invalid("valid trailer without values", set, 1'b0, 1'b1, 1);

      set = next_set();
      current_model = set;
      cycles = closes();
      push(header(seq++, 0, 1'b1, 1'b1));
      for (int i = 0; i < 3; i++) push({DRAIN_VALUE, 64'(i + 1)});
      push(trailer(1'b0, 1'b0));
      wait_record(cycles, seen);
      check_invalid("part of a frame", set, 1'b1, 1'b1, 0);

      run_window(seq++, 1, 1'b0, set);
      check_window("window after order faults", set, 1, 1'b1);
    end

    // DSP RESET IN MID-DRAIN
    set = rotate(current_model, locked_model);
    current_model = set;
    random_frame(1'b0);
    helper_done = 1'b0;
    -> start_dsp_reset;
    drain_frame(set, seq, 0, 1'b1, 1'b1, 1'b1, 1'b1);
    wait (helper_done);
    abort_drain = 1'b0;
    drain_valid = 1'b0;
    repeat (300) @(posedge sram_clk);
    check_window(bad == "dsp reset" ? "dsp reset (bad)" : "dsp reset", set, 1, bad == "dsp reset");
    seq = 0;
    run_window(seq++, 1, 1'b0, set);
    check_window("window after DSP reset", set, 1, 1'b1);

    // SRAM RESET IN MID-DRAIN
    set = rotate(current_model, locked_model);
    random_frame(1'b0);
    helper_done = 1'b0;
    -> start_sram_reset;
    drain_frame(set, seq++, 0, 1'b1, 1'b1, 1'b1, 1'b1);
    wait (helper_done);
    wait (int'(dut.u_engine.state) == ENGINE_IDLE);
    repeat (50) @(posedge sram_clk);
    for (int s = 0; s < 3; s++) begin
      logic [35:0] status;
      status = record_word(s, 1);
      check($sformatf("set %0d invalid after SRAM reset", s), status[1:0] == 2'd0 ^ (bad == "sram reset" && s == 0),
            $sformatf("(status %h)", status));
    end
    current_model = 2;
    newest_model = 3;
    run_window(seq++, 2, 1'b0, set);
    check_window("window after SRAM reset", set, 2, 1'b1);
    host_read(SET_BASE + set * SET_WORDS + 2, data, err, cycles);
    check("host read after SRAM reset", !err && data == u_board.u_sram.peek(SET_BASE + set * SET_WORDS + 2),
          $sformatf("(err %0d, %0d cycles)", err, cycles));

    // SNAPSHOT ONE-SHOT
    stream_on = 1'b1;
    eth_pulse(snapshot_arm);
    repeat (30) @(posedge dsp_clk);
    @(negedge dsp_clk);
    snap_trigger = 1'b1;
    @(negedge dsp_clk);
    snap_trigger = 1'b0;

    // the capture meets a drain and host reads
    eth_pulse(lock_newest);
    repeat (20) @(posedge sram_clk);
    locked_model = newest_model;
    helper_done = 1'b0;
    -> start_collision;
    run_window(seq++, 3, 1'b0, set);
    wait (helper_done);
    check_window("sums with snapshot and host reads", set, 3, 1'b1);
    eth_pulse(unlock);
    locked_model = 3;
    @(negedge dsp_clk);
    snap_trigger = 1'b1;
    @(negedge dsp_clk);
    snap_trigger = 1'b0;
    repeat (6 * SNAP_FRAME) @(posedge dsp_clk);
    stream_on = 1'b0;
    repeat (100) @(posedge eth_clk);
    begin
      int mismatches;
      logic [35:0] first_word, word;
      logic [31:0] frame_reg, state_reg;
      bit err2;
      mismatches = 0;
      first_word = u_board.u_sram.peek(0);
      for (int i = 0; i < SNAP_FRAME; i++) begin
        word = u_board.u_sram.peek(i);
        if (word[31:0] != first_word[31:0] + 32'(i) + ((bad == "snapshot" && i == 7) ? 1 : 0)) mismatches++;
        if (word[32] != (i == 0) || word[35] != (i == SNAP_FRAME - 1)) mismatches++;
      end
      check("snapshot contents", mismatches == 0 && (first_word[31:0] - 32'hC0DE_0000) % SNAP_FRAME == 0,
            $sformatf("(%0d mismatches, first sample %h)", mismatches, first_word[31:0]));
      reg_read(12'h208, state_reg, err);
      reg_read(12'h20C, frame_reg, err2);
      check("snapshot held, second trigger ignored",
            !err && !err2 && state_reg[4] && snapshot_held && state_reg[31:16] == 16'd1 ^ (bad == "trigger")
            && frame_reg == (first_word[31:0] - 32'hC0DE_0000) / SNAP_FRAME,
            $sformatf("(SNAPSHOT_STATE %h, SNAPSHOT_FRAME %0d)", state_reg, frame_reg));
      check("no snapshot overrun", !state_reg[5], $sformatf("(SNAPSHOT_STATE %h)", state_reg));
      check("snapshot words", u_board.u_sram.is_written(SNAP_FRAME - 1) && !u_board.u_sram.is_written(SNAP_FRAME),
            "");
    end

    check("no sum write under a valid record", valid_record_writes == 0,
          $sformatf("(%0d writes)", valid_record_writes));

    // PINS
    u_board.u_sram.summary();
    check("SRAM pin timing and protocol", u_board.u_sram.errors == 0,
          $sformatf("(%0d errors)", u_board.u_sram.errors));

    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0 && passes > 0) $display("SRAM UNIT TEST PASSED");
    else $display("SRAM UNIT TEST FAILED");
    $finish;
  end

endmodule
