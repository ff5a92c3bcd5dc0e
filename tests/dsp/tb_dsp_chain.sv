// Testbench for the DSP chain: frame timing, PIM synthesizers, segmenter, six FFT engines, accumulators and drain.
module tb_dsp_chain;
  import gomera_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  // STIMULUS
  logic           in_valid, rx_link_up;
  sample_vector_t in_vector;
  settings_t      settings;
  int             stimulus_file, output_file, status;
  int             f [5];
  logic [31:0]    words [6];
  logic [31:0]    setting_words [8];
  string          stimulus_name, output_name;
  bit             stimulus_done = 1'b0;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no +out");
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) $fatal(1, "cannot open files");
    status = $fscanf(stimulus_file, "%d %d %h %d %h %h %d %d\n", setting_words[0], setting_words[1],
                     setting_words[2], setting_words[3], setting_words[4], setting_words[5],
                     setting_words[6], setting_words[7]);
    if (status != 8) $fatal(1, "bad settings line");
    settings = SETTINGS_DEFAULT;
    settings.frame_len = 20'(setting_words[0]);
    settings.window_len = 10'(setting_words[1]);
    settings.fft_schedule = 10'(setting_words[2]);
    settings.band_product = 2'(setting_words[3]);
    settings.band_nco[0] = setting_words[4];
    settings.band_nco[1] = setting_words[5];
    settings.band_ref_delay[0] = 9'(setting_words[6]);
    settings.band_ref_delay[1] = 9'(setting_words[7]);
    in_valid = 1'b0;
    in_vector = '0;
    rx_link_up = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while (!$feof(stimulus_file)) begin
      status = $fscanf(stimulus_file, "%d %d %d %d %d %h %h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4],
                       words[0], words[1], words[2], words[3], words[4], words[5]);
      if (status != 11) $fatal(1, "bad stimulus line, %0d fields", status);
      in_valid = f[0][0];
      in_vector.frame_start = f[1][0];
      in_vector.rx_ok = f[2][0];
      in_vector.tx_ok = f[3][0];
      rx_link_up = f[4][0];
      for (int s = 0; s < 4; s++) in_vector.rx[s] = words[s];
      for (int s = 0; s < 2; s++) in_vector.tx[s] = words[4 + s];
      @(posedge clk);
    end
    in_valid = 1'b0;
    stimulus_done = 1'b1;
  end

  // FRAME TIMING
  logic                        ft_valid, in_frame, frame_first, frame_last, window_first, tx_ok, bank;
  logic                        frame_abort, frame_push, frame_end;
  logic [RX_STREAMS-1:0][31:0] ft_rx;
  logic [TX_STREAMS-1:0][31:0] ft_tx;
  settings_t [1:0]             bank_settings;
  logic                        record_valid, record_first, record_last, record_bank;
  logic                        record_rx_valid, record_ref_valid;
  logic [31:0]                 record_window;
  logic [9:0]                  record_frame;

  frame_timing #(.MIN_FRAME_LEN(4096)) u_frame_timing (
    .clk, .rst, .in_valid, .in_vector, .rx_link_up, .settings,
    .out_valid(ft_valid), .out_rx(ft_rx), .out_tx(ft_tx), .in_frame, .frame_first, .frame_last,
    .window_first, .tx_ok, .bank, .frame_abort, .frame_push, .frame_end, .bank_settings,
    .record_valid, .record_window, .record_frame, .record_first, .record_last, .record_bank,
    .record_rx_valid, .record_ref_valid);

  // PIM SYNTHESIZERS
  localparam int CONTROL = 7;
  logic [1:0]               synth_valid, saturation_valid;
  logic [1:0][31:0]         reference;
  logic [1:0][1:0][31:0]    synth_rx;
  logic [1:0][CONTROL-1:0]  synth_control;
  logic [1:0][15:0]         saturation_count;

  for (genvar b = 0; b < 2; b++) begin : g_band
    pim_synth #(.CONTROL_WIDTH(CONTROL)) u_synth (
      .clk, .rst, .in_valid(ft_valid), .in_tx(ft_tx), .in_rx(ft_rx[2 * b +: 2]),
      .in_window_first(window_first), .in_frame, .in_frame_end(frame_end), .in_bank(bank),
      .in_control({frame_first, frame_last, tx_ok, bank, frame_abort, frame_push, in_frame}),
      .bank_product({bank_settings[1].band_product[b], bank_settings[0].band_product[b]}),
      .bank_nco({bank_settings[1].band_nco[b], bank_settings[0].band_nco[b]}),
      .bank_delay({bank_settings[1].band_ref_delay[b], bank_settings[0].band_ref_delay[b]}),
      .out_valid(synth_valid[b]), .out_reference(reference[b]), .out_rx(synth_rx[b]),
      .out_control(synth_control[b]), .saturation_valid(saturation_valid[b]),
      .saturation_count(saturation_count[b]));
  end

  // SEGMENTER
  logic [ENGINES-1:0]                 seg_valid;
  logic [ENGINES-1:0][31:0]           seg_sample;
  logic [ENGINES-1:0][TAG_WIDTH-1:0]  seg_tag;
  logic                               segment_overlap;
  logic                               c_first, c_last, c_tx_ok, c_bank, c_abort, c_push, c_frame;

  assign {c_first, c_last, c_tx_ok, c_bank, c_abort, c_push, c_frame} = synth_control[0];

  segmenter u_segmenter (
    .clk, .rst, .in_valid(synth_valid[0]),
    .in_sample({reference[1], reference[0], synth_rx[1], synth_rx[0]}),
    .in_frame(c_frame), .frame_first(c_first), .frame_last(c_last), .tx_ok(c_tx_ok), .bank(c_bank),
    .frame_abort(c_abort), .frame_push(c_push),
    .out_valid(seg_valid), .out_sample(seg_sample), .out_tag(seg_tag), .segment_overlap);

  // FFT ENGINES AND ACCUMULATORS
  logic [ENGINES-1:0]                   fft_valid;
  logic signed [ENGINES-1:0][17:0]      fft_re, fft_im;
  logic [ENGINES-1:0][9:0]              fft_index;
  logic [ENGINES-1:0][3:0]              fft_tag;
  logic [ENGINES-1:0][10:0]             fft_saturations;
  logic [ENGINES-1:0]                   swap, finished_half;
  logic [ENGINES-1:0][1:0][10:0]        half_segments, half_ref_segments;
  logic [ENGINES-1:0][1:0][15:0]        half_fft_saturations;
  logic [ENGINES-1:0][1:0]              write_conflict;
  logic [ENGINES-1:0][2:0][53:0]        drain_sum;
  logic [1:0]                           drain_owed;
  logic                                 drain_half;
  logic [9:0]                           drain_address;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int R = e < 4 ? 4 + e / 2 : e;

    fft_engine u_fft (
      .clk, .rst, .in_valid(seg_valid[e]), .in_sample(seg_sample[e]), .in_tag(seg_tag[e]),
      .schedule0(bank_settings[0].fft_schedule), .schedule1(bank_settings[1].fft_schedule),
      .out_valid(fft_valid[e]), .out_re(fft_re[e]), .out_im(fft_im[e]), .out_index(fft_index[e]),
      .out_tag(fft_tag[e]), .out_sat_count(fft_saturations[e]));

    welch_accumulator #(.REFERENCE(e >= 4)) u_accumulator (
      .clk, .rst, .x_valid(fft_valid[e]), .x_re(fft_re[e]), .x_im(fft_im[e]), .x_index(fft_index[e]),
      .x_tag(fft_tag[e]), .x_sat_count(fft_saturations[e]),
      .r_valid(fft_valid[R]), .r_re(fft_re[R]), .r_im(fft_im[R]), .r_index(fft_index[R]), .r_tag(fft_tag[R]),
      .drain_owed, .drain_half, .drain_address, .drain_sum(drain_sum[e]), .swap(swap[e]),
      .finished_half(finished_half[e]), .half_segments(half_segments[e]),
      .half_ref_segments(half_ref_segments[e]), .half_fft_saturations(half_fft_saturations[e]),
      .write_conflict(write_conflict[e]));
  end

  // DRAIN
  logic                   fifo_valid, fifo_ready, overrun;
  logic [DRAIN_WIDTH-1:0] fifo_data;

  drain_sequencer u_drain (
    .clk, .rst, .record_valid, .record_window, .record_frame, .record_first, .record_last,
    .record_bank, .record_rx_valid, .record_ref_valid,
    .synth_valid(saturation_valid[0]), .synth_saturations(saturation_count),
    .swap(swap[0]), .finished_half(finished_half[0]), .half_segments(half_segments[0]),
    .half_ref_segments(half_ref_segments[0]), .half_fft_saturations, .write_conflict,
    .drain_owed, .drain_half, .drain_address, .drain_sum, .fifo_valid, .fifo_data, .fifo_ready,
    .overrun);

  // OUTPUT AND CHECKS
  int quiet = 0;
  always @(posedge clk) begin
    fifo_ready <= $urandom % 10 != 0;
    if (fifo_valid && fifo_ready) $fwrite(output_file, "%h\n", fifo_data);
    if (overrun) $fwrite(output_file, "OVERRUN\n");
    if (!rst && swap != '0 && swap != '1) $error("accumulators swap in different cycles");
    if (!rst && saturation_valid[0] != saturation_valid[1]) $error("synthesizer counts differ in time");
    if (segment_overlap) $error("segment overlap");
    quiet <= (!stimulus_done || fifo_valid || drain_owed != 0) ? 0 : quiet + 1;
    if (quiet == 5000) begin
      $fclose(output_file);
      $finish;
    end
  end

endmodule
