// Testbench for frame_timing: plays aligner vectors and settings from a file and logs every event.
module tb_frame_timing;
  import gomera_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic                          in_valid, rx_link_up;
  sample_vector_t                in_vector;
  settings_t                     settings;
  logic                          out_valid;
  logic [RX_STREAMS-1:0][31:0]   out_rx;
  logic [TX_STREAMS-1:0][31:0]   out_tx;
  logic                          in_frame, frame_first, frame_last, window_first, tx_ok, bank;
  logic                          frame_abort, frame_push, frame_end;
  settings_t [1:0]               bank_settings;
  logic                          record_valid;
  logic [31:0]                   record_window;
  logic [9:0]                    record_frame;
  logic                          record_first, record_last, record_bank;
  logic                          record_rx_valid, record_ref_valid;

  frame_timing #(.MIN_FRAME_LEN(1024)) dut (.*);

  // STIMULUS
  int stimulus_file, output_file, status;
  int f [8];
  bit stimulus_done = 1'b0;
  string stimulus_name, output_name;
  int sample_number = 0;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no +out");
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) $fatal(1, "cannot open files");
    in_valid = 1'b0;
    in_vector = '0;
    rx_link_up = 1'b0;
    settings = SETTINGS_DEFAULT;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while (!$feof(stimulus_file)) begin
      status = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d\n",
                       f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
      if (status != 8) $fatal(1, "bad stimulus line, %0d fields", status);
      in_valid = f[0][0];
      in_vector.frame_start = f[1][0];
      in_vector.rx_ok = f[2][0];
      in_vector.tx_ok = f[3][0];
      rx_link_up = f[4][0];
      settings.frame_len = 20'(f[5]);
      settings.window_len = 10'(f[6]);
      settings.band_nco[0] = 32'(f[7]);
      in_vector.rx[0] = 32'(sample_number);
      if (f[0][0]) sample_number++;
      @(posedge clk);
    end
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    $fclose(output_file);
    $finish;
  end

  // EVENTS
  always @(posedge clk) begin
    if (out_valid)
      $fwrite(output_file, "S %0d %0d %0d %0d %0d %0d %0d\n", out_rx[0], in_frame, frame_first,
              frame_last, window_first, bank, tx_ok);
    else if (in_frame)
      $error("in_frame without a sample");
    if (frame_abort) $fwrite(output_file, "ABORT\n");
    if (frame_push) $fwrite(output_file, "PUSH\n");
    if (frame_end != record_valid) $error("frame_end and record_valid differ");
    if (record_valid)
      $fwrite(output_file, "RECORD %0d %0d %0d %0d %0d %0d %0d\n", record_window, record_frame,
              record_first, record_last, record_bank, record_rx_valid, record_ref_valid);
    if (window_first)
      $fwrite(output_file, "BANK %0d %0d %0d %0d\n", bank, bank_settings[bank].frame_len,
              bank_settings[bank].window_len, bank_settings[bank].band_nco[0]);
  end

endmodule
