// Testbench for pim_synth: plays transmit and receive samples from a file and logs the output streams.
module tb_pim_synth;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic             in_valid, in_window_first, in_frame, in_frame_end, in_bank;
  logic [1:0][31:0] in_tx, in_rx;
  logic [7:0]       in_control;
  logic [1:0]       bank_product;
  logic [1:0][31:0] bank_nco;
  logic [1:0][8:0]  bank_delay;
  logic             out_valid;
  logic [31:0]      out_reference;
  logic [1:0][31:0] out_rx;
  logic [7:0]       out_control;
  logic             saturation_valid;
  logic [15:0]      saturation_count;

  pim_synth dut (.*);

  int stimulus_file, output_file, status;
  int f [6];
  logic [31:0] words [4];
  string stimulus_name, output_name;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no +out");
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) $fatal(1, "cannot open files");
    status = $fscanf(stimulus_file, "%d %d %h %h %d %d\n", f[0], f[1], words[0], words[1], f[2], f[3]);
    if (status != 6) $fatal(1, "bad settings line");
    bank_product = {f[1][0], f[0][0]};
    bank_nco = {words[1], words[0]};
    bank_delay = {9'(f[3]), 9'(f[2])};
    {in_valid, in_window_first, in_frame, in_frame_end, in_bank} = '0;
    in_control = '0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while (!$feof(stimulus_file)) begin
      status = $fscanf(stimulus_file, "%d %h %h %h %h %d %d %d %d %d\n", f[0], words[0], words[1],
                       words[2], words[3], f[1], f[2], f[3], f[4], f[5]);
      if (status != 10) $fatal(1, "bad stimulus line, %0d fields", status);
      in_valid = f[0][0];
      in_tx = {words[1], words[0]};
      in_rx = {words[3], words[2]};
      in_window_first = f[1][0];
      in_frame = f[2][0];
      in_frame_end = f[3][0];
      in_bank = f[4][0];
      in_control = 8'(f[5]);
      @(posedge clk);
    end
    {in_valid, in_window_first, in_frame, in_frame_end, in_bank} = '0;
    in_control = '0;
    repeat (40) @(posedge clk);
    $fclose(output_file);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid || out_control != 0)
      $fwrite(output_file, "O %0d %h %h %h %0d\n", out_valid, out_reference, out_rx[0], out_rx[1],
              out_control);
    if (saturation_valid)
      $fwrite(output_file, "SAT %0d\n", saturation_count);
  end

endmodule
