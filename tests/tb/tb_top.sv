`timescale 1ns / 1ps

module tb_top;

  localparam int BINS = 1024;
  localparam int VALUES = 14;
  localparam int SET_VALUES = BINS * VALUES;
  localparam int SET_BASE = 614400;
  localparam int SET_WORDS = 28672;
  localparam int SETS = 3;
  localparam real SLOT_NS = 8.0 * 1000.0 / 491.52;

  // RUN SETTINGS
  string cases_dir = "build/model/cases";
  string case_name = "basic1";
  string stimulus_name;
  int    seed = 1;
  real   timeout_ms = 20.0;
  string fault = "";                          // bad input for a check, to see it fail

  // RESULTS
  int    checks_failed = 0;
  int    checks_passed = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      checks_passed++;
      $display("  ok   %s %s", name, detail);
    end else begin
      checks_failed++;
      $display("  MISS %s %s", name, detail);
    end
  endtask

  // BOARD CLOCKS
  // ref_clk and the PHY's receive clock drift on their own, apart from the radio.
  real  ref_ppm_centre = -40.0;
  real  eth_ppm_centre = 25.0;
  real  radio_ppm_centre = 60.0;
  real  drift_swing = 30.0;
  real  drift_period_us = 1500.0;
  logic ref_clk;
  logic eth_rxc;
  real  ref_ppm;
  real  eth_ppm;

  drifting_clock #(.FREQUENCY_MHZ(25.0), .START_NS(3.0)) u_ref_clock (
    .ppm_centre(ref_ppm_centre), .ppm_swing(drift_swing), .drift_period_us(drift_period_us),
    .clk(ref_clk), .ppm(ref_ppm)
  );

  drifting_clock #(.FREQUENCY_MHZ(125.0), .START_NS(1.7)) u_eth_rx_clock (
    .ppm_centre(eth_ppm_centre), .ppm_swing(drift_swing / 2.0), .drift_period_us(drift_period_us * 0.7),
    .clk(eth_rxc), .ppm(eth_ppm)
  );

  // RADIO SAMPLE RATE
  // Both links follow this offset, each with its own phase.
  localparam real TWO_PI = 6.283185307179586;
  real radio_ppm = 0.0;

  initial forever begin
    radio_ppm = radio_ppm_centre + drift_swing * $sin(TWO_PI * $realtime / (drift_period_us * 1000.0) + 1.0);
    #100;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic [3:0]  led;
  logic        rx_clk;
  logic        rx_f;
  logic [15:0] rx_d;
  logic        tx_clk;
  logic        tx_f;
  logic [7:0]  tx_d;
  logic [19:0] sram_a;
  logic [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;
  logic        sram_clk;
  logic        sram_we_n;
  logic        sram_ce_n;
  logic        sram_oe_n;
  logic        sram_adv_n;
  logic        sram_cke_n;
  logic        sram_fb_clk;
  logic        eth_txc;
  logic        eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = '0;
  logic        eth_mdc;
  wire         eth_mdio;
  logic        eth_rst_n;

  pullup (eth_mdio);

  gomera_top dut (
    .ref_clk(ref_clk), .rst_n(rst_n), .led(led),
    .rx_clk(rx_clk), .rx_f(rx_f), .rx_d(rx_d),
    .tx_clk(tx_clk), .tx_f(tx_f), .tx_d(tx_d),
    .sram_a(sram_a), .sram_bw_n(sram_bw_n), .sram_dq(sram_dq), .sram_clk(sram_clk),
    .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n),
    .sram_cke_n(sram_cke_n), .sram_fb_clk(sram_fb_clk),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_rxc(eth_rxc),
    .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .eth_rst_n(eth_rst_n)
  );

  // SRAM AND BOARD
  // A two-state simulator cannot see who drives dq, so the FPGA's output enable is taken
  // from inside the design (TB_SRAM_DQ_OE). A four-state simulator finds it on the net.
  logic [35:0] fpga_dq_oe;

`ifdef TB_SRAM_DQ_OE
  assign fpga_dq_oe = {36{`TB_SRAM_DQ_OE}};
`elsif VERILATOR
  initial $fatal(1, "tb_top: TB_SRAM_DQ_OE is not defined, dq contention cannot be checked");
  assign fpga_dq_oe = '0;
`else
  for (genvar i = 0; i < 36; i++) begin : g_dq_oe
    assign fpga_dq_oe[i] = u_board.return_drive[i] ? (sram_dq[i] !== u_board.return_value[i])
                                                   : (sram_dq[i] !== 1'bz);
  end
`endif

  sram_board u_board (
    .sram_a(sram_a), .sram_bw_n(sram_bw_n), .sram_dq(sram_dq), .sram_clk(sram_clk),
    .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n),
    .sram_cke_n(sram_cke_n), .sram_fb_clk(sram_fb_clk), .fpga_dq_oe(fpga_dq_oe)
  );

  // LINKS
  link_driver #(.NAME("rx"), .STREAMS(4), .FIRST_BIT_FALLING(1'b0)) u_rx (
    .ppm(radio_ppm), .clk_pin(rx_clk), .data_pin(rx_d), .frame_pin(rx_f)
  );

  link_driver #(.NAME("tx"), .STREAMS(2), .FIRST_BIT_FALLING(1'b1)) u_tx (
    .ppm(radio_ppm), .clk_pin(tx_clk), .data_pin(tx_d), .frame_pin(tx_f)
  );

  // CASE FILES
  function automatic string path_of(input string file);
    return {cases_dir, "/", stimulus_name, "/", file};
  endfunction

  task automatic fail_to_run(input string reason);
    $display("FAIL %s: cannot run: %s", case_name, reason);
    $fatal(1, "tb_top: %s", reason);
  endtask

`ifndef TB_GATE
  int          frame_len = 0;
  int          write_slot [$];
  logic [11:0] write_address [$];
  logic [31:0] write_data [$];

  typedef struct packed {
    int seq;
    int valid;
    int ref_valid;
    int frames;
    int ref_frames;
    int segs;
    int ref_segs;
    int first_sum;                            // index into expected_sums, valid windows only
  } window_t;

  window_t     expected [$];
  logic [55:0] expected_sums [$];

  task automatic read_case();
    int file;
    string line;
    string key;
    string value;
    file = $fopen(path_of("case.txt"), "r");
    if (file == 0) fail_to_run({"missing ", path_of("case.txt")});
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s = %s", key, value) != 2) continue;
      if (key == "frame_len") frame_len = value.atoi();
    end
    $fclose(file);
    if (frame_len == 0) fail_to_run("case.txt has no frame_len");
  endtask

  task automatic read_registers();
    int file;
    int slot;
    logic [11:0] address;
    logic [31:0] data;
    string line;
    file = $fopen(path_of("regs.txt"), "r");
    if (file == 0) fail_to_run({"missing ", path_of("regs.txt")});
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%d %h %h", slot, address, data) != 3) fail_to_run({"unparsed regs.txt line: ", line});
      write_slot.push_back(slot);
      write_address.push_back(address);
      write_data.push_back(data);
    end
    $fclose(file);
  endtask

  task automatic read_expected();
    int file;
    int number;
    string line;
    window_t window;
    logic [55:0] sum;
    file = $fopen(path_of("expected.txt"), "r");
    if (file == 0) fail_to_run({"missing ", path_of("expected.txt")});
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      if ($sscanf(line, "WINDOW seq=%d valid=%d ref_valid=%d frames=%d ref_frames=%d segs=%d ref_segs=%d",
                  window.seq, window.valid, window.ref_valid, window.frames, window.ref_frames,
                  window.segs, window.ref_segs) != 7)
        fail_to_run($sformatf("expected.txt:%0d: unparsed window line", number));
      window.first_sum = expected_sums.size();
      if (window.valid != 0) begin
        for (int i = 0; i < SET_VALUES; i++) begin
          number++;
          if ($fgets(line, file) <= 0 || $sscanf(line, "%h", sum) != 1)
            fail_to_run($sformatf("expected.txt:%0d: missing sum", number));
          expected_sums.push_back(sum);
        end
      end
      expected.push_back(window);
    end
    $fclose(file);
    if (expected.size() == 0) fail_to_run("expected.txt lists no window");
  endtask

  // Slot ranges of the stopped-clock runs and the marker slots of a link file.
  int rx_marker_slots [$];
  int rx_stop_first [$];
  int rx_stop_last [$];
  int tx_stop_first [$];
  int tx_stop_last [$];

  task automatic scan_link(input string file_name, input bit receive);
    int file;
    int slot;
    string line;
    string flag;
    logic [7:0] frame_byte;
    bit stopped;
    file = $fopen(path_of(file_name), "r");
    if (file == 0) fail_to_run({"missing ", path_of(file_name)});
    slot = 0;
    stopped = 1'b0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %h", flag, frame_byte) != 2) fail_to_run({"unparsed line in ", file_name});
      if (flag == "X" && !stopped) begin
        if (receive) rx_stop_first.push_back(slot);
        else tx_stop_first.push_back(slot);
      end
      if (flag != "X" && stopped) begin
        if (receive) rx_stop_last.push_back(slot - 1);
        else tx_stop_last.push_back(slot - 1);
      end
      stopped = (flag == "X");
      if (receive && flag != "X" && frame_byte == 8'hE8) rx_marker_slots.push_back(slot);
      slot++;
    end
    if (stopped) begin
      if (receive) rx_stop_last.push_back(slot - 1);
      else tx_stop_last.push_back(slot - 1);
    end
    $fclose(file);
  endtask

  // REGISTER BUS
  int register_errors = 0;

  // The host port's reg_write and reg_read set the request with a nonblocking assignment just
  // after a rising edge. Under Verilator 5.046 --timing the register file can take that request
  // on the same edge, and the task then returns the acknowledge and data of the access before.
  // The testbench therefore drives the host port's own simulation request variables on falling
  // edges and reads the answer on falling edges, which is free of that race.
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output logic acked,
                            input bit at_falling_edge = 1'b0);
    int cycles;
    if (!at_falling_edge) @(negedge dut.eth_tx_clk);
    dut.u_host.sim_owner = 1'b1;
    dut.u_host.sim_we = write;
    dut.u_host.sim_addr = address;
    dut.u_host.sim_wdata = wdata;
    dut.u_host.sim_req = 1'b1;
    @(negedge dut.eth_tx_clk);
    dut.u_host.sim_req = 1'b0;
    cycles = 0;
    acked = 1'b0;
    while (cycles < 64) begin
      if (dut.bus_ack) begin
        acked = 1'b1;
        break;
      end
      @(negedge dut.eth_tx_clk);
      cycles++;
    end
    rdata = dut.bus_rdata;
    err = dut.bus_err | ~acked;
    dut.u_host.sim_owner = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic err;
    logic acked;
    bus_access(1'b1, address, data, unused, err, acked);
    if (err) begin
      register_errors++;
      $display("%t register write %03h = %08h answered with %s", $realtime, address, data,
               acked ? "an error" : "no acknowledge");
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic err);
    logic acked;
    bus_access(1'b0, address, 32'h0, data, err, acked);
  endtask

  task automatic apply_register_writes();
    for (int i = 0; i < write_slot.size(); i++) begin
      wait (u_rx.slots_sent > write_slot[i] || u_rx.finished);
      register_write(write_address[i], write_data[i]);
    end
  endtask

  // WINDOW RECORDS
  // Record of set s: 16 words at RECORD_BASE + 16 s, in the layout of the SRAM controller
  // (word 0 sequence, 1 status, 2 frames, 3 reference frames, 4 segments, 5 reference
  // segments). A window is closed by the status write that follows words 0 and 2 to 15.
  localparam int RECORD_BASE = 700416;
  localparam int RECORD_WORDS = 16;
  localparam logic [1:0] RECORD_INVALID = 2'd0;
  localparam logic [1:0] RECORD_SUMMING = 2'd1;
  localparam logic [1:0] RECORD_VALID = 2'd2;

  typedef struct packed {
    int seq;
    int valid;
    int ref_valid;
    int frames;
    int ref_frames;
    int segs;
    int ref_segs;
    int status;
  } record_t;

  function automatic record_t read_record(input int set);
    record_t r;
    logic [35:0] word [6];
    for (int i = 0; i < 6; i++) word[i] = u_board.u_sram.peek(RECORD_BASE + RECORD_WORDS * set + i);
    r.seq = int'(word[0][31:0]);
    r.status = int'(word[1][7:0]);
    r.valid = int'(word[1][1:0] == RECORD_VALID);
    r.ref_valid = int'(word[1][2]);
    r.frames = int'(word[2][9:0]);
    r.ref_frames = int'(word[3][9:0]);
    r.segs = int'(word[4][20:0]);
    r.ref_segs = int'(word[5][20:0]);
    return r;
  endfunction

  function automatic logic [55:0] set_sum(input int set, input int index);
    logic [35:0] low;
    logic [35:0] high;
    low = u_board.u_sram.peek(SET_BASE + set * SET_WORDS + 2 * index);
    high = u_board.u_sram.peek(SET_BASE + set * SET_WORDS + 2 * index + 1);
    return {high[19:0], low};
  endfunction

  function automatic int set_upper_nonzero(input int set);
    int count;
    logic [35:0] high;
    count = 0;
    for (int i = 0; i < SET_VALUES; i++) begin
      high = u_board.u_sram.peek(SET_BASE + set * SET_WORDS + 2 * i + 1);
      if (high[35:20] != 0) count++;
    end
    return count;
  endfunction

  function automatic int compare_sums(input int set, input int first_sum, input bit verbose);
    int mismatches;
    int by_value [VALUES];
    string counts;
    logic [55:0] got;
    mismatches = 0;
    for (int v = 0; v < VALUES; v++) by_value[v] = 0;
    for (int i = 0; i < SET_VALUES; i++) begin
      got = set_sum(set, i);
      if (got !== expected_sums[first_sum + i]) begin
        if (verbose && mismatches < 8)
          $display("    bin %0d value %0d: got %014h expected %014h", i / VALUES, i % VALUES, got,
                   expected_sums[first_sum + i]);
        mismatches++;
        by_value[i % VALUES]++;
      end
    end
    if (verbose && mismatches != 0) begin
      counts = "";
      for (int v = 0; v < VALUES; v++) counts = {counts, $sformatf(" %0d", by_value[v])};
      $display("    differing bins per value (A0.P A0.Cr A0.Ci A1.P .. RA.Q RB.Q):%s", counts);
    end
    return mismatches;
  endfunction

  // Expected window whose sums equal those of the set, or -1. Cross and reference sums of a
  // window without reference validity carry no meaning, so only its power sums are compared.
  function automatic int matching_window(input int set, input bit power_only);
    int mismatches;
    for (int e = 0; e < expected.size(); e++) begin
      if (expected[e].valid == 0) continue;
      mismatches = 0;
      for (int i = 0; i < SET_VALUES && mismatches == 0; i++)
        if (!power_only || (i % VALUES) inside {0, 3, 6, 9})
          if (set_sum(set, i) !== expected_sums[expected[e].first_sum + i]) mismatches++;
      if (mismatches == 0) return e;
    end
    return -1;
  endfunction

  typedef struct packed {
    int set;
    record_t record;
    int expected_index;                       // -1 when not matched in order
    int sum_mismatches;
    int content_match;                        // valid expected window with the same sums, or -1
  } seen_t;

  seen_t seen [$];
  real   seen_time [$];
  int    next_expected = 0;
  int    window_failures = 0;
  bit    record_open [SETS];
  int    record_words [SETS];                 // words 0, 2..15 written since the set opened
  int    abandoned = 0;
  bit    match_by_content = 1'b0;             // reset tests: windows are matched by their sums

  task automatic handle_record(input int set);
    record_t r;
    seen_t s;
    window_t w;
    bit fields_ok;
    r = read_record(set);

    s.set = set;
    s.record = r;
    s.expected_index = -1;
    s.sum_mismatches = 0;
    s.content_match = -1;
    $display("%t window seq=%0d set=%0d valid=%0d ref_valid=%0d frames=%0d ref_frames=%0d segs=%0d ref_segs=%0d status=%02h",
             $realtime, r.seq, set, r.valid, r.ref_valid, r.frames, r.ref_frames, r.segs, r.ref_segs, r.status);

    if (match_by_content) begin
      if (r.valid != 0) begin
        s.content_match = matching_window(set, r.ref_valid == 0);
        if (s.content_match < 0) begin
          window_failures++;
          $display("    valid window matches no expected window");
        end
      end
    end else if (next_expected < expected.size()) begin
      w = expected[next_expected];
      s.expected_index = next_expected;
      next_expected++;
      // Reference validity is compared as part of a valid window only.
      fields_ok = r.seq == w.seq && r.valid == w.valid && (r.valid & r.ref_valid) == (w.valid & w.ref_valid)
                  && r.frames == w.frames
                  && r.ref_frames == w.ref_frames && r.segs == w.segs && r.ref_segs == w.ref_segs;
      if (!fields_ok) begin
        window_failures++;
        $display("    record differs from expected seq=%0d valid=%0d ref_valid=%0d frames=%0d ref_frames=%0d segs=%0d ref_segs=%0d",
                 w.seq, w.valid, w.ref_valid, w.frames, w.ref_frames, w.segs, w.ref_segs);
      end
      if (w.valid != 0) begin
        s.sum_mismatches = compare_sums(set, w.first_sum, 1'b1) + set_upper_nonzero(set);
        if (s.sum_mismatches != 0) begin
          window_failures++;
          $display("    %0d of %0d sums differ", s.sum_mismatches, SET_VALUES);
        end else begin
          $display("    %0d sums equal", SET_VALUES);
        end
      end
    end else if (!(u_rx.finished && r.valid == 0)) begin
      window_failures++;
      $display("    window not in the expected list");
    end
    seen.push_back(s);
    seen_time.push_back($realtime);
  endtask

  task automatic record_written(input int set, input int word);
    logic [1:0] state;
    if (word != 1) begin
      record_words[set] = record_words[set] | (1 << word);
      return;
    end
    state = u_board.u_sram.peek(RECORD_BASE + RECORD_WORDS * set + 1) & 36'h3;
    if (state == RECORD_SUMMING) begin
      record_open[set] = 1'b1;
      record_words[set] = 0;
    end else if (record_open[set] && record_words[set] == 32'hFFFD) begin
      record_open[set] = 1'b0;
      handle_record(set);
    end else if (record_open[set]) begin
      record_open[set] = 1'b0;
      abandoned++;
      $display("%t window set %0d abandoned without a closing record", $realtime, set);
    end
  endtask

  initial begin
    for (int s = 0; s < SETS; s++) begin
      record_open[s] = 1'b0;
      record_words[s] = 0;
    end
    forever begin
      @(u_board.u_sram.word_written);
      if (u_board.u_sram.written_address >= 20'(RECORD_BASE)
          && u_board.u_sram.written_address < 20'(RECORD_BASE + SETS * RECORD_WORDS))
        record_written((int'(u_board.u_sram.written_address) - RECORD_BASE) / RECORD_WORDS,
                       (int'(u_board.u_sram.written_address) - RECORD_BASE) % RECORD_WORDS);
    end
  end

  // RESET TESTS
  // One domain's reset is forced in mid-traffic. Its synchronizer then releases it on its
  // own clock, and a register access is placed in the first host cycle after that.
  real   reset_time = -1.0;
  real   reset_end_time = -1.0;
  int    reset_slot = -1;
  string reset_domain = "";

  task automatic force_reset(input string domain, input bit on);
    case (domain)
      "ref":    if (on) force dut.u_ref_reset.arst = 1'b1; else release dut.u_ref_reset.arst;
      "dsp":    if (on) force dut.u_dsp_reset.arst = 1'b1; else release dut.u_dsp_reset.arst;
      "sram":   if (on) force dut.u_sram_reset.arst = 1'b1; else release dut.u_sram_reset.arst;
      "eth_tx": if (on) force dut.u_eth_tx_reset.arst = 1'b1; else release dut.u_eth_tx_reset.arst;
      "eth_rx": if (on) force dut.u_eth_rx_reset.arst = 1'b1; else release dut.u_eth_rx_reset.arst;
      "rx":     if (on) force dut.u_rx_reset.arst = 1'b1; else release dut.u_rx_reset.arst;
      "tx":     if (on) force dut.u_tx_reset.arst = 1'b1; else release dut.u_tx_reset.arst;
      default:  fail_to_run({"unknown reset domain ", domain});
    endcase
  endtask

  // Synchronized reset of the domain under test
  logic selected_reset;

  always_comb begin
    case (reset_domain)
      "ref":    selected_reset = dut.ref_rst;
      "dsp":    selected_reset = dut.dsp_rst;
      "sram":   selected_reset = dut.sram_rst;
      "eth_tx": selected_reset = dut.eth_tx_rst;
      "eth_rx": selected_reset = dut.eth_rx_rst;
      "rx":     selected_reset = dut.rx_rst;
      "tx":     selected_reset = dut.tx_rst;
      default:  selected_reset = 1'b0;
    endcase
  end

  logic [31:0] status_before;
  logic [31:0] status_after;
  logic [31:0] id_during;
  logic [31:0] first_data;
  logic        first_err;
  logic        first_acked;
  logic        during_err;
  logic        during_acked;
  logic [31:0] frame_len_after;
  logic        frame_len_err;
  real         first_access_delay;

  task automatic run_reset_test();
    logic err;
    logic [31:0] unused;
    wait (u_rx.slots_sent > reset_slot);
    register_read(12'h008, status_before, err);
    reset_time = $realtime;
    $display("%t reset of the %s domain asserted", $realtime, reset_domain);
    force_reset(reset_domain, 1'b1);
    #500;

    // Access while the domain is in reset
    bus_access(1'b0, 12'h000, 32'h0, id_during, during_err, during_acked);
    #500;
    force_reset(reset_domain, 1'b0);

    // The reset falls just after a rising edge of its own clock. The request is placed on the
    // next falling edge of eth_tx_clk and taken on the rising edge after it.
    wait (selected_reset == 1'b0);
    reset_end_time = $realtime;
    @(negedge dut.eth_tx_clk);
    first_access_delay = $realtime - reset_end_time;
    bus_access(1'b0, 12'h000, 32'h0, first_data, first_err, first_acked, 1'b1);
    $display("%t reset of the %s domain ended, first access acknowledged %0d, error %0d, data %08h",
             reset_end_time, reset_domain, first_acked, first_err, first_data);
    register_read(12'h008, status_after, err);
    register_read(12'h010, frame_len_after, frame_len_err);
  endtask

  // RUN
  real end_time;
  real r1_close_time;
  real r1_frame_time;
  int  record_after_close;

  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] errors;
    logic err_status;
    logic err_errors;
    string verdict;

    $display("%t end of case %s", $realtime, case_name);
    register_read(12'h008, status, err_status);
    register_read(12'h00C, errors, err_errors);
    u_board.u_sram.summary();
    $display("rx link: %0d slots, %0d stopped, %0d markers, ppm %.1f to %.1f", u_rx.slots_sent,
             u_rx.slots_stopped, u_rx.markers_sent, u_rx.lowest_ppm, u_rx.highest_ppm);
    $display("tx link: %0d slots, %0d stopped, %0d markers", u_tx.slots_sent, u_tx.slots_stopped,
             u_tx.markers_sent);
    $display("STATUS %08h ERROR %08h", status, errors);

    check("SRAM pins: setup, hold, contention, protocol, clock and unknown", u_board.u_sram.errors == 0,
          $sformatf("(%0d errors)", u_board.u_sram.errors));
    check("link files played", u_rx.errors == 0 && u_tx.errors == 0 && u_rx.finished && u_tx.finished);
    check("register writes accepted", register_errors == 0, $sformatf("(%0d refused)", register_errors));
    check("records match the expected windows", window_failures == 0,
          $sformatf("(%0d failures)", window_failures));

    if (!match_by_content) begin
      check("every expected window seen", next_expected == expected.size(),
            $sformatf("(%0d of %0d)", next_expected, expected.size()));
      check("error register clear", !err_errors && errors[4:0] == 5'b0, $sformatf("(ERROR %08h)", errors));
    end

    // R1: the window closed just before a receive outage lands within one frame of its marker
    if (case_name == "rxdrop") begin
      r1_close_time = -1.0;
      r1_frame_time = 0.0;
      if (rx_stop_first.size() > 0)
        for (int m = 1; m < rx_marker_slots.size(); m++)
          if (rx_marker_slots[m] < rx_stop_first[0]) begin
            r1_close_time = u_rx.time_of_marker(rx_marker_slots[m]);
            r1_frame_time = r1_close_time - u_rx.time_of_marker(rx_marker_slots[m - 1]);
            if (fault == "r1") r1_frame_time = 1000.0;
          end
      record_after_close = -1;
      foreach (seen[i])
        if (record_after_close < 0 && seen_time[i] > r1_close_time) record_after_close = i;
      check("R1: outage found after a closing marker", r1_close_time > 0.0);
      check("R1: window record within one frame of its closing marker",
            record_after_close >= 0 && seen[record_after_close].record.valid != 0
            && seen_time[record_after_close] - r1_close_time <= r1_frame_time,
            record_after_close >= 0 ? $sformatf("(%.1f us after the marker, frame %.1f us, valid %0d)",
                                               (seen_time[record_after_close] - r1_close_time) / 1000.0,
                                               r1_frame_time / 1000.0, seen[record_after_close].record.valid)
                                    : "(no record after the marker)");
    end

    // R3: a transmit outage leaves the receive sums valid and costs only the frames it touches
    if (case_name == "txdrop") begin
      int affected;
      int lost;
      int all_valid;
      int invalid_ref_ok;
      affected = (fault == "r3") ? 1 : 0;
      for (int m = 0; m + 1 < rx_marker_slots.size(); m++) begin
        bit touched;
        touched = 1'b0;
        foreach (tx_stop_first[k])
          if (tx_stop_first[k] < rx_marker_slots[m + 1] && tx_stop_last[k] >= rx_marker_slots[m]) touched = 1'b1;
        if (touched) affected++;
      end
      lost = 0;
      all_valid = 1;
      invalid_ref_ok = 1;
      foreach (seen[i]) begin
        if (seen[i].record.valid == 0) all_valid = 0;
        lost += seen[i].record.frames - seen[i].record.ref_frames;
        if ((seen[i].record.ref_valid == 0) != (seen[i].record.ref_frames < seen[i].record.frames))
          invalid_ref_ok = 0;
      end
      check("R3: transmit outage present", tx_stop_first.size() > 0 && affected > 0);
      check("R3: receive windows valid throughout", all_valid != 0 && seen.size() > 0);
      check("R3: reference invalid only for the affected frames", lost == affected && invalid_ref_ok != 0,
            $sformatf("(%0d frames lost, %0d touched by the outage)", lost, affected));
    end

    if (reset_domain != "") begin
      int window_of [$];
      int first_valid_after;
      int stale;
      int affected_window;
      int rejoined;

      // Expected window of every record: by content, or by order for the host-side domains
      foreach (seen[i])
        window_of.push_back(match_by_content ? seen[i].content_match
                                             : (seen[i].sum_mismatches == 0 ? seen[i].expected_index : -1));

      // Window in progress at the reset, or in drain for the SRAM domain
      affected_window = -1;
      for (int m = 0; m + 1 < rx_marker_slots.size() && m < expected.size(); m++)
        if (rx_marker_slots[m] <= reset_slot && reset_slot < rx_marker_slots[m + 1]) affected_window = m;
      if (reset_domain == "sram") affected_window--;

      first_valid_after = -1;
      stale = 0;
      rejoined = 0;
      foreach (seen[i]) begin
        if (seen[i].record.valid != 0 && window_of[i] >= 0 && seen_time[i] > reset_end_time
            && first_valid_after < 0)
          first_valid_after = window_of[i];
        if (seen[i].record.valid != 0 && window_of[i] == affected_window) stale++;
        if (window_of[i] == affected_window + 1 && seen[i].record.ref_valid != 0) rejoined = 1;
      end

      check("access during the reset", reset_domain == "eth_tx" ? (during_err == 1'b1)
                                                                : (during_acked && !during_err
                                                                   && id_during == 32'h474D5031),
            $sformatf("(acked %0d err %0d data %08h)", during_acked, during_err, id_during));
      check("access in the first cycle after the reset", first_acked && !first_err
            && first_data == (fault == "reset" ? 32'h474D5032 : 32'h474D5031)
            && first_access_delay < 8.0, $sformatf("(acked %0d err %0d data %08h, request placed %.1f ns after the release)",
                                                   first_acked, first_err, first_data, first_access_delay));
      check("valid windows resume within two frames", first_valid_after >= 0
            && first_valid_after <= affected_window + 2,
            $sformatf("(window %0d cut, first valid window after the reset %0d)", affected_window, first_valid_after));
      case (reset_domain)
        "eth_tx": begin
          check("host reset count steps by one", status_after[31:16] == status_before[31:16] + 16'd1,
                $sformatf("(%0d then %0d)", status_before[31:16], status_after[31:16]));
          check("pending settings back to defaults", !frame_len_err && frame_len_after == 32'd614400,
                $sformatf("(FRAME_LEN %0d)", frame_len_after));
        end
        "dsp", "sram", "rx", "ref":
          check("window cut by the reset is not reported valid", affected_window >= 0 && stale == 0,
                $sformatf("(window %0d, %0d valid copies)", affected_window, stale));
        "tx":
          check("reference rejoins at the first frame after relock", rejoined != 0,
                $sformatf("(window %0d)", affected_window + 1));
        default: ;
      endcase
    end

    verdict = checks_failed == 0 ? "PASS" : "FAIL";
    $display("%s %s (%0d checks passed, %0d missed)", verdict, case_name, checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "tb_top: case %s failed", case_name);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_ms=%f", timeout_ms));
    stimulus_name = case_name;
    if ($value$plusargs("reset=%s", reset_domain)) begin
      stimulus_name = "basic1";
      match_by_content = !(reset_domain == "eth_tx" || reset_domain == "eth_rx");
      case_name = {"reset_", reset_domain};
    end
    void'($value$plusargs("stimulus=%s", stimulus_name));

    // Drift settings of this seed, all inside +-100 ppm
    radio_ppm_centre = (seed % 2 == 0) ? -60.0 : 60.0;
    ref_ppm_centre = -radio_ppm_centre * 0.6;
    eth_ppm_centre = ((seed * 37) % 101) - 50.0;
    drift_period_us = 900.0 + 150.0 * (seed % 5);
    $display("case %s (stimulus %s) seed %0d: radio %.0f ppm, ref_clk %.0f ppm, eth_rxc %.0f ppm, swing %.0f ppm",
             case_name, stimulus_name, seed, radio_ppm_centre, ref_ppm_centre, eth_ppm_centre, drift_swing);

    read_case();
    read_registers();
    read_expected();
    scan_link("rx.txt", 1'b1);
    scan_link("tx.txt", 1'b0);
    if ($value$plusargs("fault=%s", fault)) begin
      $display("fault %s", fault);
      case (fault)
        "sum":    expected_sums[3 * VALUES + 1] = expected_sums[3 * VALUES + 1] ^ 56'h1;
        "field":  expected[0].ref_segs = expected[0].ref_segs + 1;
        "window": expected.push_back(expected[expected.size() - 1]);
        "r1", "r3", "reset": ;
        default:  fail_to_run({"unknown fault ", fault});
      endcase
    end
    $display("%0d expected windows, %0d register writes, %0d receive markers", expected.size(),
             write_slot.size(), rx_marker_slots.size());
    if (reset_domain != "") begin
      if (rx_marker_slots.size() < 4) fail_to_run("reset stimulus has fewer than four markers");
      // The SRAM reset is placed inside the drain of the window that closed at the third marker.
      reset_slot = rx_marker_slots[2] + (reset_domain == "sram" ? 6144 : frame_len / 2);
      void'($value$plusargs("reset_slot=%d", reset_slot));
    end

    // Board reset, then both links start with their own phases
    #1000;
    rst_n = 1'b1;
    fork
      u_rx.play(path_of("rx.txt"), 9000.0 + 0.37 * (seed % 7));
      u_tx.play(path_of("tx.txt"), 9000.0 + 1.13 * (seed % 5) + 0.61);
      apply_register_writes();
    join_none
    if (reset_domain != "") fork
      run_reset_test();
    join_none

    // The last windows drain after the links stop, so the wait allows three short frames.
    wait (u_rx.finished && u_tx.finished);
    end_time = $realtime;
    while ((match_by_content || next_expected < expected.size())
           && $realtime - end_time < 3.0 * SLOT_NS * real'(frame_len))
      #1000;
    #20000;
    finish_case();
  end

  initial begin
    #(timeout_ms * 1.0e6);
    $display("FAIL %s: time-out at %.3f ms", case_name, timeout_ms);
    $fatal(1, "tb_top: time-out");
  end

`else

  // GATE-LEVEL SMOKE TEST AND UNKNOWN CHECK
  // The netlist has no simulation bus master, so the registers keep their defaults. The run
  // checks lock, join, the SRAM pins and the control outputs instead of window sums.
  real gate_us = 150.0;
  real known_from_us = 20.0;
  bit  unknown_only = 1'b0;
  int  unknown_outputs = 0;
  logic [15:0] control_outputs;

  assign control_outputs = {sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_bw_n,
                            eth_txc, eth_tx_ctl, eth_rst_n, led};

  task automatic check_known();
    if ($realtime >= known_from_us * 1000.0 && $isunknown(control_outputs)) begin
      unknown_outputs++;
      if (unknown_outputs <= 10)
        $display("%t unknown control output: sram clk/we/ce/oe/adv/cke %b%b%b%b%b%b bw %b eth txc/tx_ctl/rst_n %b%b%b led %b",
                 $realtime, sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_bw_n,
                 eth_txc, eth_tx_ctl, eth_rst_n, led);
    end
  endtask

  always @(control_outputs) check_known();

  initial forever begin
    #5;
    check_known();
  end

  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gate_us=%f", gate_us));
    void'($value$plusargs("known_from_us=%f", known_from_us));
    unknown_only = $test$plusargs("unknown_only");
    stimulus_name = case_name;
    case_name = unknown_only ? "xcheck" : "gate";
    $display("%s run of the netlist for %.0f us, stimulus %s", case_name, gate_us, stimulus_name);

    #1000;
    rst_n = 1'b1;
    if (!unknown_only) fork
      u_rx.play(path_of("rx.txt"), 9000.0);
      u_tx.play(path_of("tx.txt"), 9000.0 + 0.61);
    join_none
    #(gate_us * 1000.0 - 1000.0);

    u_board.u_sram.summary();
    $display("led %b after %.0f us, %0d rx slots sent", led, gate_us, u_rx.slots_sent);
    check("no unknown control output after reset", unknown_outputs == 0,
          $sformatf("(%0d seen after %.0f us)", unknown_outputs, known_from_us));
    check("SRAM clock running", u_board.u_sram.edges > 100);
    check("SRAM pins: setup, hold, contention, protocol, clock and unknown", u_board.u_sram.errors == 0,
          $sformatf("(%0d errors)", u_board.u_sram.errors));
    if (!unknown_only) begin
      check("link files played", u_rx.errors == 0 && u_tx.errors == 0 && u_rx.slots_sent > 0);
      check("receive link locked (led[0])", led[0] === 1'b1);
      check("transmit link locked (led[1])", led[1] === 1'b1);
      check("transmit link joined (led[2])", led[2] === 1'b1);
    end
    $display("%s %s (%0d checks passed, %0d missed)", checks_failed == 0 ? "PASS" : "FAIL", case_name,
             checks_passed, checks_failed);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "tb_top: %s failed", case_name);
    $finish;
  end

`endif

endmodule
