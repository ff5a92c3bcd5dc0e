// Detector testbench: window totals from the model's inputs, decisions and history read through the block reader.
`timescale 1ns / 1ps
module tb_detectors;
  import gomera_pkg::*;

  logic clk = 1'b0;
  logic history_clk = 1'b0;
  always #4 clk = !clk;
  always #3.7 history_clk = !history_clk;

  logic rst = 1'b1;
  settings_t [1:0] bank_settings;

  logic        totals_start = 1'b0;
  logic [31:0] totals_start_window = '0;
  logic        totals_start_bank = 1'b0;
  logic        totals_valid = 1'b0;
  logic [9:0]  totals_bin = '0;
  logic [3:0]  totals_value = '0;
  logic [55:0] totals_sum = '0;
  logic        totals_end = 1'b0;
  logic [31:0] totals_end_window = '0;
  logic        totals_end_bank = 1'b0;
  logic        totals_end_rx_valid = 1'b0;
  logic        totals_end_ref_valid = 1'b0;
  logic [20:0] totals_end_segments = '0;
  logic [20:0] totals_end_ref_segments = '0;

  logic [1:0]       decision_valid;
  logic [1:0][31:0] decision_window;
  logic [1:0][6:0]  decision_flags;
  logic [1:0][31:0] decision_ratio;
  logic [1:0][26:0] decision_coherence0, decision_coherence1;
  logic [1:0][31:0] decision_floor;
  logic [1:0]       nr_alarm, pim_alarm, overrun;
  logic             history_band;
  logic [9:0]       history_address;
  logic [35:0]      history_data;
  logic             history_ready;

  detectors dut (
    .clk(clk), .rst(rst), .bank_settings(bank_settings),
    .totals_start(totals_start), .totals_start_window(totals_start_window), .totals_start_bank(totals_start_bank),
    .totals_valid(totals_valid), .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
    .totals_end(totals_end), .totals_end_window(totals_end_window), .totals_end_bank(totals_end_bank),
    .totals_end_rx_valid(totals_end_rx_valid), .totals_end_ref_valid(totals_end_ref_valid),
    .totals_end_segments(totals_end_segments), .totals_end_ref_segments(totals_end_ref_segments),
    .decision_valid(decision_valid), .decision_window(decision_window), .decision_flags(decision_flags),
    .decision_ratio(decision_ratio), .decision_coherence0(decision_coherence0),
    .decision_coherence1(decision_coherence1), .decision_floor(decision_floor),
    .nr_alarm(nr_alarm), .pim_alarm(pim_alarm), .overrun(overrun),
    .history_clk(history_clk), .history_band(history_band), .history_address(history_address),
    .history_data(history_data), .history_ready(history_ready)
  );

  // HOST SIDE
  // The block reader runs on the host clock and reads the history across the
  // crossing, as in the device. Its SRAM side is never used here.
  logic        host_rst = 1'b1;
  logic        block_ready, block_req = 1'b0, block_word_valid, block_done;
  logic [1:0]  block_set = '0, block_status;
  logic [19:0] block_addr = '0;
  logic [9:0]  block_count = '0;
  logic [35:0] block_word;
  logic        host_req, unused_host;
  logic [19:0] host_addr;

  block_reader u_reader (
    .clk(history_clk), .rst(host_rst),
    .block_ready(block_ready), .block_req(block_req), .block_kind(2'd0), .block_set(block_set),
    .block_addr(block_addr), .block_count(block_count),
    .block_word_valid(block_word_valid), .block_word(block_word), .block_done(block_done),
    .block_status(block_status),
    .set_locked(1'b0), .snapshot_held(1'b0), .host_req(host_req), .host_addr(host_addr),
    .host_ack(1'b0), .host_rdata('0), .host_err(1'b0),
    .history_ready(history_ready), .history_band(history_band), .history_address(history_address),
    .history_data(history_data)
  );

  assign unused_host = host_req ^ ^host_addr;

  int out;
  int decisions [2];
  int overruns = 0;
  int alarm_pulses = 0;
  longint end_time;
  longint latency_max = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DECISION MONITOR
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (decision_valid[b]) begin
        $fdisplay(out, "DETECT seq=%0d band=%0d flags=%02x ratio=%08x coherence0=%08x coherence1=%08x floor=%08x",
                  decision_window[b], b, decision_flags[b], decision_ratio[b], 32'(decision_coherence0[b]),
                  32'(decision_coherence1[b]), decision_floor[b]);
        decisions[b]++;
        if (cycle - end_time > latency_max) latency_max = cycle - end_time;
        if (nr_alarm[b] !== decision_flags[b][4] || pim_alarm[b] !== |decision_flags[b][6:5])
          $fdisplay(out, "FAIL alarm: pulses disagree with the flags of window %0d band %0d", decision_window[b], b);
        if (nr_alarm[b] || pim_alarm[b]) alarm_pulses++;
      end else if (nr_alarm[b] || pim_alarm[b]) begin
        $fdisplay(out, "FAIL alarm: alarm pulse without a decision");
      end
      if (overrun[b]) overruns++;
    end
  end

  // DRIVER
  int          fd;
  int          code;
  int          seed;
  string       kind, pace, path;
  int          gap_phase;

  task automatic beat_gap();
    int gap;
    case (pace)
      "fast": begin
        gap = (gap_phase == 2) ? 1 : 2;      // three values per five cycles, the drain's limit
        gap_phase = (gap_phase + 1) % 3;
      end
      "slow": gap = 2 + ($urandom % 6);
      "burst": gap = 1;
      default: gap = (gap_phase == 2 ? 1 : 2) + (($urandom % 8) == 0 ? $urandom % 4 : 0);
    endcase
    if (pace == "sram") gap_phase = (gap_phase + 1) % 3;
    repeat (gap - 1) @(posedge clk);
  endtask

  // the window's bank gets the settings, the other bank something else
  task automatic load_settings(input int bank);
    logic [31:0] words [2][7];
    for (int b = 0; b < 2; b++) begin
      code = $fscanf(fd, "%s", kind);
      for (int i = 0; i < 7; i++) code = $fscanf(fd, "%h", words[b][i]);
    end

    for (int b = 0; b < 2; b++) begin
      detector_settings_t d;
      d.nr0_enable = words[b][0][31];
      d.nr0_low = words[b][0][9:0];
      d.nr0_high = words[b][0][25:16];
      d.nr1_enable = words[b][1][31];
      d.nr1_low = words[b][1][9:0];
      d.nr1_high = words[b][1][25:16];
      d.ref_low = words[b][2][9:0];
      d.ref_high = words[b][2][25:16];
      d.floor_mode = words[b][3][0];
      d.floor_track = words[b][3][26:16];
      d.floor = words[b][4];
      d.nr_threshold = words[b][5];
      d.pim_threshold = words[b][6];
      bank_settings[bank].detector[b] = d;
      bank_settings[1 - bank].detector[b] = detector_settings_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  endtask

  task automatic run_window();
    int seq, bank, rx_valid, ref_valid, segs, ref_segs, start, count, k;
    logic [55:0] value;
    code = $fscanf(fd, "%d %d %d %d %d %d %d %s %d", seq, bank, rx_valid, ref_valid, segs, ref_segs, start,
                   pace, count);
    load_settings(bank);

    @(posedge clk);
    if (start) begin
      totals_start <= 1'b1;
      totals_start_window <= seq;
      totals_start_bank <= bank[0];
      @(posedge clk);
      totals_start <= 1'b0;
      repeat (3) @(posedge clk);
    end

    gap_phase = 0;
    for (int n = 0; n < count; n++) begin
      code = $fscanf(fd, "%s %d", kind, k);
      for (int v = 0; v < 14; v++) begin
        code = $fscanf(fd, "%h", value);
        totals_valid <= 1'b1;
        totals_bin <= k[9:0];
        totals_value <= v[3:0];
        totals_sum <= value;
        @(posedge clk);
        totals_valid <= 1'b0;
        totals_sum <= 56'hx;
        beat_gap();
      end
    end

    repeat (2) @(posedge clk);
    totals_end <= 1'b1;
    totals_end_window <= seq;
    totals_end_bank <= bank[0];
    totals_end_rx_valid <= rx_valid[0];
    totals_end_ref_valid <= ref_valid[0];
    totals_end_segments <= segs[20:0];
    totals_end_ref_segments <= ref_segs[20:0];
    @(posedge clk);
    end_time = cycle;
    totals_end <= 1'b0;
    for (int t = 0; t < 20000 && (decisions[0] == 0 || decisions[1] == 0); t++) @(posedge clk);
    if (decisions[0] != 1 || decisions[1] != 1)
      $fdisplay(out, "FAIL decision: window %0d gave %0d and %0d decisions", seq, decisions[0], decisions[1]);
    decisions[0] = 0;
    decisions[1] = 0;
    repeat ($urandom % 50) @(posedge clk);
  endtask

  // A window whose totals an SRAM reset cut: its start beat and the first values
  // of its bins, then nothing. No band may decide it, and the window after it
  // must be decided on its own totals and settings alone.
  task automatic run_cut();
    int seq, bank, count, sent, k;
    logic [55:0] value;
    code = $fscanf(fd, "%d %d %s %d %d", seq, bank, pace, count, sent);
    load_settings(bank);

    @(posedge clk);
    totals_start <= 1'b1;
    totals_start_window <= seq;
    totals_start_bank <= bank[0];
    @(posedge clk);
    totals_start <= 1'b0;
    repeat (3) @(posedge clk);

    gap_phase = 0;
    for (int n = 0; n < count; n++) begin
      code = $fscanf(fd, "%s %d", kind, k);
      for (int v = 0; v < 14; v++) begin
        code = $fscanf(fd, "%h", value);
        if (sent == 0) continue;
        sent--;
        totals_valid <= 1'b1;
        totals_bin <= k[9:0];
        totals_value <= v[3:0];
        totals_sum <= value;
        @(posedge clk);
        totals_valid <= 1'b0;
        totals_sum <= 56'hx;
        beat_gap();
      end
    end

    // the SRAM controller retrains after its reset, long after the lanes are idle
    repeat (3000) @(posedge clk);
    if (decisions[0] != 0 || decisions[1] != 0)
      $fdisplay(out, "FAIL decision: window %0d cut after its start beat gave %0d and %0d decisions", seq,
                decisions[0], decisions[1]);
    decisions[0] = 0;
    decisions[1] = 0;
  endtask

  // One block read of the history; the words go to the result file when the
  // read ends with status OK.
  logic [35:0] words [$];

  task automatic read_history(input int band, input int first, input int count, output int status);
    @(negedge history_clk);
    while (!block_ready) @(negedge history_clk);
    block_req = 1'b1;
    block_set = 2'(band);
    block_addr = 20'(first);
    block_count = 10'(count);
    @(negedge history_clk);
    block_req = 1'b0;
    words.delete();
    status = -1;
    for (int t = 0; t < 5000; t++) begin
      if (block_word_valid) words.push_back(block_word);
      if (block_done) begin
        status = int'(block_status);
        break;
      end
      @(negedge history_clk);
    end
  endtask

  task automatic dump_history();
    int status;
    for (int b = 0; b < 2; b++) begin
      for (int first = 0; first < 1024; first += 289) begin
        int count;
        count = first + 289 > 1024 ? 1024 - first : 289;
        read_history(b, first, count, status);
        if (status != 0 || words.size() != count)
          $fdisplay(out, "FAIL history: band %0d items %0d to %0d gave status %0d and %0d words", b, first,
                    first + count - 1, status, words.size());
        foreach (words[i]) $fdisplay(out, "HISTORY band=%0d address=%0d data=%09x", b, first + i, words[i]);
      end
    end
  endtask

  // A DSP reset in the middle of a history read, a read while it lasts, and a
  // read in the first host clock cycle after it ends, while the history is
  // being cleared. Each must answer RESET.
  task automatic reset_during_read();
    int status;
    fork
      read_history(1, 100, 289, status);
      begin
        repeat (120) @(posedge history_clk);
        @(posedge clk);
        rst <= 1'b1;
      end
    join
    $fdisplay(out, "HISTORY_READ reset_in_read status=%0d", status);
    read_history(0, 0, 1, status);
    $fdisplay(out, "HISTORY_READ during_reset status=%0d", status);
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    read_history(0, 0, 1, status);
    $fdisplay(out, "HISTORY_READ first_after_reset status=%0d", status);
    repeat (1100) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    fd = $fopen(path, "r");
    if (!$value$plusargs("out=%s", path)) $fatal(1, "no +out");
    out = $fopen(path, "w");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bank_settings = {SETTINGS_DEFAULT, SETTINGS_DEFAULT};
    decisions[0] = 0;
    decisions[1] = 0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge history_clk);
    host_rst <= 1'b0;
    repeat (1100) @(posedge clk);

    while ($fscanf(fd, "%s", kind) == 1) begin
      case (kind)
        "W": run_window();
        "C": run_cut();
        "H": dump_history();
        "Y": reset_during_read();
        "R": begin
          rst <= 1'b1;
          repeat (3) @(posedge clk);
          rst <= 1'b0;
          repeat (1100) @(posedge clk);
        end
        default: $fatal(1, "unknown stimulus line %s", kind);
      endcase
    end

    $fdisplay(out, "INFO longest decision latency %0d cycles after the end beat", latency_max);
    $fdisplay(out, "INFO lane overruns %0d, alarm pulses %0d", overruns, alarm_pulses);
    if (overruns != 0) $fdisplay(out, "FAIL overrun: %0d bins arrived while a lane was busy", overruns);
    $fclose(out);
    $finish;
  end

endmodule
