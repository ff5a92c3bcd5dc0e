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

  logic second, scale, last;
  assign second = position[SHIFT];
  assign scale = bank_table[position[11:10]] ? scale_bits[1] : scale_bits[0];
  assign last = &position[9:0];

  // INPUT STAGE
  // -j x swaps the parts and negates the new imaginary part. The swap gets its
  // own register, so that only the choice of add or subtract is left to the
  // imaginary adders.
  logic signed [17:0] x_re, x_im;
  logic second_x, scale_x, last_x, parity_x;

  if (ROTATE) begin : g_rotate
    logic rotate, rotate_x;

    assign rotate = position[SHIFT+1] & position[SHIFT];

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
    assign scale_x = scale;
    assign last_x = last;
    assign parity_x = position[10];
  end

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

  // ADD AND SUBTRACT
  // Each adder also makes the first-half choice (out1 = feedback, back1 = x)
  // in its own carry-chain LUTs, so no multiplexer follows it. A scaled sum
  // adds 1 through the carry input, so no incrementer follows it. The
  // imaginary sum of a rotating stage needs that input for the negation and
  // is halved after the register like the differences.
  localparam logic [15:0] ADD = 16'h6A6A;         // a + (c ? b : 0)
  localparam logic [15:0] ADD_SWAP = 16'h9A6A;    // a + (c ? b ^ d : 0)
  localparam logic [15:0] SUBTRACT = 16'hD2D8;    // (a ? b : 0) + (a ? ~c : c)
  localparam logic [15:0] SUBTRACT_SWAP = 16'hD278; // (a ? b : 0) + (a & d ? ~c : c)

  logic signed [17:0] feedback_re, feedback_im;
  logic signed [18:0] sum_re, sum_im, difference_re, difference_im;
  logic carry, scale_held;

  // The carry takes the scale bit of the previous sample, which keeps the
  // bank select out of the adder path. A sum is never formed on position 0
  // of a segment, so that sample always lies in the same segment.
  always_ff @(posedge clk) begin
    if (ce) scale_held <= scale;
  end

  assign carry = second_x & (ROTATE ? scale_x : scale_held);

  logic [18:0] wide_feedback_re, wide_feedback_im, wide_x_re, wide_x_im;
  logic [18:0] all_second;

  assign wide_feedback_re = 19'(feedback_re);
  assign wide_feedback_im = 19'(feedback_im);
  assign wide_x_re = 19'(x_re);
  assign wide_x_im = 19'(x_im);
  assign all_second = {19{second_x}};

  fft_carry_chain #(.WIDTH(19), .INIT(ADD)) u_sum_re (
    .a(wide_feedback_re), .b(wide_x_re), .c(all_second), .d('1),
    .carry, .sum(sum_re)
  );

  fft_carry_chain #(.WIDTH(19), .INIT(SUBTRACT)) u_difference_re (
    .a(all_second), .b(wide_feedback_re), .c(wide_x_re), .d('1),
    .carry(second_x), .sum(difference_re)
  );

  if (ROTATE) begin : g_rotate_im
    logic [18:0] all_rotate, all_direct;

    assign all_rotate = {19{g_rotate.rotate_x}};
    assign all_direct = {19{!g_rotate.rotate_x}};

    fft_carry_chain #(.WIDTH(19), .INIT(ADD_SWAP)) u_sum_im (
      .a(wide_feedback_im), .b(wide_x_im), .c(all_second), .d(all_rotate),
      .carry(g_rotate.rotate_x), .sum(sum_im)
    );

    fft_carry_chain #(.WIDTH(19), .INIT(SUBTRACT_SWAP)) u_difference_im (
      .a(all_second), .b(wide_feedback_im), .c(wide_x_im), .d(all_direct),
      .carry(second_x & !g_rotate.rotate_x), .sum(difference_im)
    );
  end else begin : g_direct_im
    fft_carry_chain #(.WIDTH(19), .INIT(ADD)) u_sum_im (
      .a(wide_feedback_im), .b(wide_x_im), .c(all_second), .d('1),
      .carry, .sum(sum_im)
    );

    fft_carry_chain #(.WIDTH(19), .INIT(SUBTRACT)) u_difference_im (
      .a(all_second), .b(wide_feedback_im), .c(wide_x_im), .d('1),
      .carry(second_x), .sum(difference_im)
    );
  end

  logic signed [18:0] out1_re, out1_im, back1_re, back1_im;
  logic signed [17:0] back_re, back_im;
  logic low1_re;
  logic compute1, scaled1, last1, last2, parity1, parity2;
  logic [3:0] flags2;

  always_ff @(posedge clk) begin
    if (ce) begin
      out1_re <= sum_re;
      out1_im <= sum_im;
      back1_re <= difference_re;
      back1_im <= difference_im;
      low1_re <= half_low(feedback_re[1:0], x_re[1:0]);
      compute1 <= second_x;
      scaled1 <= second_x & scale_x;
      last1 <= last_x;
      parity1 <= parity_x;
    end
  end

  // ROUND OR SATURATE
  // The halved and clipped outputs are formed in their own carry chains.
  logic signed [17:0] halved_back_re, halved_back_im;

  if (ROTATE) begin : g_halve_im
    logic signed [17:0] halved_out_im;

    fft_halve_clip u_halve_out_im (
      .value(out1_im), .scaled(scaled1), .result(halved_out_im)
    );

    always_ff @(posedge clk) begin
      if (ce) out_im <= halved_out_im;
    end
  end else begin : g_round_im
    logic low1_im;

    always_ff @(posedge clk) begin
      if (ce) begin
        low1_im <= half_low(feedback_im[1:0], x_im[1:0]);
        out_im <= limit(out1_im, {out1_im[18:2], low1_im}, scaled1);
      end
    end
  end

  fft_halve_clip u_halve_back_re (
    .value(back1_re), .scaled(scaled1), .result(halved_back_re)
  );

  fft_halve_clip u_halve_back_im (
    .value(back1_im), .scaled(scaled1), .result(halved_back_im)
  );

  always_ff @(posedge clk) begin
    if (ce) begin
      out_re <= limit(out1_re, {out1_re[18:2], low1_re}, scaled1);
      back_re <= halved_back_re;
      back_im <= halved_back_im;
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
