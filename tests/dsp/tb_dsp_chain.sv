// Testbench for the DSP core from the link FIFO words to the drain stream.
module tb_dsp_chain;
  import gomera_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  localparam int RX_WIDTH = 32 * RX_STREAMS + 4;
  localparam int TX_WIDTH = 32 * TX_STREAMS + 4;
  localparam int DROP_DELAY = 20;               // cycles from the last receive word to the link drop

  // STIMULUS FILE
  settings_t             settings;
  logic [RX_WIDTH-1:0]   rx_words [$];
  logic [TX_WIDTH-1:0]   tx_words [$];
  int                    idle_cycles [$];
  int                    link_drop, tx_lead;
  int                    stimulus_file, output_file, status;
  int                    idle;
  logic [3:0]            rx_tag, tx_tag;
  logic [31:0]           setting_words [8];
  logic [31:0]           words [6];
  string                 stimulus_name, output_name;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no +out");
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) $fatal(1, "cannot open files");

    status = $fscanf(stimulus_file, "%d %d %h %d %h %h %d %d %d %d\n", setting_words[0], setting_words[1],
                     setting_words[2], setting_words[3], setting_words[4], setting_words[5],
                     setting_words[6], setting_words[7], link_drop, tx_lead);
    if (status != 10) $fatal(1, "bad settings line");
    settings = SETTINGS_DEFAULT;
    settings.frame_len = 20'(setting_words[0]);
    settings.window_len = 10'(setting_words[1]);
    settings.fft_schedule = 10'(setting_words[2]);
    settings.band_product = 2'(setting_words[3]);
    settings.band_nco[0] = setting_words[4];
    settings.band_nco[1] = setting_words[5];
    settings.band_ref_delay[0] = 9'(setting_words[6]);
    settings.band_ref_delay[1] = 9'(setting_words[7]);

    while (!$feof(stimulus_file)) begin
      status = $fscanf(stimulus_file, "%d %h %h %h %h %h %h %h %h\n", idle, rx_tag, tx_tag,
                       words[0], words[1], words[2], words[3], words[4], words[5]);
      if (status != 9) $fatal(1, "bad stimulus line, %0d fields", status);
      idle_cycles.push_back(idle);
      rx_words.push_back({rx_tag, words[0], words[1], words[2], words[3]});
      tx_words.push_back({tx_tag, words[4], words[5]});
    end
    $fclose(stimulus_file);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // LINK WORD SOURCES
  // The receive words come at most as fast as the aligner takes them, after
  // their own idle cycles. The transmit word of a sample is offered from
  // tx_lead receive words ahead, so the transmit link leads within the skew
  // window and the aligner joins at the first receive marker.
  logic                rx_valid, rx_ready, tx_valid, tx_ready, rx_link_up;
  logic [RX_WIDTH-1:0] rx_word;
  logic [TX_WIDTH-1:0] tx_word;
  int                  rx_next = 0, tx_next = 0, idle_left = 0, after_last = 0;
  bit                  stimulus_done = 1'b0;

  assign rx_valid = !rst && rx_next < rx_words.size() && idle_left == 0;
  assign rx_word = rx_next < rx_words.size() ? rx_words[rx_next] : '0;
  assign tx_valid = !rst && tx_next < tx_words.size() && tx_next <= rx_next + tx_lead;
  assign tx_word = tx_next < tx_words.size() ? tx_words[tx_next] : '0;

  initial rx_link_up = 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      idle_left <= idle_cycles.size() > 0 ? idle_cycles[0] : 0;
    end else begin
      if (rx_valid && rx_ready) begin
        rx_next <= rx_next + 1;
        idle_left <= rx_next + 1 < idle_cycles.size() ? idle_cycles[rx_next + 1] : 0;
      end else if (idle_left > 0) begin
        idle_left <= idle_left - 1;
      end
      if (tx_valid && tx_ready)
        tx_next <= tx_next + 1;

      // The link drops only after the last word has passed frame timing, so
      // the zero vectors follow it.
      if (rx_next == rx_words.size() && !stimulus_done) begin
        after_last <= after_last + 1;
        if (after_last == DROP_DELAY) begin
          if (link_drop != 0) rx_link_up <= 1'b0;
          stimulus_done <= 1'b1;
        end
      end
    end
  end

  // DSP CORE
  logic                   drain_valid, drain_ready, drain_overrun, tx_joined;
  logic [DRAIN_WIDTH-1:0] drain_data;
  settings_t [1:0]        bank_settings;

  dsp_core u_core (
    .clk(clk), .rst(rst),
    .settings(settings), .settings_update(1'b0), .bank_settings(bank_settings),
    .rx_valid(rx_valid), .rx_word(rx_word), .rx_ready(rx_ready),
    .tx_valid(tx_valid), .tx_word(tx_word), .tx_ready(tx_ready),
    .rx_link_up(rx_link_up),
    .drain_valid(drain_valid), .drain_data(drain_data), .drain_ready(drain_ready),
    .snapshot_valid(), .snapshot_data(), .snapshot_frame_start(),
    .tx_joined(tx_joined), .drain_overrun(drain_overrun)
  );

  // OUTPUT AND CHECKS
  int quiet = 0;

  always @(posedge clk) begin
    drain_ready <= $urandom % 10 != 0;
    if (drain_valid && drain_ready) $fwrite(output_file, "%h\n", drain_data);
    if (drain_overrun) $fwrite(output_file, "OVERRUN\n");
    if (!rst && u_core.synth_saturation_valid[0] != u_core.synth_saturation_valid[1])
      $error("synthesizer counts differ in time");
    if (u_core.segment_overlap) $error("segment overlap");
    quiet <= (!stimulus_done || drain_valid || u_core.drain_owed != 0) ? 0 : quiet + 1;
    if (quiet == 20000) begin
      $fclose(output_file);
      $finish;
    end
  end

endmodule
