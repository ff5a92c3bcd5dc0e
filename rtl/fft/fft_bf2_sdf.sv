// Radix-2 butterfly with a delay-feedback memory of DELAY samples.
module fft_bf2_sdf #(
  parameter int DELAY = 512,                // 4 or more
  parameter bit ROTATE = 1'b0,              // -j on the last quarter (BF2II)
  parameter logic [11:0] POSITION_RESET = '0,
  parameter string MEMORY = "block"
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

  // INPUT STAGE
  // -j x swaps the parts and negates the new imaginary part. The swap gets its
  // own register, so that only the choice of add or subtract is left in
  // front of the imaginary adders.
  logic signed [17:0] x_re, x_im;
  logic second_x, rotate_x, scale_x, last_x, parity_x;

  if (ROTATE) begin : g_rotate
    always_ff @(posedge clk) begin
      if (ce) begin
        x_re <= rotate ? in_im : in_re;
        x_im <= rotate ? in_re : in_im;
        second_x <= second;
        rotate_x <= rotate;
        scale_x <= scale;
        last_x <= last;
        parity_x <= position[10];
      end
    end
  end else begin : g_direct
    assign x_re = in_re;
    assign x_im = in_im;
    assign second_x = second;
    assign rotate_x = rotate;
    assign scale_x = scale;
    assign last_x = last;
    assign parity_x = position[10];
  end

  // A scaled sum of two 18-bit words always fits after rhe(value, 1), so
  // only an unscaled sum can clip.
  function automatic logic signed [17:0] halve(input logic signed [18:0] value);
    logic signed [18:0] floor_half;
    floor_half = value >>> 1;
    return 18'(floor_half + 19'(value[0] & value[1]));
  endfunction

  function automatic logic overflow(input logic signed [18:0] value);
    return (!value[18] && value[17]) || (value[18] && (!value[17] || value[16:0] == '0));
  endfunction

  // Negative overflow is tested first, so that -LIMIT is loaded by the
  // synchronous reset of the output register and every other output bit is
  // one four-input function.
  function automatic logic signed [17:0] limit(input logic signed [18:0] value,
                                               input logic signed [17:0] halved,
                                               input logic scaled);
    if (!scaled && value[18] && (!value[17] || value[16:0] == '0)) return -LIMIT;
    if (scaled) return halved;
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

  // ADD AND SUBTRACT
  // A scaled sum adds 1 through the carry input, so no incrementer follows
  // it. The imaginary sum of a rotating stage needs that input for the
  // negation and keeps its incrementer.
  logic signed [17:0] feedback_re, feedback_im;
  logic signed [18:0] sum_re, sum_im, difference_re, difference_im;
  logic carry, scale_held;

  // The carry takes the scale bit of the previous sample, which keeps the
  // bank select out of the adder path. A sum is never formed on position 0
  // of a segment, so that sample always lies in the same segment.
  always_ff @(posedge clk) begin
    if (ce) scale_held <= scale;
  end

  logic signed [18:0] wide_feedback_im, wide_x_im;

  always_comb begin
    carry = second_x & (ROTATE ? scale_x : scale_held);
    sum_re = 19'(feedback_re) + 19'(x_re) + 19'(carry);
    difference_re = feedback_re - x_re;
    wide_feedback_im = 19'(feedback_im);
    wide_x_im = 19'(x_im);
    sum_im = wide_feedback_im + (rotate_x ? ~wide_x_im : wide_x_im) + 19'(ROTATE ? rotate_x : carry);
    difference_im = wide_feedback_im + (rotate_x ? wide_x_im : ~wide_x_im) + 19'(!rotate_x);
  end

  logic signed [18:0] out1_re, out1_im, back1_re, back1_im;
  logic signed [17:0] back_re, back_im;
  logic low1_re, low1_im;
  logic compute1, scaled1, last1, last2, parity1, parity2;
  logic [3:0] flags2;

  always_ff @(posedge clk) begin
    if (ce) begin
      out1_re <= second_x ? sum_re : 19'(feedback_re);
      out1_im <= second_x ? sum_im : 19'(feedback_im);
      back1_re <= second_x ? difference_re : 19'(x_re);
      back1_im <= second_x ? difference_im : 19'(x_im);
      low1_re <= half_low(feedback_re[1:0], x_re[1:0]);
      low1_im <= half_low(feedback_im[1:0], x_im[1:0]);
      compute1 <= second_x;
      scaled1 <= second_x & scale_x;
      last1 <= last_x;
      parity1 <= parity_x;
    end
  end

  // ROUND OR SATURATE
  always_ff @(posedge clk) begin
    if (ce) begin
      out_re <= limit(out1_re, {out1_re[18:2], low1_re}, scaled1);
      out_im <= limit(out1_im, ROTATE ? halve(out1_im) : {out1_im[18:2], low1_im}, scaled1);
      back_re <= limit(back1_re, halve(back1_re), scaled1);
      back_im <= limit(back1_im, halve(back1_im), scaled1);
      flags2 <= {4{compute1 && !scaled1}} & {overflow(out1_re), overflow(out1_im),
                                            overflow(back1_re), overflow(back1_im)};
      last2 <= last1;
      parity2 <= parity1;
    end
  end

  // FEEDBACK MEMORY
  // The two registers after the adders are part of the loop, so the memory
  // holds the rest.
  fft_delay #(.WIDTH(36), .DEPTH(DELAY - 2), .STYLE(MEMORY)) u_delay (
    .clk, .rst, .ce,
    .din({back_re, back_im}),
    .dout({feedback_re, feedback_im})
  );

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
