`timescale 1ns / 1ps

module tb_top;
  import host_model_pkg::*;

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
  int    sum_blocks = 2;                      // sums blocks read over Ethernet per valid window
  int    lose_every = 16;                     // every n-th register response is lost on the way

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
  real link_burst_ppm = 0.0;                  // bench.txt bursts of both links

  initial forever begin
    radio_ppm = radio_ppm_centre + drift_swing * $sin(TWO_PI * $realtime / (drift_period_us * 1000.0) + 1.0)
                + link_burst_ppm;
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
  logic        eth_rx_ctl;
  logic [3:0]  eth_rxd;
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

  // HOST AND PHY
  // The PHY's internal delays leave the receive clock 2 ns behind its data at the pins, and
  // the PHY takes the device's edge-aligned transmit data on its own delayed clock.
  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  host_model #(.RX_CLOCK_DELAY_NS(2.0), .TX_SAMPLE_DELAY_NS(2.0)) host (
    .rxc(eth_rxc), .rx_ctl(eth_rx_ctl), .rxd(eth_rxd), .txc(eth_txc), .tx_ctl(eth_tx_ctl), .txd(eth_txd)
  );

  mdio_phy_model #(.ADDRESS(PHY_ADDRESS)) u_phy (.mdc(eth_mdc), .mdio(eth_mdio));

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

`ifndef TB_XCHECK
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
    int close_slot;                           // receive slot that closed a valid window, or -1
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
      if ($sscanf(line, "WINDOW seq=%d valid=%d ref_valid=%d frames=%d ref_frames=%d segs=%d ref_segs=%d close=%d",
                  window.seq, window.valid, window.ref_valid, window.frames, window.ref_frames,
                  window.segs, window.ref_segs, window.close_slot) != 8)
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

  // DETECTOR DECISIONS OF THE MODEL
  // Two lines per expected window, band A first.
  logic [6:0]  decision_flags [$];
  logic [31:0] decision_ratio [$];
  logic [31:0] decision_coherence0 [$];
  logic [31:0] decision_coherence1 [$];
  logic [31:0] decision_floor [$];

  task automatic read_decisions();
    int file;
    int number;
    int fields;
    int window;
    string band;
    string line;
    logic [31:0] value [5];
    file = $fopen(path_of("detect.txt"), "r");
    if (file == 0) fail_to_run({"missing ", path_of("detect.txt")});
    number = 0;
    while ($fgets(line, file) > 0) begin
      // Invalid windows carry flags only.
      fields = $sscanf(line, "DETECT seq=%d band=%s flags=%h ratio=%h coherence0=%h coherence1=%h floor=%h",
                       window, band, value[0], value[1], value[2], value[3], value[4]);
      if (fields != 7) begin
        fields = $sscanf(line, "DETECT seq=%d band=%s flags=%h", window, band, value[0]);
        if (fields != 3 || line.len() > 36) fail_to_run($sformatf("detect.txt:%0d: unparsed line", number + 1));
      end
      if (number / 2 >= expected.size() || expected[number / 2].seq != window || band != (number % 2 == 0 ? "A" : "B"))
        fail_to_run($sformatf("detect.txt:%0d: window %0d band %s out of order", number + 1, window, band));
      if (fields == 3) for (int i = 1; i < 5; i++) value[i] = '0;
      decision_flags.push_back(value[0][6:0]);
      decision_ratio.push_back(value[1]);
      decision_coherence0.push_back(value[2]);
      decision_coherence1.push_back(value[3]);
      decision_floor.push_back(value[4]);
      number++;
    end
    $fclose(file);
    if (number != 2 * expected.size())
      fail_to_run($sformatf("detect.txt has %0d lines for %0d windows", number, expected.size()));
  endtask

  // BENCH SETTINGS OF A CASE
  // A case folder of tests/cases may add bench.txt, copied beside the model's files. Positions
  // are a receive marker number and a signed sample offset from it.
  int  burst_marker [$];
  int  burst_offset [$];
  int  burst_slots [$];
  real burst_ppm [$];
  int  burst_first [$];
  int  burst_last [$];
  int  stop_marker = -1;
  int  stop_offset = 0;
  int  stop_slots = 0;
  int  overrun_window = -1;                   // window expected to close invalid by a drain overrun
  int  load_marker = -1;                      // sums reads of the locked set through this frame
  int  back_to_back_minimum = 0;
  bit  full_readout = 1'b0;
  bit  measure = 1'b0;
  int  word_error_marker = -1;                // one wrong receive frame-lane word
  int  word_error_offset = 0;
  int  word_error_slot = -1;
  bit  word_error_sent = 1'b0;
  bit  lock_rotation = 1'b0;
  bit  bench_done = 1'b0;                     // a bench test has finished, the case may end

  task automatic read_bench();
    int    file;
    int    fields;
    int    marker;
    int    offset;
    int    slots;
    real   ppm;
    string line;
    string key;
    file = $fopen(path_of("bench.txt"), "r");
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", key) != 1 || key[0] == "#") continue;
      fields = 2;
      case (key)
        "stimulus":       ;
        "burst": begin
          fields = $sscanf(line, "%s %d %d %d %f", key, marker, offset, slots, ppm) - 3;
          burst_marker.push_back(marker);
          burst_offset.push_back(offset);
          burst_slots.push_back(slots);
          burst_ppm.push_back(ppm);
        end
        "rx_stop":        fields = $sscanf(line, "%s %d %d %d", key, stop_marker, stop_offset, stop_slots) - 2;
        "overrun_window": fields = $sscanf(line, "%s %d", key, overrun_window);
        "host_load":      fields = $sscanf(line, "%s %d", key, load_marker);
        "back_to_back":   fields = $sscanf(line, "%s %d", key, back_to_back_minimum);
        "full_readout":   full_readout = 1'b1;
        "measure":        measure = 1'b1;
        "rx_word_error":  fields = $sscanf(line, "%s %d %d", key, word_error_marker, word_error_offset) - 1;
        "lock_rotation":  lock_rotation = 1'b1;
        default:          fail_to_run({"unknown bench.txt line: ", line});
      endcase
      if (fields != 2) fail_to_run({"unparsed bench.txt line: ", line});
    end
    $fclose(file);
  endtask

  task automatic place_bench();
    bit listed;
    foreach (burst_marker[i]) begin
      if (burst_marker[i] >= rx_marker_slots.size()) fail_to_run("bench.txt: burst after the last marker");
      burst_first.push_back(rx_marker_slots[burst_marker[i]] + burst_offset[i]);
      burst_last.push_back(burst_first[i] + burst_slots[i] - 1);
    end
    if (stop_marker >= 0) begin
      if (stop_marker >= rx_marker_slots.size() || stop_slots <= 0) fail_to_run("bench.txt: bad rx_stop");
      u_rx.force_stop_first = rx_marker_slots[stop_marker] + stop_offset;
      u_rx.force_stop_last = u_rx.force_stop_first + stop_slots - 1;
    end
    if (overrun_window >= 0) begin
      listed = 1'b0;
      foreach (expected[e]) if (expected[e].seq == overrun_window && expected[e].valid != 0) listed = 1'b1;
      if (!listed) fail_to_run("bench.txt: the overrun window is not a valid window of the model");
    end
    if (load_marker >= 0 && load_marker + 1 >= rx_marker_slots.size()) fail_to_run("bench.txt: host_load after the last frame");
    if (word_error_marker >= 0) begin
      if (word_error_marker + 1 >= rx_marker_slots.size() || word_error_offset <= 0
          || rx_marker_slots[word_error_marker] + word_error_offset >= rx_marker_slots[word_error_marker + 1])
        fail_to_run("bench.txt: rx_word_error outside a frame");
      word_error_slot = rx_marker_slots[word_error_marker] + word_error_offset;
    end
    if (lock_rotation && (word_error_marker != 2 || rx_marker_slots.size() < 5))
      fail_to_run("bench.txt: lock_rotation needs the wrong word in frame 2 and four whole frames");
  endtask

  // The frame lane is held low for the eight bits of one slot, so the receiver takes 0x00, which
  // is neither SYNC nor START. It is let go after the last bit's sampling edge, because the
  // driver sets the pin again only at the next slot.
  task automatic send_word_error();
    real ui;
    wait (u_rx.slots_sent >= word_error_slot);
    if (u_rx.next_edge > $realtime) #(u_rx.next_edge - $realtime);
    ui = 1000.0 / 491.52 / (1.0 + radio_ppm * 1.0e-6);
    force u_rx.frame_raw = 1'b0;
    #(7.75 * ui);
    release u_rx.frame_raw;
    word_error_sent = 1'b1;
    $display("%t wrong frame-lane word sent in receive slot %0d", $realtime, word_error_slot);
  endtask

  task automatic run_bursts();
    foreach (burst_first[i]) begin
      wait (u_rx.slots_sent >= burst_first[i]);
      link_burst_ppm = burst_ppm[i];
      $display("%t burst of %.0f ppm on both links for %0d slots", $realtime, burst_ppm[i], burst_slots[i]);
      wait (u_rx.slots_sent > burst_last[i]);
      link_burst_ppm = 0.0;
    end
  endtask

  // HOST ACCESS
  // Every register access is a UDP request through the RGMII pins. Bench threads take the
  // host in turn, each for one short group of requests.
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_LEN = 12'h010;
  localparam logic [11:0] ADDR_MDIO_COMMAND = 12'h044;
  localparam logic [11:0] ADDR_MDIO_STATUS = 12'h048;
  localparam logic [11:0] ADDR_SET_STATE = 12'h200;
  localparam logic [11:0] ADDR_EVENT_CONTROL = 12'h310;
  localparam logic [31:0] ID_VALUE = 32'h474D5031;
  localparam logic [47:0] DEVICE_MAC = 48'h02474D500001;

  int  register_errors = 0;
  int  losses_seen = 0;
  bit  bench_busy = 1'b0;

  task automatic take_host();
    while (bench_busy) wait (!bench_busy);
    bench_busy = 1'b1;
  endtask

  task automatic give_host();
    bench_busy = 1'b0;
  endtask

  // A host-domain reset switches the events off with the other registers, so they are
  // switched on again whenever the session had to be reopened.
  task automatic events_on();
    logic [7:0] status;
    losses_seen = host.session_losses;
    host.write(ADDR_EVENT_CONTROL, 32'd3, status);
    if (status != STATUS_OK) begin
      register_errors++;
      $display("%t EVENT_CONTROL write answered %s", $realtime, status_name(status));
    end
  endtask

  task automatic after_access();
    while (host.session_losses != losses_seen) events_on();
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [7:0] status;
    host.write(address, data, status);
    after_access();
    if (status != STATUS_OK) begin
      register_errors++;
      $display("%t register write %03h = %08h answered %s", $realtime, address, data, status_name(status));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic [7:0] status);
    host.read(address, data, status);
    after_access();
  endtask

  task automatic apply_register_writes();
    wait (host_ready);
    for (int i = 0; i < write_slot.size(); i++) begin
      wait (u_rx.slots_sent > write_slot[i] || u_rx.finished);
      take_host();
      register_write(write_address[i], write_data[i]);
      give_host();
    end
  endtask

  // The host waits for the PHY reset to end, finds the device's MAC address, opens its
  // session and asks for events before the case's first register write.
  bit host_ready = 1'b0;
  bit device_found = 1'b0;

  task automatic host_setup();
    response_t response;
    wait (eth_rst_n === 1'b1);
    take_host();
    host.resolve(device_found);
    host.open_session(response);
    events_on();
    give_host();
    host_ready = 1'b1;
  endtask

  // WINDOW RECORDS AT THE SRAM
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
  int    opened_set [$];                      // every summing status write, in order
  real   opened_time [$];
  int    history_address [$];                 // every record word write, in order
  logic [35:0] history_value [$];
  real   history_time [$];

  // DRAIN OVERRUN
  // The window of an overrun closes invalid with record status bit 7, and ERROR[2] is set. Its
  // counts, sums and decisions are not compared.
  int overrun_records = 0;
  int overrun_events = 0;
  int overrun_failures = 0;

  function automatic bit overrun_record(input record_t r, input int window);
    bit ok;
    ok = r.seq == window && r.valid == 0 && r.status[1:0] == RECORD_INVALID && r.status[7];
    overrun_records++;
    if (!ok) begin
      overrun_failures++;
      $display("    overrun window %0d: record status %02h, expected invalid with bit 7", window, r.status);
    end else begin
      $display("    invalid with the drain overrun bit, as expected");
    end
    return ok;
  endfunction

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
    end else if (next_expected < expected.size() && expected[next_expected].seq == overrun_window) begin
      w = expected[next_expected];
      s.expected_index = next_expected;
      next_expected++;
      if (!overrun_record(r, w.seq)) window_failures++;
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
      opened_set.push_back(set);
      opened_time.push_back($realtime);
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
          && u_board.u_sram.written_address < 20'(RECORD_BASE + SETS * RECORD_WORDS)) begin
        history_address.push_back(int'(u_board.u_sram.written_address));
        history_value.push_back(u_board.u_sram.peek(u_board.u_sram.written_address));
        history_time.push_back($realtime);
        record_written((int'(u_board.u_sram.written_address) - RECORD_BASE) / RECORD_WORDS,
                       (int'(u_board.u_sram.written_address) - RECORD_BASE) % RECORD_WORDS);
      end
    end
  end

  // Whether a record word held the value at some time from first to last
  function automatic bit record_word_held(input int set, input int word, input logic [35:0] value, input real first,
                                          input real last);
    int  address;
    bit  held;
    address = RECORD_BASE + RECORD_WORDS * set + word;
    held = 1'b0;
    foreach (history_address[h]) begin
      if (history_address[h] != address || history_time[h] > last) continue;
      if (history_time[h] <= first) held = history_value[h] === value;
      else if (history_value[h] === value) return 1'b1;
    end
    return held;
  endfunction

  // RESET TESTS
  // One domain's reset is forced in mid-traffic. A register read reaches the device while
  // it is in reset, and the next request comes in the first cycle after the synchronized
  // reset falls: at the register bus, or at the pins for the two Ethernet domains.
  real   reset_time = -1.0;
  real   reset_end_time = -1.0;
  int    reset_slot = -1;
  string reset_domain = "";

  task automatic force_reset(input string domain, input bit on);
`ifdef TB_GATE
    fail_to_run("the netlist keeps no reset synchronizer under its RTL name, so reset tests run at RTL only");
`else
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
`endif
  endtask

  task automatic domain_edge();
    case (reset_domain)
      "ref":    @(posedge ref_clk);
      "dsp":    @(posedge dut.dsp_clk);
      "sram":   @(posedge dut.sram_pll_clk);
      "eth_tx": @(posedge dut.eth_tx_clk);
      "eth_rx": @(posedge eth_rxc);
      "rx":     @(posedge dut.rx_sclk);
      "tx":     @(posedge dut.tx_sclk);
      default:  fail_to_run({"unknown reset domain ", reset_domain});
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

  always @(negedge selected_reset) if (reset_time >= 0.0 && reset_end_time < 0.0) reset_end_time = $realtime;

  // TOTALS CUT BY THE SRAM RESET
  // The totals stream is watched where the detectors take it. The SRAM reset must land after
  // a window's start beat and before its end beat, and that end beat must never arrive. The
  // window after the cut one is then compared with the model like any other, although its
  // events come within the allowance after the reset.
  int  totals_open = -1;                      // window with a start beat and no end beat yet
  int  totals_open_values = 0;
  real totals_open_time = -1.0;
  int  cut_window = -1;                       // window streaming when sram_rst rose
  int  cut_values = 0;
  real cut_start_time = -1.0;
  bit  cut_taken = 1'b0;
  bit  cut_end_seen = 1'b0;                   // end beat of the cut window after the reset

`ifndef TB_GATE
  always @(posedge dut.dsp_clk) begin
    if (dut.totals_valid && totals_open >= 0) totals_open_values++;
    if (dut.totals_end) begin
      if (cut_taken && int'(dut.totals_window) == cut_window) cut_end_seen = 1'b1;
      totals_open = -1;
    end
    if (dut.totals_start) begin
      totals_open = int'(dut.totals_window);
      totals_open_values = 0;
      totals_open_time = $realtime;
    end
  end

  always @(posedge dut.sram_rst)
    if (reset_domain == "sram" && reset_time >= 0.0 && !cut_taken) begin
      cut_taken = 1'b1;
      cut_window = totals_open;
      cut_values = totals_open_values;
      cut_start_time = totals_open_time;
      $display("%t sram_rst asserted, %s", $realtime, cut_window >= 0
               ? $sformatf("totals of window %0d open for %.1f us, %0d values delivered", cut_window,
                           ($realtime - cut_start_time) / 1000.0, cut_values)
               : "no window's totals open");
    end
`endif

  // Window after the one that the SRAM reset cut
  function automatic bit after_cut(input int window);
    return reset_domain == "sram" && cut_window >= 0 && window == cut_window + 1;
  endfunction

  int after_cut_events = 0;
  int after_cut_results = 0;
  int after_cut_histories = 0;
  int after_cut_alarms = 0;
  int after_cut_alarms_matched = 0;
  int after_cut_failures = 0;
  real after_cut_event_time = -1.0;

  // Arrival of a request at the register bus and at the parser. Both are registered host
  // port signals, so they are sampled on the falling edge and taken on the rising edge after.
  real watch_start = 1.0e30;
  real bus_seen = -1.0;
  real parser_seen = -1.0;

  always @(negedge dut.eth_tx_clk) begin
    if ($realtime > watch_start) begin
      if (bus_seen < 0.0 && dut.bus_req) bus_seen = $realtime + 4.0;
`ifndef TB_GATE
      if (parser_seen < 0.0 && dut.u_host.u_parser.fifo_valid) parser_seen = $realtime + 4.0;
`endif
    end
  end

  task automatic watch();
    watch_start = $realtime;
    bus_seen = -1.0;
    parser_seen = -1.0;
  endtask

  logic [31:0] status_before;
  logic [31:0] status_after;
  logic [31:0] id_during;
  logic [31:0] first_data;
  logic [31:0] frame_len_after;
  logic [7:0]  during_status;
  logic [7:0]  first_status;
  logic [7:0]  frame_len_status;
  logic [15:0] first_count;
  bit          during_answered;
  bit          first_answered;
  int          first_attempts = 0;
  int          losses_before = 0;
  real         first_access_delay = -1.0;
  real         domain_period = 0.0;
  real         parse_to_bus = 0.0;

  // SNAPSHOT HELD THROUGH A DSP RESET
  // Run reset_dspsnap plays the snapshot stimulus. A manual trigger after the case's own arm
  // captures frame 1, and the DSP domain alone is reset while that capture is held. An arm and
  // a trigger written during the reset must answer err, and the capture must stay held and
  // readable. The case's later alarm triggers and re-arm are not reached, because the run ends
  // once the checks after the reset are done.
  localparam logic [11:0] ADDR_SNAPSHOT_STATE = 12'h208;
  localparam logic [11:0] ADDR_SNAPSHOT_FRAME = 12'h20C;
  localparam logic [11:0] ADDR_SNAPSHOT_WORDS = 12'h210;
  localparam int SNAPSHOT_ITEMS = 289;

  bit          snapshot_reset = 1'b0;
  int          trigger_failures = 0;
  logic [31:0] snapshot_state_before;
  logic [31:0] snapshot_state_after;
  logic [31:0] snapshot_frame_before;
  logic [31:0] snapshot_frame_after;
  logic [31:0] snapshot_words;
  logic [31:0] status_during;
  logic [7:0]  snapshot_before_status;
  logic [7:0]  snapshot_after_status;
  logic [7:0]  arm_status;
  logic [7:0]  trigger_status;
  logic [7:0]  during_read_status;
  logic [7:0]  first_block_status;
  logic [7:0]  last_block_status;
  int          block_differences = 0;
  bit          last_word_flagged = 1'b0;

  task automatic snapshot_trigger();
    logic [31:0] state;
    logic [7:0]  status;
    int          arm_slot;
    arm_slot = -1;
    foreach (write_slot[i])
      if (arm_slot < 0 && write_address[i] == ADDR_CONTROL && write_data[i][1]) arm_slot = write_slot[i];
    if (arm_slot < 0 || arm_slot >= rx_marker_slots[1]) fail_to_run("reset_dspsnap: the stimulus arms no snapshot in frame 0");
    wait (u_rx.slots_sent > arm_slot);
    state = '0;
    for (int poll = 0; poll < 20 && !state[0]; poll++) begin
      #2000;
      take_host();
      register_read(ADDR_SNAPSHOT_STATE, state, status);
      give_host();
    end
    take_host();
    register_write(ADDR_CONTROL, 32'h4);
    for (int poll = 0; poll < 10 && !(status == STATUS_OK && state[1]); poll++)
      register_read(ADDR_SNAPSHOT_STATE, state, status);
    give_host();
    $display("%t snapshot trigger written, SNAPSHOT_STATE %08h", $realtime, state);
    if (status != STATUS_OK || state[2:0] != 3'b010 || u_rx.slots_sent >= rx_marker_slots[1]) trigger_failures++;
  endtask

  // Snapshot block read, each word compared with the SRAM
  task automatic snapshot_block(input int first, output logic [7:0] status);
    response_t   response;
    logic [39:0] item;
    host.block_read(REGION_SNAPSHOT, 0, first, SNAPSHOT_ITEMS, response);
    after_access();
    status = response.status;
    if (status != STATUS_OK) return;
    if (response.value != SNAPSHOT_ITEMS || response.body_length != 16'(5 * SNAPSHOT_ITEMS)) block_differences++;
    for (int k = 0; k < SNAPSHOT_ITEMS; k++) begin
      item = host.body_word(k);
      if (item !== {4'd0, u_board.u_sram.peek(first + k)}) block_differences++;
      if (first + k == 0 && !item[32]) block_differences++;
      if (first + k == int'(snapshot_words) - 1 && item[35]) last_word_flagged = 1'b1;
    end
  endtask

  task automatic run_reset_test();
    response_t   response;
    logic [31:0] value;
    logic [7:0]  status;
    real         edge_time;
    real         arrival;
    real         release_at;
    bit          host_domain;

    host_domain = reset_domain == "eth_tx";
    wait (u_rx.slots_sent > reset_slot);
    take_host();
    host.lose_every = 0;
    register_read(ADDR_STATUS, status_before, status);
    losses_before = host.session_losses;
    if (snapshot_reset) begin
      register_read(ADDR_SNAPSHOT_STATE, snapshot_state_before, snapshot_before_status);
      register_read(ADDR_SNAPSHOT_FRAME, snapshot_frame_before, status);
      register_read(ADDR_SNAPSHOT_WORDS, snapshot_words, status);
      $display("%t before the reset: STATUS %08h, SNAPSHOT_STATE %08h, SNAPSHOT_FRAME %0d, SNAPSHOT_WORDS %0d",
               $realtime, status_before, snapshot_state_before, snapshot_frame_before, snapshot_words);
    end

    // Latency from the parser's first byte to the register bus
    watch();
    register_read(ADDR_ID, value, status);
    parse_to_bus = bus_seen - parser_seen;

    reset_time = $realtime;
    $display("%t reset of the %s domain asserted", $realtime, reset_domain);
    force_reset(reset_domain, 1'b1);
    #500;

    // Access while the domain is in reset, sent once
    host.max_attempts = 1;
    host.request(OP_READ, 32'(ADDR_ID), 32'd0, response, 1'b1);
    host.max_attempts = 8;
    during_answered = response.received;
    during_status = response.status;
    id_during = response.value;

    // Snapshot arm and trigger while the DSP domain is in reset
    if (snapshot_reset) begin
      host.write(ADDR_CONTROL, 32'h2, arm_status);
      after_access();
      host.write(ADDR_CONTROL, 32'h4, trigger_status);
      after_access();
      #2000;
      register_read(ADDR_STATUS, status_during, during_read_status);
      $display("%t during the reset: arm %s, trigger %s, STATUS %08h", $realtime, status_name(arm_status),
               status_name(trigger_status), status_during);
    end

    domain_edge();
    edge_time = $realtime;
    domain_edge();
    domain_period = $realtime - edge_time;
    edge_time = $realtime;

    // In the Ethernet domains the request's preamble starts at the first receive clock edge
    // after the release. In the others the request is already on its way and the release is
    // placed so that it reaches the register bus in the first cycle after the reset falls.
    watch();
    if (reset_domain == "eth_rx" || host_domain) begin
      force_reset(reset_domain, 1'b0);
      wait (selected_reset == 1'b0);
      if (host_domain) host.request(OP_QUERY, 32'd0, 32'd0, response);
      else host.request(OP_READ, 32'(ADDR_ID), 32'd0, response);
      first_access_delay = host.request_start - reset_end_time;
    end else begin
      fork
        host.request(OP_READ, 32'(ADDR_ID), 32'd0, response);
        begin
          // The latest release edge whose synchronized reset falls at least 4 ns before the
          // request reaches the bus; the reset falls on the second edge after the release.
          // The parser's first byte fixes that arrival exactly.
          wait (parser_seen > 0.0);
          arrival = parser_seen + parse_to_bus;
          release_at = edge_time + domain_period * $floor((arrival - 4.0 - 2.0 * domain_period - edge_time) / domain_period);
          while ($realtime < release_at - domain_period / 2.0) domain_edge();
          #0.1;
          force_reset(reset_domain, 1'b0);
        end
      join
      first_access_delay = bus_seen - reset_end_time;
    end
    first_answered = response.received;
    first_status = response.status;
    first_data = response.value;
    first_count = response.device_count;
    first_attempts = host.attempts;
    $display("%t reset of the %s domain ended, first access %.1f ns later, %0d copies, %s, value %08h",
             reset_end_time, reset_domain, first_access_delay, first_attempts, status_name(first_status), first_data);

    register_read(ADDR_STATUS, status_after, status);
    register_read(ADDR_FRAME_LEN, frame_len_after, frame_len_status);
    if (snapshot_reset) begin
      register_read(ADDR_SNAPSHOT_STATE, snapshot_state_after, snapshot_after_status);
      register_read(ADDR_SNAPSHOT_FRAME, snapshot_frame_after, status);
      snapshot_block(0, first_block_status);
      snapshot_block(snapshot_words > SNAPSHOT_ITEMS ? int'(snapshot_words) - SNAPSHOT_ITEMS : 0, last_block_status);
      $display("%t after the reset: STATUS %08h, SNAPSHOT_STATE %08h (%s), SNAPSHOT_FRAME %0d, snapshot reads %s and %s",
               $realtime, status_after, snapshot_state_after, status_name(snapshot_after_status), snapshot_frame_after,
               status_name(first_block_status), status_name(last_block_status));
    end
    host.lose_every = lose_every;
    give_host();
    if (snapshot_reset) bench_done = 1'b1;
  endtask

  // READOUT OVER ETHERNET
  // Each window-complete event starts the host's readout of that window: its record, the
  // detector results and history of both bands, and, after the lock of its set, sums blocks
  // at bins that move from window to window. Windows whose event comes while a reset is in
  // progress, or within 1.5 frames after it, are left out.
  localparam int SUM_BLOCK = 206;
  localparam int FULL_BLOCKS = (SET_VALUES + SUM_BLOCK - 1) / SUM_BLOCK;
  localparam int RECORD_ITEMS = 10;
  localparam real ALARM_LIMIT_NS = 810000.0;    // the interface note's alarm bound

  int  events_taken = 0;
  bit  event_taken [$];
  int  complete_events = 0;
  int  windows_read = 0;
  int  windows_left_out = 0;
  int  completed_windows [$];
  int  event_failures = 0;
  int  event_gaps = 0;
  int  record_failures = 0;
  int  records_compared = 0;
  int  records_replaced = 0;
  int  lock_failures = 0;
  int  sum_failures = 0;
  int  sum_blocks_compared = 0;
  int  result_failures = 0;
  int  results_compared = 0;
  int  results_replaced = 0;
  int  history_failures = 0;
  int  histories_compared = 0;
  int  alarm_failures = 0;
  int  alarms_expected = 0;
  int  alarms_matched = 0;
  real longest_alarm_ns = 0.0;
  int  sums_read = 0;
  int  sums_read_before = 0;
  int  full_windows = 0;                      // windows whose every sum was read
  real longest_readout_ns = 0.0;

  task automatic full_readout_done(input real event_time);
    real took;
    took = $realtime - event_time;
    if (sums_read - sums_read_before == SET_VALUES) full_windows++;
    sums_read_before = sums_read;
    if (took > longest_readout_ns) longest_readout_ns = took;
    $display("%t every sum of the window read, %.1f us after its window-complete event", $realtime, took / 1000.0);
  endtask

  function automatic bit completed(input int window);
    foreach (completed_windows[k]) if (completed_windows[k] == window) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit near_reset(input real when);
    return reset_time >= 0.0 && when >= reset_time
           && (reset_end_time < 0.0 || when <= reset_end_time + 1.5 * SLOT_NS * real'(frame_len));
  endfunction

  function automatic int seen_index(input int window, input int set);
    for (int i = seen.size() - 1; i >= 0; i--)
      if (seen[i].record.seq == window && seen[i].set == set) return i;
    return -1;
  endfunction

  // Expected window of a window number: by its number, or in the reset tests by the sums
  // of its record at the SRAM.
  function automatic int expected_of(input int window, input int set);
    int i;
    if (!match_by_content) begin
      foreach (expected[e])
        if (expected[e].seq == window) return e;
      return -1;
    end
    i = seen_index(window, set);
    return i < 0 ? -1 : seen[i].content_match;
  endfunction

  // The model's closing marker. A window closed at a link loss, or matched by its sums in a
  // reset test, takes the last marker before its record, which is right only within a frame.
  function automatic real closing_marker(input int window, input int set);
    int  e;
    int  i;
    real marker;
    e = match_by_content ? -1 : expected_of(window, set);
    if (e >= 0 && expected[e].close_slot >= 0) begin
      marker = u_rx.time_of_marker(expected[e].close_slot);
      if (marker >= 0.0) return marker;
    end
    i = seen_index(window, set);
    if (i < 0) return -1.0;
    marker = -1.0;
    foreach (u_rx.marker_time[m])
      if (u_rx.marker_time[m] < seen_time[i]) marker = u_rx.marker_time[m];
    return marker;
  endfunction

  // Expected flags of band b. A reset test can leave a window with the model's power sums
  // but without its reference (rx_only). Its decision then has no reference validity and no
  // PIM alarm, and its coherence sums, formed from reference sums that the model does not
  // have, are not compared.
  function automatic logic [6:0] wanted_flags(input int e, input int b, input bit rx_only);
    return rx_only ? decision_flags[2 * e + b] & 7'h1B : decision_flags[2 * e + b];
  endfunction

  // Alarm events of a window, which come before its completion
  task automatic check_alarms(input int complete_index, input int window, input int set, input int e,
                              input bit rx_only);
    logic [6:0]   flags;
    logic [127:0] body;
    int           found;
    real          latency;
    for (int b = 0; b < 2; b++) begin
      flags = wanted_flags(e, b, rx_only);
      body = {25'd0, flags, decision_ratio[2 * e + b], decision_coherence0[2 * e + b], decision_coherence1[2 * e + b]};
      if (fault == "alarm" && alarms_expected == 0) body[0] = !body[0];
      found = -1;
      for (int a = 0; a < complete_index && found < 0; a++)
        if (!event_taken[a] && host.event_type[a] == 8'(EVENT_ALARM) && host.event_window[a] == window
            && host.event_band[a] == 8'(b))
          found = a;
      if (flags[6:4] == 3'd0) begin
        if (found >= 0) begin
          event_taken[found] = 1'b1;
          alarm_failures++;
          $display("    alarm event for window %0d band %0d that the model does not raise", window, b);
        end
        continue;
      end
      alarms_expected++;
      if (found < 0) begin
        alarm_failures++;
        $display("    no alarm event for window %0d band %0d before its completion", window, b);
        continue;
      end
      event_taken[found] = 1'b1;
      latency = host.event_start[found] - closing_marker(window, set);
      if (latency > longest_alarm_ns) longest_alarm_ns = latency;
      if (rx_only) body[63:0] = host.event_body[found][63:0];
      if (host.event_body[found] !== body || latency > ALARM_LIMIT_NS) begin
        alarm_failures++;
        $display("    alarm of window %0d band %0d: body %032h expected %032h, %.1f us after the closing marker",
                 window, b, host.event_body[found], body, latency / 1000.0);
      end else begin
        alarms_matched++;
      end
    end
  endtask

  // RECORD TIME
  // A valid window closed at a marker must have its record within the alarm bound of that
  // marker, however many frames closed just before it.
  int  records_timed = 0;
  int  late_records = 0;
  real longest_record_ns = 0.0;

  task automatic time_record(input int window, input int set, input int e);
    int  i;
    real marker;
    real latency;
    if (match_by_content || expected[e].close_slot < 0) return;
    marker = u_rx.time_of_marker(expected[e].close_slot);
    i = seen_index(window, set);
    if (marker < 0.0 || i < 0) return;
    latency = seen_time[i] - marker;
    records_timed++;
    if (latency > longest_record_ns) longest_record_ns = latency;
    if (latency > ALARM_LIMIT_NS) begin
      late_records++;
      $display("    record of window %0d complete %.1f us after its closing marker", window, latency / 1000.0);
    end
  endtask

  // Status word 1 of a set with the value, written from a window's summing status write to the
  // end of a read, as its index in the record history, or -1
  function automatic int later_status(input int set, input logic [35:0] value, input real opened, input real last);
    int address;
    address = RECORD_BASE + RECORD_WORDS * set + 1;
    foreach (history_address[h])
      if (history_address[h] == address && history_time[h] >= opened && history_time[h] <= last
          && history_value[h] === value)
        return h;
    return -1;
  endfunction

  // A later window may open the set again before the host has read the record, because a record
  // read is allowed on any set. When the SRAM monitor saw such a reopening between the closing
  // status write and the end of the read, every word read must be a value that the word held
  // during the read, and the status must be the window's own or one written by a later window.
  task automatic compare_record(input int window, input int set, input bit valid, input bit ref_valid,
                                input int frames, input int ref_frames, input int segs, input int ref_segs);
    response_t   response;
    logic [35:0] word [RECORD_ITEMS];
    logic [39:0] item;
    bit          ok;
    bit          own;
    bit          reopened;
    real         reopened_time;
    int          closing;
    int          later;
    real         closed_time;
    real         read_start;
    real         read_end;
    take_host();
    read_start = $realtime;
    host.block_read(REGION_RECORD, set, 0, RECORD_ITEMS, response);
    read_end = $realtime;
    closing = seen_index(window, set);
    closed_time = closing < 0 ? read_end : seen_time[closing];
    reopened = 1'b0;
    reopened_time = read_end;
    foreach (opened_set[k])
      if (!reopened && opened_set[k] == set && opened_time[k] > closed_time && opened_time[k] <= read_end) begin
        reopened = 1'b1;
        reopened_time = opened_time[k];
      end
    ok = response.status == STATUS_OK && response.value == RECORD_ITEMS && response.body_length == 16'(5 * RECORD_ITEMS);
    for (int k = 0; k < RECORD_ITEMS; k++) begin
      item = host.body_word(k);
      word[k] = item[35:0];
      if (item[39:36] != 4'd0) ok = 1'b0;
      if (reopened ? !record_word_held(set, k, word[k], read_start, read_end)
                   : word[k] !== u_board.u_sram.peek(RECORD_BASE + RECORD_WORDS * set + k))
        ok = 1'b0;
    end
    after_access();
    give_host();
    own = word[0][31:0] == 32'(window) && word[1][1:0] == (valid ? RECORD_VALID : RECORD_INVALID)
          && (!valid || word[1][2] == ref_valid) && word[2][9:0] == 10'(frames) && word[3][9:0] == 10'(ref_frames)
          && word[4][20:0] == 21'(segs) && word[5][20:0] == 21'(ref_segs);
    later = reopened && !own ? later_status(set, word[1], reopened_time, read_end) : -1;
    records_compared++;
    if (ok && !own && later >= 0) begin
      records_replaced++;
      $display("    record of window %0d in set %0d rewritten by a later window before it was read: %09h %09h %09h %09h %09h %09h, status written at %t",
               window, set, word[0], word[1], word[2], word[3], word[4], word[5], history_time[later]);
    end else if (!(ok && own)) begin
      record_failures++;
      $display("    record of set %0d read as %s: %09h %09h %09h %09h %09h %09h%s", set, status_name(response.status),
               word[0], word[1], word[2], word[3], word[4], word[5],
               reopened ? ", set opened again before the read ended" : "");
    end
  endtask

  task automatic compare_results(input int window, input int set, input int e, input bit valid, input bit rx_only);
    logic [11:0] base;
    logic [31:0] value [7];
    logic [7:0]  status [7];
    logic [31:0] wanted [6];
    bit          ok;
    for (int b = 0; b < 2; b++) begin
      base = b == 0 ? 12'h100 : 12'h140;
      take_host();
      for (int k = 0; k < 6; k++) register_read(base + 12'h20 + 12'(4 * k), value[k], status[k]);
      register_read(base + 12'h20, value[6], status[6]);
      give_host();
      wanted[0] = 32'(window);
      wanted[1] = {25'd0, wanted_flags(e, b, rx_only)};
      wanted[2] = decision_ratio[2 * e + b];
      wanted[3] = decision_coherence0[2 * e + b];
      wanted[4] = decision_coherence1[2 * e + b];
      wanted[5] = decision_floor[2 * e + b];
      if (fault == "result" && results_compared == 0) wanted[3] ^= 32'd1;
      ok = 1'b1;
      for (int k = 0; k < 7; k++) if (status[k] != STATUS_OK) ok = 1'b0;

      // A later window's decision may have replaced the results before they were read. The
      // history entry is then compared alone.
      if (ok && value[6] != wanted[0] && seen_index(window, set) >= 0 && seen_index(window, set) < seen.size() - 1) begin
        results_replaced++;
        continue;
      end
      ok = ok && value[6] == wanted[0];
      for (int k = 0; k < (valid ? 6 : 2); k++)
        if (value[k] != wanted[k] && !(rx_only && (k == 3 || k == 4))) ok = 1'b0;
      results_compared++;
      if (!ok) begin
        result_failures++;
        $display("    band %0d results: window %0d/%0d flags %02h ratio %08h coherence %08h %08h floor %08h", b,
                 value[0], value[6], value[1], value[2], value[3], value[4], value[5]);
        $display("    model:            window %0d flags %02h ratio %08h coherence %08h %08h floor %08h",
                 wanted[0], wanted[1], wanted[2], wanted[3], wanted[4], wanted[5]);
      end
    end
  endtask

  // History entry: {4'b0, flags} then the ratio, flags [0] decided and rx-valid, [1] ref-valid,
  // [2] noise-rise alarm, [3] PIM alarm.
  task automatic compare_history(input int window, input int e, input bit valid, input bit rx_only);
    response_t   response;
    logic [6:0]  flags;
    logic [39:0] wanted;
    logic [39:0] item;
    bit          ok;
    for (int b = 0; b < 2; b++) begin
      flags = wanted_flags(e, b, rx_only);
      wanted = {4'd0, flags[5] | flags[6], flags[4], flags[2], flags[0] & flags[1], decision_ratio[2 * e + b]};
      take_host();
      host.block_read(REGION_HISTORY, b, window % 1024, 1, response);
      item = host.body_word(0);
      after_access();
      give_host();
      ok = response.status == STATUS_OK && response.value == 32'd1 && response.body_length == 16'd5
           && item[39:32] == wanted[39:32] && (!valid || item[31:0] == wanted[31:0]);
      histories_compared++;
      if (!ok) begin
        history_failures++;
        $display("    band %0d history entry %0d: %s, %010h, model %010h", b, window % 1024,
                 status_name(response.status), item, wanted);
      end
    end
  endtask

  task automatic compare_sum_blocks(input int set, input int e, input bit power_only);
    response_t   response;
    logic [31:0] state;
    logic [7:0]  status;
    logic [55:0] got;
    logic [55:0] wanted;
    int          first;
    int          count;
    int          bad;
    take_host();
    register_write(ADDR_CONTROL, 32'h8);
    register_read(ADDR_SET_STATE, state, status);
    give_host();
    if (status != STATUS_OK || state[3:2] != 2'(set)) begin
      lock_failures++;
      $display("    lock took set %0d instead of %0d (SET_STATE %08h, %s)", state[3:2], set, state, status_name(status));
      return;
    end
    for (int j = 0; j < (full_readout ? FULL_BLOCKS : sum_blocks); j++) begin
      first = VALUES * (((windows_read * sum_blocks + j) * 331 + 5) % (BINS - 15));
      count = SUM_BLOCK;
      if (full_readout) begin
        first = j * SUM_BLOCK;
        count = SET_VALUES - first < SUM_BLOCK ? SET_VALUES - first : SUM_BLOCK;
      end
      take_host();
      host.block_read(REGION_SUMS, set, first, count, response);
      bad = 0;
      for (int i = 0; i < count; i++) begin
        got = host.body_sum(i);
        wanted = expected_sums[expected[e].first_sum + first + i];
        if (fault == "readout" && sum_blocks_compared == 0 && i == 0) wanted ^= 56'h1;
        if ((!power_only || ((first + i) % VALUES) inside {0, 3, 6, 9}) && got !== wanted) bad++;
        if (got !== set_sum(set, first + i)) bad++;
      end
      after_access();
      give_host();
      sum_blocks_compared++;
      if (response.status == STATUS_OK && bad == 0) sums_read += count;
      if (response.status != STATUS_OK || response.value != count || response.body_length != 16'(7 * count)
          || bad != 0) begin
        sum_failures++;
        $display("    sums %0d to %0d of set %0d: %s, %0d differences", first, first + SUM_BLOCK - 1, set,
                 status_name(response.status), bad);
      end
    end
  endtask

  task automatic handle_complete(input int i);
    int           window;
    int           set;
    int           e;
    bit           valid;
    bit           ref_valid;
    int           frames;
    int           ref_frames;
    int           segs;
    int           ref_segs;
    bit           rx_only;
    logic [127:0] body;
    int           compared_before [4];
    int           failures_before;

    window = int'(host.event_window[i]);
    body = host.event_body[i];
    set = int'(body[121:120]);
    valid = body[112];
    ref_valid = body[113];
    frames = int'(body[105:96]);
    ref_frames = int'(body[89:80]);
    segs = int'(body[68:48]);
    ref_segs = int'(body[36:16]);
    complete_events++;
    completed_windows.push_back(window);
    if (after_cut(window)) after_cut_event_time = host.event_start[i];
    compared_before = '{results_compared, histories_compared, alarms_expected, alarms_matched};
    failures_before = event_failures + result_failures + history_failures + alarm_failures;
    $display("%t window-complete event: window %0d set %0d valid %0d ref_valid %0d frames %0d ref_frames %0d segs %0d ref_segs %0d",
             host.event_start[i], window, set, valid, ref_valid, frames, ref_frames, segs, ref_segs);

    e = expected_of(window, set);
    if (e >= 0 && expected[e].seq == overrun_window) begin
      overrun_events++;
      if (valid || body[15:0] != 16'd0) begin
        overrun_failures++;
        $display("    window-complete event of the overrun window does not say invalid");
      end
      return;
    end
    rx_only = e >= 0 && match_by_content && valid && !ref_valid && expected[e].ref_valid != 0;
    if (e >= 0) begin
      if (fault == "event" && complete_events == 1) frames++;
      if (valid != expected[e].valid[0] || (valid && !rx_only && ref_valid != expected[e].ref_valid[0])
          || frames != expected[e].frames || segs != expected[e].segs || body[15:0] != 16'd0
          || (!rx_only && (ref_frames != expected[e].ref_frames || ref_segs != expected[e].ref_segs))) begin
        event_failures++;
        $display("    event differs from the model window %0d", expected[e].seq);
      end
    end else if (!match_by_content && !(u_rx.finished && !valid)) begin
      event_failures++;
      $display("    window not in the expected list");
    end

    if (e < 0) return;
    if (near_reset(host.event_start[i]) && !after_cut(window)) begin
      windows_left_out++;
      return;
    end
    // The result registers hold the window only until the next decision, so they go first.
    // The case ends when the last window has been read, so its sums are left to the SRAM
    // comparison to keep the case short.
    if (valid) time_record(window, set, e);
    check_alarms(i, window, set, e, rx_only);
    compare_results(window, set, e, valid, rx_only);
    compare_record(window, set, valid, ref_valid, frames, ref_frames, segs, ref_segs);
    compare_history(window, e, valid, rx_only);
    if (after_cut(window)) begin
      after_cut_events += int'(valid && !rx_only);
      after_cut_results += results_compared - compared_before[0];
      after_cut_histories += histories_compared - compared_before[1];
      after_cut_alarms += alarms_expected - compared_before[2];
      after_cut_alarms_matched += alarms_matched - compared_before[3];
      after_cut_failures += event_failures + result_failures + history_failures + alarm_failures - failures_before;
    end
    // The lock-rotation test locks one set only, so its readout takes no lock.
    if (valid && !lock_rotation && (match_by_content || e != expected.size() - 1)) begin
      compare_sum_blocks(set, e, match_by_content && !ref_valid);
      if (full_readout) full_readout_done(host.event_start[i]);
    end
    windows_read++;
  endtask

  // Event sequence numbers run on from 1 after each host-domain reset.
  task automatic handle_event(input int i);
    event_taken.push_back(1'b0);
    if (host.event_sequence[i] != (i == 0 ? 32'd1 : host.event_sequence[i - 1] + 32'd1)
        && !(i > 0 && host.event_sequence[i] == 32'd1 && host.event_device_count[i] != host.event_device_count[i - 1])) begin
      event_gaps++;
      $display("%t event %0d follows event %0d", $realtime, host.event_sequence[i], i == 0 ? 0 : host.event_sequence[i - 1]);
    end
    if (host.event_type[i] == 8'(EVENT_ALARM)) begin
      $display("%t alarm event: window %0d band %0d flags %02h", host.event_start[i], host.event_window[i],
               host.event_band[i], host.event_body[i][102:96]);
    end else if (host.event_type[i] == 8'(EVENT_WINDOW_COMPLETE) && host.event_band[i] == 8'hFF) begin
      handle_complete(i);
    end else begin
      event_failures++;
      $display("%t event of type %0d band %0d", $realtime, host.event_type[i], host.event_band[i]);
    end
  endtask

  bit readout_idle = 1'b1;

  task automatic readout();
    forever begin
      wait (host.events_received > events_taken);
      readout_idle = 1'b0;
      handle_event(events_taken);
      events_taken++;
      readout_idle = host.events_received == events_taken;
    end
  endtask

  // LOCK AGAINST ROTATION
  // The host locks the set of window 0. Window 1 then closes valid and window 2 invalid, so
  // window 3 must sum into the set that is neither locked nor newest valid, which is window 2's,
  // and window 1's set stays newest until window 3 closes valid. Sets are named from the records
  // at the SRAM, and SET_STATE is read over Ethernet while window 3 sums and after it closes.
  // Window 1's set may be opened again once window 3 has closed valid, by the window that the
  // end of the stimulus cuts, so it is compared in the cycles in which window 3 opens and closes.
  int          rotation_failures = 0;
  int          rotation_steps = 0;
  logic [31:0] rotation_state_summing;
  logic [31:0] rotation_state_closed;

  task automatic rotation_check(input bit ok, input string text);
    rotation_steps++;
    if (!ok) rotation_failures++;
    $display("%t lock rotation: %s %s", $realtime, ok ? "ok  " : "MISS", text);
  endtask

  // SET_STATE: [1:0] newest valid set, [3:2] locked set, [7:5] set valid, [9:8] set being summed
  function automatic logic [9:0] set_state_fields(input int newest, input int locked, input logic [2:0] valid,
                                                  input int summing);
    return {2'(summing), valid, 1'b0, 2'(locked), 2'(newest)};
  endfunction

  task automatic lock_rotation_test();
    int          locked;
    int          newest;
    int          invalid;
    int          opened;
    int          first_open;
    int          window1;
    logic [7:0]  status;
    logic [9:0]  wanted;
    record_t     r;

    // Window 0 closed valid: lock its set before window 1 closes
    wait (seen.size() >= 1);
    locked = seen[0].set;
    rotation_check(seen[0].record.seq == 0 && seen[0].record.valid != 0 && seen[0].content_match >= 0,
                   $sformatf("window %0d closed valid=%0d in set %0d", seen[0].record.seq, seen[0].record.valid, locked));
    if (seen[0].content_match >= 0) compare_sum_blocks(locked, seen[0].content_match, 1'b0);
    rotation_check(seen.size() == 1, $sformatf("set %0d locked before window 1 closed", locked));

    // Window 1 valid, window 2 invalid by its wrong frame-lane word
    wait (seen.size() >= 3);
    newest = seen[1].set;
    invalid = seen[2].set;
    window1 = seen[1].content_match;
    rotation_check(seen[1].record.seq == 1 && seen[1].record.valid != 0 && window1 >= 0 && newest != locked,
                   $sformatf("window %0d closed valid=%0d in set %0d", seen[1].record.seq, seen[1].record.valid, newest));
    rotation_check(seen[2].record.seq == 2 && seen[2].record.valid == 0 && seen[2].record.status[4]
                   && invalid != locked && invalid != newest,
                   $sformatf("window %0d closed invalid in set %0d, record status %02h", seen[2].record.seq, invalid,
                             seen[2].record.status));

    // Window 3 opens a set: SET_STATE is read at once, while it sums
    first_open = opened_set.size();
    wait (opened_set.size() > first_open);
    opened = opened_set[first_open];
    r = read_record(newest);
    rotation_check(r.seq == 1 && r.valid != 0 && window1 >= 0
                   && compare_sums(newest, expected[window1].first_sum, 1'b1) == 0,
                   $sformatf("set %0d holds window %0d, valid=%0d, as window 3 opens", newest, r.seq, r.valid));
    take_host();
    host.lose_every = 0;
    register_read(ADDR_SET_STATE, rotation_state_summing, status);
    host.lose_every = lose_every;
    give_host();
    wanted = set_state_fields(newest, locked, 3'((1 << locked) | (1 << newest)), invalid);
    rotation_check(opened == invalid, $sformatf("window 3 opened set %0d, the set neither locked nor newest is %0d",
                                                opened, invalid));
    rotation_check(status == STATUS_OK && rotation_state_summing[9:0] == wanted,
                   $sformatf("SET_STATE %08h (%s) while window 3 sums, wanted %03h in bits 9 to 0", rotation_state_summing,
                             status_name(status), wanted));

    // Window 3 closes valid in that set, and the sets of windows 0 and 1 are untouched
    wait (seen.size() >= 4);
    rotation_check(seen[3].record.seq == 3 && seen[3].record.valid != 0 && seen[3].set == opened
                   && seen[3].content_match >= 0,
                   $sformatf("window %0d closed valid=%0d in set %0d", seen[3].record.seq, seen[3].record.valid,
                             seen[3].set));
    r = read_record(locked);
    rotation_check(r.seq == 0 && r.valid != 0 && seen[0].content_match >= 0
                   && compare_sums(locked, expected[seen[0].content_match].first_sum, 1'b1) == 0,
                   $sformatf("locked set %0d still holds window %0d, valid=%0d", locked, r.seq, r.valid));
    r = read_record(newest);
    rotation_check(r.seq == 1 && r.valid != 0 && window1 >= 0
                   && compare_sums(newest, expected[window1].first_sum, 1'b1) == 0,
                   $sformatf("set %0d holds window %0d, valid=%0d, as window 3 closes", newest, r.seq, r.valid));
    take_host();
    register_read(ADDR_SET_STATE, rotation_state_closed, status);
    give_host();
    wanted = set_state_fields(invalid, locked, 3'((1 << locked) | (1 << invalid)), 0);
    rotation_check(status == STATUS_OK && rotation_state_closed[3:0] == wanted[3:0]
                   && (rotation_state_closed[7:5] & wanted[7:5]) == wanted[7:5],
                   $sformatf("SET_STATE %08h (%s) after window 3, wanted newest %0d, locked %0d, both valid",
                             rotation_state_closed, status_name(status), invalid, locked));

    // The readout of window 3 ends the test
    for (int waited = 0; waited < 1000 && !(completed(3) && readout_idle); waited++) #1000;
    bench_done = 1'b1;
  endtask

  // PHY MANAGEMENT AND BLOCK READ LIMITS
  // MDIO_COMMAND: [15:0] write data, [20:16] register, [25:21] PHY address, [26] read.
  // MDIO_STATUS: [15:0] read data, [16] busy.
  int mdio_failures = 0;
  int limit_failures = 0;

  task automatic mdio_idle(output logic [31:0] value, output bit ok);
    logic [7:0] status;
    real        deadline;
    deadline = $realtime + 100000.0;
    ok = 1'b0;
    do begin
      #2000;
      register_read(ADDR_MDIO_STATUS, value, status);
      ok = status == STATUS_OK && !value[16];
    end while (!ok && $realtime < deadline);
  endtask

  task automatic mdio_transaction(input bit read_access, input logic [4:0] phy, input logic [4:0] register,
                                  input logic [15:0] data, output logic [15:0] result, output bit ok);
    logic [31:0] value;
    register_write(ADDR_MDIO_COMMAND, {5'd0, read_access, phy, register, data});
    mdio_idle(value, ok);
    result = value[15:0];
  endtask

  task automatic mdio_test();
    logic [31:0] value;
    logic [15:0] result;
    logic [15:0] wanted;
    logic [7:0]  status;
    bit          ok;
    int          reads_before;
    int          writes_before;
    take_host();
    reads_before = u_phy.reads;
    writes_before = u_phy.writes;

    // Write, then a second command while it runs
    register_write(ADDR_MDIO_COMMAND, {5'd0, 1'b0, PHY_ADDRESS, 5'd4, 16'h0DE1});
    host.write(ADDR_MDIO_COMMAND, {5'd0, 1'b1, PHY_ADDRESS, 5'd0, 16'h0}, status);
    after_access();
    if (status != STATUS_BUS_ERROR) begin
      mdio_failures++;
      $display("%t MDIO command while busy answered %s", $realtime, status_name(status));
    end
    mdio_idle(value, ok);
    if (!ok) begin
      mdio_failures++;
      $display("%t MDIO write still busy", $realtime);
    end
    mdio_transaction(1'b1, PHY_ADDRESS, 5'd4, 16'h0, result, ok);
    wanted = fault == "mdio" ? 16'h0DE0 : 16'h0DE1;
    if (!ok || result != wanted || u_phy.registers[4] != 16'h0DE1) begin
      mdio_failures++;
      $display("%t MDIO register 4 written 0DE1, PHY holds %04h, read back %04h", $realtime, u_phy.registers[4], result);
    end
    mdio_transaction(1'b1, PHY_ADDRESS, 5'd2, 16'h0, result, ok);
    if (!ok || result != u_phy.registers[2]) begin
      mdio_failures++;
      $display("%t MDIO identifier read as %04h", $realtime, result);
    end
    mdio_transaction(1'b1, PHY_ADDRESS + 5'd6, 5'd2, 16'h0, result, ok);
    if (!ok || result != 16'hFFFF) begin
      mdio_failures++;
      $display("%t MDIO read of an absent PHY gave %04h", $realtime, result);
    end
    if (u_phy.reads != reads_before + 2 || u_phy.writes != writes_before + 1 || u_phy.frames_for_others != 1) begin
      mdio_failures++;
      $display("%t PHY saw %0d reads, %0d writes, %0d frames for others", $realtime, u_phy.reads - reads_before,
               u_phy.writes - writes_before, u_phy.frames_for_others);
    end
    give_host();
  endtask

  task automatic limits_test();
    response_t response;
    take_host();
    host.block_read(REGION_SNAPSHOT, 0, 0, 1, response);
    if (response.status != STATUS_NOT_HELD || response.body_length != 0) begin
      limit_failures++;
      $display("%t snapshot read without a held snapshot answered %s", $realtime, status_name(response.status));
    end
    host.block_read(REGION_SUMS, 0, 0, SUM_BLOCK + 1, response);
    if (response.status != STATUS_RANGE) begin
      limit_failures++;
      $display("%t sums block of %0d items answered %s", $realtime, SUM_BLOCK + 1, status_name(response.status));
    end
    host.block_read(REGION_HISTORY, 2, 0, 1, response);
    if (response.status != STATUS_RANGE) begin
      limit_failures++;
      $display("%t history block of band 2 answered %s", $realtime, status_name(response.status));
    end
    after_access();
    give_host();
  endtask

  // ALIGNER ISSUE SPACING
  // The aligner issues at most one vector every two DSP cycles. A word at its input in the cycle
  // after a pop shows that the receive FIFO's read side had the next word ready at once. Both
  // are sampled on the falling edge. The netlist keeps no aligner ports, so this runs at RTL only.
  int issue_spacing = 2;
  int issue_gap = 1000;
  int issue_violations = 0;
  int vectors_issued = 0;
  int back_to_back = 0;
  bit popped_last = 1'b0;

`ifndef TB_GATE
  always @(negedge dut.dsp_clk) begin
    if (dut.u_dsp.u_aligner.rst) begin
      issue_gap = 1000;
      popped_last = 1'b0;
    end else begin
      if (popped_last && dut.u_dsp.u_aligner.rx_valid) back_to_back++;
      popped_last = dut.u_dsp.u_aligner.rx_valid && dut.u_dsp.u_aligner.rx_ready;
      if (dut.u_dsp.u_aligner.out_valid) begin
        vectors_issued++;
        if (issue_gap < issue_spacing) begin
          issue_violations++;
          if (issue_violations <= 5) $display("%t aligner vectors %0d DSP cycles apart", $realtime, issue_gap);
        end
        issue_gap = 1;
      end else if (issue_gap < 1000) begin
        issue_gap++;
      end
    end
  end
`endif

  // HOST LOAD ON THE SRAM
  // Sums block reads of the locked set, one after the other, from one marker to the next.
  int load_blocks = 0;
  int load_failures = 0;

  task automatic host_load();
    response_t   response;
    logic [31:0] state;
    logic [7:0]  status;
    wait (u_rx.slots_sent > rx_marker_slots[load_marker]);
    $display("%t host load on the SRAM starts", $realtime);
    while (u_rx.slots_sent <= rx_marker_slots[load_marker + 1]) begin
      take_host();
      register_read(ADDR_SET_STATE, state, status);
      if (status == STATUS_OK && state[3:2] != 2'd3) begin
        host.block_read(REGION_SUMS, state[3:2], VALUES * ((load_blocks * 37) % (BINS - 15)), SUM_BLOCK, response);
        after_access();
        if (response.status == STATUS_OK) load_blocks++;
        else load_failures++;
      end else begin
        load_failures++;
      end
      give_host();
    end
    $display("%t host load ends: %0d sums blocks read, %0d failures", $realtime, load_blocks, load_failures);
  endtask

  // FULL-LENGTH FIGURES
  // Per frame, from one receive marker sent to the next: the busy fraction counted in the SRAM
  // model, and the bytes that the device sends at the RGMII pins. A byte is an eth_txc cycle
  // with eth_tx_ctl high 2 ns after the rising edge, where the PHY samples it, and each datagram
  // is also charged the 12-byte minimum gap.
  real busy_limit = 0.70;
  real readout_limit_mbps = 100.0;
  real alarm_limit_frames = 1.0;
  longint unsigned device_bytes = 0;
  longint unsigned device_datagrams = 0;
  bit              transmit_last = 1'b0;
  logic            eth_txc_late;

  assign #(2.0) eth_txc_late = eth_txc;

  always @(posedge eth_txc_late) begin
    if (eth_tx_ctl === 1'b1) begin
      device_bytes++;
      if (!transmit_last) device_datagrams++;
    end
    transmit_last = eth_tx_ctl === 1'b1;
  end

  real             mark_time [$];
  longint unsigned mark_edges [$];
  longint unsigned mark_busy [$];
  longint unsigned mark_bytes [$];
  longint unsigned mark_datagrams [$];

  task automatic sample_frames();
    int markers;
    markers = 0;
    forever begin
      wait (u_rx.markers_sent > markers);
      markers++;
      mark_time.push_back($realtime);
      mark_edges.push_back(u_board.u_sram.edges);
      mark_busy.push_back(u_board.u_sram.busy_edges());
      mark_bytes.push_back(device_bytes);
      mark_datagrams.push_back(device_datagrams);
      if (measure && markers > 1) begin
        $display("%t frame %0d: %0d SRAM edges, %0d busy, %0d device bytes in %0d datagrams", $realtime, markers - 2,
                 mark_edges[markers - 1] - mark_edges[markers - 2], mark_busy[markers - 1] - mark_busy[markers - 2],
                 mark_bytes[markers - 1] - mark_bytes[markers - 2], mark_datagrams[markers - 1] - mark_datagrams[markers - 2]);
        $fflush();
      end
    end
  endtask

  task automatic report_figures();
    real busy;
    real rate;
    real period;
    real busiest;
    real fastest;
    real shortest_frame;
    int  frames;
    int  unmeasured;
    busiest = 0.0;
    fastest = 0.0;
    shortest_frame = 1.0e30;
    frames = 0;
    unmeasured = 0;
    $display("frame  length us  SRAM edges  busy %%  device bytes  datagrams  Mb/s");
    for (int k = 0; k + 1 < mark_time.size(); k++) begin
      period = mark_time[k + 1] - mark_time[k];
      if (period <= 0.0 || mark_edges[k + 1] == mark_edges[k]) begin
        unmeasured++;
        continue;
      end
      busy = real'(mark_busy[k + 1] - mark_busy[k]) / real'(mark_edges[k + 1] - mark_edges[k]);
      rate = 8.0e3 * real'((mark_bytes[k + 1] - mark_bytes[k]) + 12 * (mark_datagrams[k + 1] - mark_datagrams[k])) / period;
      $display("%5d  %9.1f  %10d  %6.2f  %12d  %9d  %5.1f", k, period / 1000.0, mark_edges[k + 1] - mark_edges[k],
               100.0 * busy, mark_bytes[k + 1] - mark_bytes[k], mark_datagrams[k + 1] - mark_datagrams[k], rate);
      if (busy > busiest) busiest = busy;
      if (rate > fastest) fastest = rate;
      if (period < shortest_frame) shortest_frame = period;
      frames++;
    end
    $display("whole run: SRAM busy %.2f%% of %0d edges, device sent %0d bytes in %0d datagrams",
             u_board.u_sram.edges == 0 ? 0.0 : 100.0 * real'(u_board.u_sram.busy_edges()) / real'(u_board.u_sram.edges),
             u_board.u_sram.edges, device_bytes, device_datagrams);
    check("SRAM busy below the limit in every frame", frames > 0 && unmeasured == 0 && busiest < busy_limit,
          $sformatf("(%0d frames, busiest %.2f%%, limit %.0f%%)", frames, 100.0 * busiest, 100.0 * busy_limit));
    check("host readout at the RGMII pins below the limit in every frame",
          frames > 0 && unmeasured == 0 && fastest < readout_limit_mbps,
          $sformatf("(%0d frames, highest %.1f Mb/s, limit %.0f Mb/s)", frames, fastest, readout_limit_mbps));
    check("alarm at the RGMII pins within the limit after its closing marker",
          frames > 0 && alarms_matched > 0 && alarms_matched == alarms_expected
          && longest_alarm_ns < alarm_limit_frames * shortest_frame,
          $sformatf("(%0d alarms, longest %.1f us, limit %.2f frames of %.1f us)", alarms_matched,
                    longest_alarm_ns / 1000.0, alarm_limit_frames, shortest_frame / 1000.0));
  endtask

  // RUN
  real end_time;
  real r1_close_time;
  real r1_frame_time;
  int  record_after_close;

  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] errors;
    logic [7:0]  status_status;
    logic [7:0]  errors_status;
    int          missing;
    int          unmatched_alarms;
    string       verdict;

    $display("%t end of case %s", $realtime, case_name);
    take_host();
    register_read(ADDR_STATUS, status, status_status);
    register_read(ADDR_ERROR, errors, errors_status);
    give_host();
    u_board.u_sram.summary();
    $display("rx link: %0d slots, %0d stopped, %0d markers, ppm %.1f to %.1f", u_rx.slots_sent,
             u_rx.slots_stopped, u_rx.markers_sent, u_rx.lowest_ppm, u_rx.highest_ppm);
    $display("tx link: %0d slots, %0d stopped, %0d markers", u_tx.slots_sent, u_tx.slots_stopped,
             u_tx.markers_sent);
    $display("host: %0d requests, %0d copies resent, %0d responses lost, %0d late copies, %0d sessions, longest response %.1f us",
             host.requests, host.resends, host.responses_lost, host.late_copies, host.sessions_opened,
             host.longest_response_ns / 1000.0);
    $display("host: %0d events, %0d windows read, %0d left out near the reset, %0d result reads replaced, longest alarm %.1f us after its marker",
             host.events_received, windows_read, windows_left_out, results_replaced, longest_alarm_ns / 1000.0);
    $display("STATUS %08h ERROR %08h", status, errors);

    missing = 0;
    if (!match_by_content)
      foreach (expected[e]) begin
        int i;
        i = -1;
        foreach (seen[k]) if (seen[k].record.seq == expected[e].seq) i = k;
        if (!completed(expected[e].seq) && !(i >= 0 && near_reset(seen_time[i]))) begin
          missing++;
          $display("  no window-complete event for window %0d", expected[e].seq);
        end
      end
    unmatched_alarms = 0;
    foreach (event_taken[a])
      if (!event_taken[a] && host.event_type[a] == 8'(EVENT_ALARM)
          && !(near_reset(host.event_start[a]) && !after_cut(int'(host.event_window[a])))) begin
        unmatched_alarms++;
        $display("  alarm event of window %0d band %0d matches no expected alarm", host.event_window[a], host.event_band[a]);
      end

    check("SRAM pins: setup, hold, contention, protocol, clock and unknown", u_board.u_sram.errors == 0,
          $sformatf("(%0d errors)", u_board.u_sram.errors));
    check("link files played", u_rx.errors == 0 && u_tx.errors == 0 && u_rx.slots_sent > 0
          && ((u_rx.finished && u_tx.finished) || bench_done),
          (u_rx.finished && u_tx.finished) ? "" : $sformatf("(ended after the bench test, %0d receive slots)", u_rx.slots_sent));
    check("host: ARP, framing, FCS, headers and responses", host.errors == 0 && device_found
          && host.device_mac == DEVICE_MAC, $sformatf("(%0d errors, MAC %012h)", host.errors, host.device_mac));
    check("register writes accepted", register_errors == 0, $sformatf("(%0d refused)", register_errors));
    check("records match the expected windows", window_failures == 0,
          $sformatf("(%0d failures)", window_failures));
    check("window-complete events match the model", event_failures == 0 && complete_events > 0,
          $sformatf("(%0d events, %0d failures)", complete_events, event_failures));
    check("event sequence without gaps", event_gaps == 0, $sformatf("(%0d gaps)", event_gaps));
    check("window records read over Ethernet", record_failures == 0 && records_compared > 0,
          $sformatf("(%0d read, %0d rewritten by a later window, %0d failures)", records_compared, records_replaced,
                    record_failures));
    check("lock takes the set of the closed window", lock_failures == 0, $sformatf("(%0d failures)", lock_failures));
    check("window sums read over Ethernet", sum_failures == 0 && sum_blocks_compared > 0,
          $sformatf("(%0d blocks of %0d, %0d failures)", sum_blocks_compared, SUM_BLOCK, sum_failures));
    check("detector results match the model", result_failures == 0 && results_compared > 0,
          $sformatf("(%0d compared, %0d failures)", results_compared, result_failures));
    check("detector history read over Ethernet", history_failures == 0 && histories_compared > 0,
          $sformatf("(%0d compared, %0d failures)", histories_compared, history_failures));
    check("alarm events match the model within 0.81 ms of the closing marker",
          alarm_failures == 0 && unmatched_alarms == 0 && alarms_matched == alarms_expected,
          $sformatf("(%0d of %0d, %0d failures, %0d unmatched, longest %.1f us)", alarms_matched, alarms_expected,
                    alarm_failures, unmatched_alarms, longest_alarm_ns / 1000.0));

    if (!match_by_content) begin
      check("every expected window seen", next_expected == expected.size(),
            $sformatf("(%0d of %0d)", next_expected, expected.size()));
      check("every expected window has its event", missing == 0, $sformatf("(%0d missing)", missing));
      check("records of valid windows within 0.81 ms of their closing marker", records_timed > 0 && late_records == 0,
            $sformatf("(%0d timed, %0d late, longest %.1f us)", records_timed, late_records, longest_record_ns / 1000.0));
      check(overrun_window >= 0 ? "error register holds the drain overrun alone" : "error register clear",
            errors_status == STATUS_OK && errors[4:0] == (overrun_window >= 0 ? 5'b00100 : 5'b0),
            $sformatf("(ERROR %08h)", errors));
    end

    // R5: the window of a drain overrun closes invalid and flagged
    if (overrun_window >= 0)
      check("R5: drain overrun window closes invalid with record bit 7 and an invalid event",
            overrun_records == 1 && overrun_events == 1 && overrun_failures == 0,
            $sformatf("(window %0d, %0d records, %0d events, %0d failures)", overrun_window, overrun_records,
                      overrun_events, overrun_failures));
    if (word_error_marker >= 0)
      check("wrong frame-lane word sent", word_error_sent, $sformatf("(receive slot %0d)", word_error_slot));
    if (lock_rotation)
      check("lock against rotation: the next window sums into the set neither locked nor newest valid",
            rotation_failures == 0 && rotation_steps == 11,
            $sformatf("(%0d of 11 steps reached, %0d failures)", rotation_steps, rotation_failures));
    if (load_marker >= 0)
      check("host load ran through the frame", load_blocks > 0 && load_failures == 0,
            $sformatf("(%0d sums blocks, %0d failures)", load_blocks, load_failures));

`ifndef TB_GATE
    // A4: vectors at most one every two DSP cycles, with words ready back to back
    check("A4: aligner issues at most one vector every two DSP cycles", vectors_issued > 0 && issue_violations == 0,
          $sformatf("(%0d vectors, %0d closer than %0d cycles)", vectors_issued, issue_violations, issue_spacing));
    if (back_to_back_minimum > 0)
      check("A4: receive words ready in the cycle after a pop", back_to_back >= back_to_back_minimum,
            $sformatf("(%0d pops, at least %0d wanted)", back_to_back, back_to_back_minimum));
`endif

    if (full_readout)
      check("every sum of every window but the last read over Ethernet within one frame of its event",
            full_windows == expected.size() - 1 && full_windows > 0 && longest_readout_ns < SLOT_NS * real'(frame_len),
            $sformatf("(%0d of %0d windows, longest %.1f us)", full_windows, expected.size() - 1,
                      longest_readout_ns / 1000.0));
    if (measure) report_figures();

    if (case_name == "basic1") begin
      check("MDIO write, read, identifier and absent PHY through MDIO_COMMAND and MDIO_STATUS",
            mdio_failures == 0 && u_phy.errors == 0, $sformatf("(%0d failures, %0d PHY errors)", mdio_failures, u_phy.errors));
      check("block reads outside their limits", limit_failures == 0, $sformatf("(%0d failures)", limit_failures));
    end

    // R1: the window closed just before a receive outage reaches the host within one frame
    if (case_name == "rxdrop") begin
      int closed;
      int first_event;
      real event_time;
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
      closed = record_after_close >= 0 ? seen[record_after_close].record.seq : -1;
      first_event = -1;
      foreach (host.event_window[i])
        if (first_event < 0 && host.event_window[i] == closed && host.event_start[i] > r1_close_time) first_event = i;
      event_time = first_event >= 0 ? host.event_start[first_event] - r1_close_time : -1.0;
      check("R1: outage found after a closing marker", r1_close_time > 0.0);
      check("R1: first event of the window at the RGMII pins within one frame of its closing marker",
            record_after_close >= 0 && seen[record_after_close].record.valid != 0 && first_event >= 0
            && event_time <= r1_frame_time,
            first_event >= 0 ? $sformatf("(window %0d, %.1f us after the marker, frame %.1f us)", closed,
                                         event_time / 1000.0, r1_frame_time / 1000.0)
                             : "(no event after the marker)");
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
        if (seen[i].expected_index < 0) continue;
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
      real first_limit;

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

      // The access lands in the first cycle of the slower of the domain's clock and eth_tx_clk.
      first_limit = (domain_period > 8.0 ? domain_period : 8.0) + 8.0;
      if (fault == "reset") first_data = ~first_data;
      check("access during the reset", (reset_domain == "eth_tx" || reset_domain == "eth_rx")
                                        ? !during_answered
                                        : (during_answered && during_status == STATUS_OK && id_during == ID_VALUE),
            $sformatf("(%s, data %08h)", status_name(during_status), id_during));
      case (reset_domain)
        "eth_tx":
          check("access in the first cycle after the reset", first_answered && first_status == STATUS_OK
                && first_count == status_before[31:16] + 16'd1 && first_data == 32'd0 && first_attempts == 1
                && first_access_delay >= 0.0 && first_access_delay <= first_limit,
                $sformatf("(query preamble %.1f ns after the release, %0d copies, %s, count %0d, last %0d)",
                          first_access_delay, first_attempts, status_name(first_status), first_count, first_data));
        "eth_rx":
          check("access in the first cycle after the reset", first_answered && first_status == STATUS_OK
                && first_data == ID_VALUE && first_attempts == 1 && first_access_delay >= 0.0 && first_access_delay <= first_limit,
                $sformatf("(preamble %.1f ns after the release, %0d copies, %s, data %08h)", first_access_delay,
                          first_attempts, status_name(first_status), first_data));
        default:
          check("access in the first cycle after the reset", first_answered && first_status == STATUS_OK
                && first_data == ID_VALUE && first_attempts == 1 && first_access_delay > 0.0 && first_access_delay <= first_limit,
                $sformatf("(bus request %.1f ns after the release, clock period %.2f ns, %0d copies, %s, data %08h)",
                          first_access_delay, domain_period, first_attempts, status_name(first_status), first_data));
      endcase
      // The snapshot run ends before windows resume, which reset_dsp checks.
      if (!snapshot_reset)
        check("valid windows resume within two frames", first_valid_after >= 0
              && first_valid_after <= affected_window + 2,
              $sformatf("(window %0d cut, first valid window after the reset %0d)", affected_window, first_valid_after));
      if (snapshot_reset) begin
        check("snapshot triggered after the case's arm, before frame 1", trigger_failures == 0);
        check("snapshot held before the DSP reset", snapshot_before_status == STATUS_OK && snapshot_state_before[4]
              && status_before[7] && snapshot_words > SNAPSHOT_ITEMS,
              $sformatf("(SNAPSHOT_STATE %08h, STATUS %08h, %0d words)", snapshot_state_before, status_before,
                        snapshot_words));
        check("snapshot arm during the DSP reset answers err", arm_status == STATUS_BUS_ERROR,
              $sformatf("(%s)", status_name(arm_status)));
        check("snapshot trigger during the DSP reset answers err", trigger_status == STATUS_BUS_ERROR,
              $sformatf("(%s)", status_name(trigger_status)));
        check("snapshot still held during and after the DSP reset", during_read_status == STATUS_OK
              && status_during[7] && status_after[7] && snapshot_after_status == STATUS_OK && snapshot_state_after[4]
              && snapshot_state_after[2:0] == 3'b000,
              $sformatf("(STATUS %08h during, %08h after, SNAPSHOT_STATE %08h)", status_during, status_after,
                        snapshot_state_after));
        check("held snapshot read over Ethernet after the DSP reset", first_block_status == STATUS_OK
              && last_block_status == STATUS_OK && block_differences == 0 && last_word_flagged,
              $sformatf("(first and last %0d words: %s and %s, %0d differences from the SRAM, last word flagged %0d)",
                        SNAPSHOT_ITEMS, status_name(first_block_status), status_name(last_block_status),
                        block_differences, last_word_flagged));
      end
      case (reset_domain)
        "eth_tx": begin
          check("host reset count steps by one", status_after[31:16] == status_before[31:16] + 16'd1,
                $sformatf("(%0d then %0d)", status_before[31:16], status_after[31:16]));
          check("session closed by the reset and opened again", host.session_losses == losses_before + 1
                && status_after[8] == 1'b1, $sformatf("(%0d refusals, STATUS %08h)", host.session_losses - losses_before,
                                                    status_after));
          check("pending settings back to defaults", frame_len_status == STATUS_OK && frame_len_after == 32'd614400,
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

      // SRAM reset inside a window's totals
      if (reset_domain == "sram") begin
        string cut_detail;
        string end_beat;
        end_beat = "never seen";
        if (cut_end_seen) end_beat = "seen after the reset";
        if (cut_window >= 0)
          cut_detail = $sformatf("(window %0d, start beat %.1f us before sram_rst, %0d of %0d values, end beat %s)",
                                 cut_window, (reset_time - cut_start_time) / 1000.0, cut_values, SET_VALUES, end_beat);
        else if (cut_taken)
          cut_detail = "(no window's totals open when sram_rst rose)";
        else
          cut_detail = "(sram_rst never rose)";
        check("SRAM reset lands while a window's totals stream to the detectors",
              cut_window >= 0 && !cut_end_seen && affected_window >= 0 && cut_window == expected[affected_window].seq,
              cut_detail);
        check("window after the cut one decided as the model: results, history and alarm events",
              after_cut_events == 1 && after_cut_results == 2 && after_cut_histories == 2
              && after_cut_alarms_matched == after_cut_alarms && after_cut_failures == 0,
              after_cut_event_time < 0.0 ? "(no event of the window after a cut window)"
              : $sformatf("(window %0d, event %.1f us after the reset ended, %0d results, %0d history entries, %0d of %0d alarms, %0d failures)",
                          cut_window + 1, (after_cut_event_time - reset_end_time) / 1000.0, after_cut_results,
                          after_cut_histories, after_cut_alarms_matched, after_cut_alarms, after_cut_failures));
      end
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
    void'($value$plusargs("sum_blocks=%d", sum_blocks));
    void'($value$plusargs("lose_every=%d", lose_every));
    void'($value$plusargs("busy_limit=%f", busy_limit));
    void'($value$plusargs("readout_limit_mbps=%f", readout_limit_mbps));
    void'($value$plusargs("alarm_limit_frames=%f", alarm_limit_frames));
    if ($test$plusargs("measure")) measure = 1'b1;
    void'($value$plusargs("back_to_back=%d", back_to_back_minimum));
    stimulus_name = case_name;
    if ($value$plusargs("reset=%s", reset_domain)) begin
      stimulus_name = "basic1";
      case_name = {"reset_", reset_domain};
      if (reset_domain == "dspsnap") begin
        stimulus_name = "snapshot";
        reset_domain = "dsp";
        snapshot_reset = 1'b1;
      end
      match_by_content = !(reset_domain == "eth_tx" || reset_domain == "eth_rx");
    end
    void'($value$plusargs("stimulus=%s", stimulus_name));

    // Drift settings of this seed, all inside +-100 ppm
    radio_ppm_centre = (seed % 2 == 0) ? -60.0 : 60.0;
    ref_ppm_centre = -radio_ppm_centre * 0.6;
    eth_ppm_centre = ((seed * 37) % 101) - 50.0;
    drift_period_us = 900.0 + 150.0 * (seed % 5);
    $display("case %s (stimulus %s) seed %0d: radio %.0f ppm, ref_clk %.0f ppm, eth_rxc %.0f ppm, swing %.0f ppm",
             case_name, stimulus_name, seed, radio_ppm_centre, ref_ppm_centre, eth_ppm_centre, drift_swing);

    // The bench's network delivers or loses a datagram at once, so its datagram lifetime is
    // zero and a reopened session need not wait.
    host.lifetime_ns = 0.0;
    host.lose_every = lose_every;
    host.session_base = 32'h5E550000 + 32'(seed << 8);
    void'($value$plusargs("host_version=%d", host.version));
    host.trace = $test$plusargs("host_trace");

    read_case();
    read_registers();
    read_expected();
    read_decisions();
    scan_link("rx.txt", 1'b1);
    scan_link("tx.txt", 1'b0);
    read_bench();
    if (lock_rotation) match_by_content = 1'b1;
    if ($value$plusargs("fault=%s", fault)) begin
      $display("fault %s", fault);
      case (fault)
        "sum":    expected_sums[3 * VALUES + 1] = expected_sums[3 * VALUES + 1] ^ 56'h1;
        "field":  expected[0].ref_segs = expected[0].ref_segs + 1;
        "window": expected.push_back(expected[expected.size() - 1]);
        "r1", "r3", "reset", "cut", "alarm", "readout", "result", "event", "mdio": ;
        "a4":       issue_spacing = 3;
        "overrun":  overrun_window++;
        default:  fail_to_run({"unknown fault ", fault});
      endcase
    end
    place_bench();
    $display("%0d expected windows, %0d register writes, %0d receive markers", expected.size(),
             write_slot.size(), rx_marker_slots.size());
    if (reset_domain != "") begin
      if (rx_marker_slots.size() < 4) fail_to_run("reset stimulus has fewer than four markers");
      // The SRAM reset is placed inside the drain of the window that closed at the third marker,
      // and the snapshot's DSP reset 16,384 samples after the end of the captured frame 1. Fault
      // cut moves the SRAM reset before that marker, where no totals stream.
      reset_slot = rx_marker_slots[2] + (reset_domain == "sram" ? 6144 : snapshot_reset ? 16384 : frame_len / 2);
      if (fault == "cut") reset_slot = rx_marker_slots[2] - 2048;
      void'($value$plusargs("reset_slot=%d", reset_slot));
    end

    // Board reset, then both links start with their own phases
    #1000;
    rst_n = 1'b1;
    fork
      u_rx.play(path_of("rx.txt"), 9000.0 + 0.37 * (seed % 7));
      u_tx.play(path_of("tx.txt"), 9000.0 + 1.13 * (seed % 5) + 0.61);
      host_setup();
      apply_register_writes();
      readout();
      run_bursts();
      sample_frames();
    join_none
    if (load_marker >= 0) fork
      host_load();
    join_none
    if (case_name == "basic1") fork
      begin
        wait (host_ready && write_slot.size() > 0 && u_rx.slots_sent > write_slot[write_slot.size() - 1]);
        #20000;
        mdio_test();
        limits_test();
      end
    join_none
    if (reset_domain != "") fork
      run_reset_test();
    join_none
    if (snapshot_reset) fork
      snapshot_trigger();
    join_none
    if (word_error_slot >= 0) fork
      send_word_error();
    join_none
    if (lock_rotation) fork
      lock_rotation_test();
    join_none

    // The last windows drain after the links stop, so the wait allows three short frames.
    // The readout of the last window then finishes. A bench test that has finished ends the
    // case at once, even before the links have played their files.
    wait ((u_rx.finished && u_tx.finished) || bench_done);
    end_time = $realtime;
    while (!bench_done
           && (match_by_content || next_expected < expected.size() || !completed(expected[expected.size() - 1].seq))
           && $realtime - end_time < 3.0 * SLOT_NS * real'(frame_len))
      #1000;
    #20000;
    wait (readout_idle && !bench_busy);
    finish_case();
  end

  initial begin
    #(timeout_ms * 1.0e6);
    $display("FAIL %s: time-out at %.3f ms", case_name, timeout_ms);
    $fatal(1, "tb_top: time-out");
  end

`else

  // UNKNOWN CHECK
  // Four-state run with both links playing and the host resolving the device, opening a
  // session, reading registers and starting one MDIO read. The board reset is applied again
  // in mid-run and the host repeats its requests. Each group of outputs is checked from the
  // first release of its domain's reset plus SETTLE_CYCLES of that domain's clock to the end
  // of the run, through the second reset. sram_dq is checked only where the device drives
  // it, and eth_txd only while eth_tx_ctl is high.
  localparam int SETTLE_CYCLES = 2;
  localparam int GROUPS = 4;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MDIO_COMMAND = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h474D5031;

  real   run_us = 200.0;
  real   second_reset_us = 110.0;
  bit    [GROUPS-1:0] armed = '0;
  real   released [GROUPS];
  real   last_unknown [GROUPS];               // before the group is armed
  int    unknown_samples [GROUPS];
  int    host_sequences = 0;
  int    sram_errors_before = 0;

  function automatic string group_name(input int group);
    case (group)
      0:       return "SRAM";
      1:       return "Ethernet transmit and MDIO";
      2:       return "DSP status (led[2:0])";
      default: return "Ethernet receive (led[3])";
    endcase
  endfunction

  // Checked bits of a group, data buses masked while their enables are off
  function automatic logic [65:0] group_bits(input int group);
    case (group)
      0:       return {sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_a, sram_bw_n,
                       sram_dq & fpga_dq_oe};
      1:       return {eth_txc, eth_tx_ctl, eth_mdc, eth_mdio, eth_rst_n, eth_tx_ctl !== 1'b0 ? eth_txd : 4'h0};
      2:       return led[2:0];
      default: return led[3];
    endcase
  endfunction

  // First release of a group's reset, then the settling cycles
  task automatic arm(input int group);
    case (group)
      0: begin
        wait (dut.sram_rst === 1'b0);
        released[0] = $realtime;
        repeat (SETTLE_CYCLES) @(posedge dut.sram_pll_clk);
        sram_errors_before = u_board.u_sram.errors;
      end
      1: begin
        wait (dut.eth_tx_rst === 1'b0);
        released[1] = $realtime;
        repeat (SETTLE_CYCLES) @(posedge dut.eth_tx_clk);
      end
      2: begin
        wait (dut.dsp_rst === 1'b0);
        released[2] = $realtime;
        repeat (SETTLE_CYCLES) @(posedge dut.dsp_clk);
      end
      default: begin
        wait (dut.eth_rx_rst === 1'b0);
        released[3] = $realtime;
        repeat (SETTLE_CYCLES) @(posedge eth_rxc);
      end
    endcase
    armed[group] = 1'b1;
  endtask

  // An unknown that resolves within its time step is a race of the simulator, not an output.
  task automatic sample();
    logic [65:0] bits;                        // Icarus misreads $isunknown of a function result
    for (int g = 0; g < GROUPS; g++) begin
      bits = group_bits(g);
      if (!$isunknown(bits)) continue;
      if (!armed[g]) begin
        if (released[g] >= 0.0) last_unknown[g] = $realtime;
        continue;
      end
      #0.001;
      bits = group_bits(g);
      if ($isunknown(bits)) begin
        unknown_samples[g]++;
        if (unknown_samples[g] <= 5)
          $display("%t unknown %s output: %b (dq driven %b)", $realtime, group_name(g), bits, fpga_dq_oe);
      end
    end
  endtask

  always @(sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_a, sram_bw_n, sram_dq,
           eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_mdio, eth_rst_n, led)
    sample();

  initial forever begin
    #1;
    sample();
  end

  // After the second reset the device holds eth_rst_n low for 10 ms, far past the end of
  // this run. The bench's PHY passes frames during its reset, as in every top-level case,
  // so the second sequence does not wait for it.
  task automatic host_requests(bit wait_phy);
    bit          found;
    bit          ok;
    response_t   response;
    logic [31:0] value;
    logic [7:0]  status;
    if (wait_phy) wait (eth_rst_n === 1'b1);
    host.resolve(found);
    host.open_session(response);
    host.read(ADDR_ID, value, status);
    ok = found && status == STATUS_OK && value == ID_VALUE;
    host.write(ADDR_MDIO_COMMAND, {5'd0, 1'b1, PHY_ADDRESS, 5'd2, 16'h0}, status);
    ok = ok && status == STATUS_OK;
    #5000;
    host.read(ADDR_STATUS, value, status);
    if (ok && status == STATUS_OK) host_sequences++;
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("second_reset_us=%f", second_reset_us));
    void'($value$plusargs("fault=%s", fault));
    stimulus_name = case_name;
    case_name = "xcheck";
    if (second_reset_us < 12.0 || run_us < second_reset_us + 2.0) fail_to_run("run_us or second_reset_us too short");
    if (fault != "" && fault != "rx_ctl") fail_to_run({"unknown fault ", fault});
    for (int g = 0; g < GROUPS; g++) begin
      released[g] = -1.0;
      last_unknown[g] = -1.0;
      unknown_samples[g] = 0;
    end
    $display("four-state run for %.0f us, second board reset at %.0f us, stimulus %s, fault '%s'", run_us,
             second_reset_us, stimulus_name, fault);
    host.lifetime_ns = 0.0;
    fork
      arm(0);
      arm(1);
      arm(2);
      arm(3);
    join_none

    #1000;
    rst_n = 1'b1;
    fork
      u_rx.play(path_of("rx.txt"), 9000.0);
      u_tx.play(path_of("tx.txt"), 9000.0 + 0.61);
      host_requests(1'b1);
    join_none

    #(second_reset_us * 1000.0 - 11000.0);
    if (fault == "rx_ctl") force eth_rx_ctl = 1'bx;
    #1000;
    release eth_rx_ctl;
    #9000;
    rst_n = 1'b0;
    #2000;
    rst_n = 1'b1;
    fork
      host_requests(1'b0);
    join_none
    #((run_us - second_reset_us) * 1000.0 - 2000.0);

    u_board.u_sram.summary();
    for (int g = 0; g < GROUPS; g++)
      if (last_unknown[g] < 0.0)
        $display("%s: reset released at %.1f ns, known from then on", group_name(g), released[g]);
      else
        $display("%s: reset released at %.1f ns, last unknown %.1f ns after it", group_name(g), released[g],
                 last_unknown[g] - released[g]);
    check("every group checked", armed == '1, $sformatf("(%b)", armed));
    for (int g = 0; g < GROUPS; g++)
      check({"no unknown ", group_name(g), " output after reset"}, unknown_samples[g] == 0,
            $sformatf("(%0d samples)", unknown_samples[g]));
    check("host requests before and after the second reset", host_sequences == 2 && host.errors == 0,
          $sformatf("(%0d of 2 sequences, %0d host errors)", host_sequences, host.errors));
    check("SRAM pins after the SRAM reset: setup, hold, contention, protocol, clock and unknown",
          u_board.u_sram.errors == sram_errors_before,
          $sformatf("(%0d errors, %0d before)", u_board.u_sram.errors - sram_errors_before, sram_errors_before));
    check("link files played", u_rx.errors == 0 && u_tx.errors == 0 && u_rx.slots_sent > 0);
    $display("%s %s (%0d checks passed, %0d missed)", checks_failed == 0 ? "PASS" : "FAIL", case_name,
             checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "tb_top: %s failed", case_name);
    $finish;
  end

`endif

endmodule
