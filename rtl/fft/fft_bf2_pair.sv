// Radix-2 butterfly for a span of one or two samples, built feed-forward.
module fft_bf2_pair #(
  parameter int DELAY = 1,                  // 1 or 2
  parameter bit ROTATE = 1'b0,              // -j on the last quarter (BF2II)
  parameter logic [11:0] POSITION_RESET = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic [1:0] scale_bits,            // stage bit of {schedule1, schedule0}
  input  logic [3:0] bank_table,            // bank of each segment in flight
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,
  output logic [11:0] event_count,
  output logic event_finished,
  output logic event_parity
);

  // A feedback loop of one or two samples leaves no room for pipeline
  // registers, so the pair is collected, computed in a pipeline and the
  // difference is held back by DELAY samples at the output instead.

  localparam int SHIFT = $clog2(DELAY);
  localparam logic signed [17:0] LIMIT = 18'sd131071;

  // POSITION OF THE SAMPLE ON in_re, in_im
  logic [11:0] position;

  always_ff @(posedge clk) begin
    if (rst) position <= POSITION_RESET;
    else if (ce) position <= position + 1'b1;
  end

  logic second, rotate, scale, last;
  assign second = position[SHIFT];
  assign rotate = ROTATE & position[SHIFT+1] & position[SHIFT];
  assign scale = bank_table[position[11:10]] ? scale_bits[1] : scale_bits[0];
  assign last = &position[9:0];

  // A scaled sum of two 18-bit words always fits after rhe(value, 1), so
  // only an unscaled sum can clip.
  function automatic logic negative(input logic signed [18:0] value, input logic scaled);
    return !scaled && value[18] && (!value[17] || value[16:0] == '0);
  endfunction

  function automatic logic overflow(input logic signed [18:0] value);
    return (!value[18] && value[17]) || (value[18] && (!value[17] || value[16:0] == '0));
  endfunction

  // The scaled case is tested first, so that no branch loads a constant and
  // synthesis does not turn the limits into a reset net of their own.
  function automatic logic signed [17:0] limit(input logic signed [18:0] value,
                                               input logic signed [17:0] halved,
                                               input logic scaled);
    if (scaled) return halved;
    if (negative(value, scaled)) return -LIMIT;
    if (!value[18] && value[17]) return LIMIT;
    return value[17:0];
  endfunction

  // rhe(v, 1) is bits [18:2] of v + 1 above bit 1 of v taken alone when bit 0
  // is clear. That bit is found from the two low bits of both addends.
  function automatic logic half_low(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] low;
    low = a + b;
    return low[1] & !low[0];
  endfunction

  // FIRST OF THE PAIR
  logic signed [17:0] early_re, early_im;

  fft_delay #(.WIDTH(36), .DEPTH(DELAY), .STYLE("register")) u_early (
    .clk, .rst, .ce,
    .din({in_re, in_im}),
    .dout({early_re, early_im})
  );

  // ADD AND SUBTRACT
  // A scaled sum adds 1 through the carry input, so no incrementer follows
  // it. The -j swap of the imaginary sum and difference waits until after
  // rounding, so that the sum keeps this form. The carry takes the scale bit
  // of the previous sample, the first of the pair, which lies in the same
  // segment.
  logic signed [17:0] term_re, term_im;
  logic signed [18:0] sum1_re, sum1_im, difference1_re, difference1_im;
  logic low1_re, low1_im, rotate1, scale_held;

  always_ff @(posedge clk) begin
    if (ce) scale_held <= scale;
  end
  logic signed [17:0] sum2_re, sum2_im, difference2_re, difference2_im;
  logic signed [17:0] late_re, late_im;
  logic compute1, scale1, last1, compute2, last2, parity1, parity2;
  logic [3:0] flags2;

  assign term_re = rotate ? in_im : in_re;
  assign term_im = rotate ? in_re : in_im;

  always_ff @(posedge clk) begin
    if (ce) begin
      sum1_re <= 19'(early_re) + 19'(term_re) + 19'(scale_held);
      difference1_re <= early_re - term_re;
      sum1_im <= 19'(early_im) + 19'(term_im) + 19'(scale_held);
      difference1_im <= early_im - term_im;
      low1_re <= half_low(early_re[1:0], term_re[1:0]);
      low1_im <= half_low(early_im[1:0], term_im[1:0]);
      rotate1 <= rotate;
      compute1 <= second;
      scale1 <= scale;
      last1 <= last;
      parity1 <= position[10];
    end
  end

  // ROUND OR SATURATE
  // The differences are halved in their own carry chains.
  logic signed [17:0] halved_re, halved_im, limited_im, rounded_im;

  fft_halve_clip u_halve_re (
    .value(difference1_re), .scaled(scale1), .result(halved_re)
  );

  fft_halve_clip u_halve_im (
    .value(difference1_im), .scaled(scale1), .result(halved_im)
  );

  assign limited_im = halved_im;
  assign rounded_im = limit(sum1_im, {sum1_im[18:2], low1_im}, scale1);

  always_ff @(posedge clk) begin
    if (ce) begin
      sum2_re <= limit(sum1_re, {sum1_re[18:2], low1_re}, scale1);
      sum2_im <= rotate1 ? limited_im : rounded_im;
      difference2_re <= halved_re;
      difference2_im <= rotate1 ? rounded_im : limited_im;
      flags2 <= {4{compute1 && !scale1}} & {overflow(sum1_re), overflow(sum1_im),
                                            overflow(difference1_re), overflow(difference1_im)};
      compute2 <= compute1;
      last2 <= last1;
      parity2 <= parity1;
    end
  end

  // REORDER
  fft_delay #(.WIDTH(36), .DEPTH(DELAY), .STYLE("register")) u_late (
    .clk, .rst, .ce,
    .din({difference2_re, difference2_im}),
    .dout({late_re, late_im})
  );

  always_ff @(posedge clk) begin
    if (ce) begin
      out_re <= compute2 ? sum2_re : late_re;
      out_im <= compute2 ? sum2_im : late_im;
    end
  end

  fft_event_counter #(.FLAGS(4)) u_events (
    .clk, .rst, .ce,
    .flags(flags2),
    .last(last2),
    .parity(parity2),
    .count(event_count),
    .finished(event_finished),
    .finished_parity(event_parity)
  );

endmodule
