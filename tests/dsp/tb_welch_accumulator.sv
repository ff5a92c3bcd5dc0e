// Testbench for welch_accumulator: plays a bin stream from a file and dumps every drained half.
module tb_welch_accumulator;
  import gomera_pkg::*;

  parameter bit REFERENCE = 1'b0;
  parameter int DRAIN_DELAY = 3000;             // cycles from swap to drain start

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic                     x_valid, r_valid;
  logic signed [17:0]       x_re, x_im, r_re, r_im;
  logic [9:0]               x_index, r_index;
  logic [TAG_WIDTH-1:0]     x_tag, r_tag;
  logic [10:0]              x_sat_count;
  logic [1:0]               drain_owed;
  logic                     drain_half;
  logic [9:0]               drain_address;
  logic [2:0][53:0]         drain_sum;
  logic                     swap, finished_half, kept;
  logic                     keep_half = 1'b0;
  logic [1:0][10:0]         half_segments, half_ref_segments;
  logic [1:0][15:0]         half_fft_saturations;
  logic [1:0]               write_conflict;

  welch_accumulator #(.REFERENCE(REFERENCE)) dut (.*);

  // STIMULUS
  int stimulus_file, output_file, status;
  int v, xr, xi, rr, ri, index, tag, rtag, saturations;
  bit stimulus_done = 1'b0;
  string stimulus_name, output_name;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no +out");
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) $fatal(1, "cannot open files");
    x_valid = 1'b0;
    r_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while (!$feof(stimulus_file)) begin
      status = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d\n",
                       v, xr, xi, rr, ri, index, tag, rtag, saturations);
      if (status != 9) $fatal(1, "bad stimulus line, %0d fields", status);
      x_valid = v[0];
      r_valid = v[0];
      x_re = 18'(xr);
      x_im = 18'(xi);
      r_re = 18'(rr);
      r_im = 18'(ri);
      x_index = 10'(index);
      r_index = 10'(index);
      x_tag = 4'(tag);
      r_tag = 4'(rtag);
      x_sat_count = 11'(saturations);
      @(posedge clk);
    end
    x_valid = 1'b0;
    r_valid = 1'b0;
    stimulus_done = 1'b1;
  end

  // DRAIN
  // Counts are captured at the swap, as the drain sequencer does.
  typedef struct {
    logic half;
    int   ready;
    int   segments;
    int   ref_segments;
    int   saturations;
    logic conflict;
  } entry_t;

  entry_t queue [$];
  entry_t current;
  logic draining = 1'b0;
  int   address = 0;
  int   cycle = 0;

  always_comb begin
    drain_owed = 2'b00;
    foreach (queue[i]) drain_owed[queue[i].half] = 1'b1;
    if (draining) drain_owed[current.half] = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    foreach (queue[i])
      if (write_conflict[queue[i].half]) queue[i].conflict = 1'b1;
    if (draining && write_conflict[current.half]) current.conflict = 1'b1;

    if (swap)
      queue.push_back('{finished_half, cycle + DRAIN_DELAY, int'(half_segments[finished_half]),
                        int'(half_ref_segments[finished_half]),
                        int'(half_fft_saturations[finished_half]), 1'b0});

    if (!draining && queue.size() != 0 && cycle >= queue[0].ready) begin
      current = queue.pop_front();
      drain_half <= current.half;
      draining <= 1'b1;
      address <= 0;
      $fwrite(output_file, "START %0d\n", cycle);
      $fwrite(output_file, "DRAIN %0d %0d %0d %0d\n", current.half, current.segments,
              current.ref_segments, current.saturations);
    end

    if (draining) begin
      if (address < 1024) drain_address <= 10'(address);
      if (address >= 5)
        $fwrite(output_file, "%0d %h %h %h\n", address - 5, drain_sum[0], drain_sum[1], drain_sum[2]);
      address <= address + 1;
      if (address == 1028) begin
        draining <= 1'b0;
        $fwrite(output_file, "END %0d\n", current.conflict);
      end
    end

    if (stimulus_done && !draining && queue.size() == 0) begin
      $fclose(output_file);
      $finish;
    end
  end

endmodule
