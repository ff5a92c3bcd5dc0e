// Testbench for the shared carriers and both band synthesizers: plays samples from a file and logs every output.
module tb_pim_synth;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  localparam int CONTROL_WIDTH = 7;
  localparam int EVENT_WIDTH = 2;

  logic                     in_valid, in_window_first, in_frame, in_frame_end, in_bank;
  logic [1:0][31:0]         in_tx;
  logic [3:0][31:0]         in_rx;
  logic [CONTROL_WIDTH-1:0] in_control;
  logic [EVENT_WIDTH-1:0]   in_event;
  logic [1:0][1:0]          bank_product;
  logic [1:0][1:0][31:0]    bank_nco;
  logic [1:0][1:0][8:0]     bank_delay;

  // CARRIERS
  logic             carrier_valid, square_valid;
  logic [1:0][33:0] carrier, square;
  logic [1:0][1:0]  square_clip;

  pim_carriers u_carriers (
    .clk(clk), .rst(rst), .in_valid(in_valid), .in_tx(in_tx),
    .out_valid(carrier_valid), .out_carrier(carrier),
    .square_valid(square_valid), .out_square(square), .out_square_clip(square_clip)
  );

  // With +carriers=<file> the synthesizers take the carrier and square values
  // of each pair from the file instead, on the carriers' own valid timing.
  bit               substitute = 1'b0;
  logic [1:0][33:0] file_carrier [2][int];
  logic [1:0][33:0] file_square [2][int];
  int               carrier_pair = -5, square_pair = -5;
  logic             carrier_odd = 1'b0, square_odd = 1'b0;
  logic [1:0][33:0] band_carrier, band_square;
  logic [1:0][1:0]  band_square_clip;

  always @(posedge clk) begin
    carrier_odd <= carrier_valid;
    square_odd <= square_valid;
    if (carrier_odd) carrier_pair <= carrier_pair + 1;
    if (square_odd) square_pair <= square_pair + 1;
  end

  always_comb begin
    band_carrier = carrier;
    band_square = square;
    band_square_clip = square_clip;
    if (substitute) begin
      band_carrier = '0;
      band_square = '0;
      band_square_clip = '0;
      if ((carrier_valid || carrier_odd) && file_carrier[carrier_odd].exists(carrier_pair))
        band_carrier = file_carrier[carrier_odd][carrier_pair];
      if ((square_valid || square_odd) && file_square[square_odd].exists(square_pair))
        band_square = file_square[square_odd][square_pair];
    end
  end

  // BANDS
  logic [1:0]                    out_valid, saturation_valid;
  logic [1:0][31:0]              out_reference;
  logic [1:0][1:0][31:0]         out_rx;
  logic [1:0][CONTROL_WIDTH-1:0] out_control;
  logic [1:0][EVENT_WIDTH-1:0]   out_event;
  logic [1:0][15:0]              saturation_count;

  for (genvar b = 0; b < 2; b++) begin : g_band
    pim_synth #(.CONTROL_WIDTH(CONTROL_WIDTH), .EVENT_WIDTH(EVENT_WIDTH)) u_synth (
      .clk(clk), .rst(rst),
      .in_valid(in_valid), .in_rx(in_rx[2*b +: 2]), .in_window_first(in_window_first), .in_frame(in_frame),
      .in_frame_end(in_frame_end), .in_bank(in_bank), .in_control(in_control), .in_event(in_event),
      .carrier_valid(carrier_valid), .carrier(band_carrier),
      .square_valid(square_valid), .square(band_square), .square_clip(band_square_clip),
      .bank_product(bank_product[b]), .bank_nco(bank_nco[b]), .bank_delay(bank_delay[b]),
      .out_valid(out_valid[b]), .out_reference(out_reference[b]), .out_rx(out_rx[b]),
      .out_control(out_control[b]), .out_event(out_event[b]),
      .saturation_valid(saturation_valid[b]), .saturation_count(saturation_count[b])
    );
  end

  // STIMULUS
  int stimulus_file, carrier_file, output_file, status;
  int f [16];
  logic [31:0] words [8];
  logic [33:0] values [8];
  string stimulus_name, carrier_name, output_name;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no +out");
    if ($value$plusargs("carriers=%s", carrier_name)) begin
      substitute = 1'b1;
      carrier_file = $fopen(carrier_name, "r");
      if (carrier_file == 0) $fatal(1, "cannot open %s", carrier_name);
      while (!$feof(carrier_file)) begin
        status = $fscanf(carrier_file, "%d %h %h %h %h %h %h %h %h\n", f[0], values[0], values[1], values[2],
                         values[3], values[4], values[5], values[6], values[7]);
        if (status != 9) $fatal(1, "bad carrier line, %0d fields", status);
        file_carrier[0][f[0]] = {values[2], values[0]};
        file_carrier[1][f[0]] = {values[3], values[1]};
        file_square[0][f[0]] = {values[6], values[4]};
        file_square[1][f[0]] = {values[7], values[5]};
      end
    end
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) $fatal(1, "cannot open files");

    status = $fscanf(stimulus_file, "%d %d %d %d %h %h %h %h %d %d %d %d\n", f[0], f[1], f[2], f[3],
                     words[0], words[1], words[2], words[3], f[4], f[5], f[6], f[7]);
    if (status != 12) $fatal(1, "bad settings line");
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 2; k++) begin
        bank_product[b][k] = f[2 * b + k][0];
        bank_nco[b][k] = words[2 * b + k];
        bank_delay[b][k] = 9'(f[4 + 2 * b + k]);
      end

    {in_valid, in_window_first, in_frame, in_frame_end, in_bank} = '0;
    {in_tx, in_rx, in_control, in_event} = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    while (!$feof(stimulus_file)) begin
      status = $fscanf(stimulus_file, "%d %h %h %h %h %h %h %d %d %d %d %d %d\n", f[0], words[0], words[1],
                       words[2], words[3], words[4], words[5], f[1], f[2], f[3], f[4], f[5], f[6]);
      if (status != 13) $fatal(1, "bad stimulus line, %0d fields", status);
      in_valid = f[0][0];
      in_tx = {words[1], words[0]};
      in_rx = {words[5], words[4], words[3], words[2]};
      in_window_first = f[1][0];
      in_frame = f[2][0];
      in_frame_end = f[3][0];
      in_bank = f[4][0];
      in_control = CONTROL_WIDTH'(f[5]);
      in_event = EVENT_WIDTH'(f[6]);
      @(posedge clk);
      #1;
    end
    {in_valid, in_window_first, in_frame, in_frame_end, in_bank} = '0;
    {in_control, in_event} = '0;
    repeat (60) @(posedge clk);
    $fclose(output_file);
    $finish;
  end

  // OUTPUT
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && carrier_valid || carrier_odd)
      $fwrite(output_file, "C %0d %0d %h %h\n", cycle, carrier_odd, carrier[0], carrier[1]);
    if (!rst && square_valid || square_odd)
      $fwrite(output_file, "Q %0d %0d %h %h %0d\n", cycle, square_odd, square[0], square[1], square_clip);
    for (int b = 0; b < 2; b++) begin
      if (saturation_valid[b])
        $fwrite(output_file, "S %0d %0d %0d\n", cycle, b, saturation_count[b]);
      if (out_event[b] != 0)
        $fwrite(output_file, "E %0d %0d %0d\n", cycle, b, out_event[b]);
      if (out_valid[b])
        $fwrite(output_file, "O %0d %0d %h %h %h %0d\n", cycle, b, out_reference[b], out_rx[b][0], out_rx[b][1],
                out_control[b]);
    end
  end

endmodule
