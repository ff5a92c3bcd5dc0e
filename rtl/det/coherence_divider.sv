// Non-restoring divider for the per-bin coherence, two divisions in flight.
module coherence_divider (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,                 // level, held until accept
  output logic         accept,
  input  logic [111:0] numerator,             // taken in the cycle after accept
  input  logic [111:0] denominator,
  input  logic         zero,                  // denominator is zero: quotient 0
  output logic         done,
  output logic [16:0]  quotient,              // min(2^16, floor(numerator * 2^16 / denominator))
  output logic         idle
);

  // A 114-bit add does not close at 167 MHz, so every step is split into a low
  // and a high half on consecutive cycles. Two divisions circulate through the
  // two halves in turn (positions L and H), each taking a step every second
  // cycle. A new division enters the low half directly when position L is
  // empty, with its first step a subtraction without shift that decides the
  // clamp, so no select sits behind either adder.
  localparam int STEPS = 17;

  // POSITION L
  logic         l_busy;
  logic         l_zero;
  logic [4:0]   l_count;
  logic [113:0] l_remainder;
  logic [111:0] l_denominator;
  logic [15:0]  l_bits;

  // POSITION H
  logic         h_busy;
  logic         h_zero;
  logic         h_subtract;
  logic         h_carry;
  logic [4:0]   h_count;
  logic [56:0]  h_operand;                    // upper half of the shifted remainder
  logic [56:0]  h_low;
  logic [111:0] h_denominator;
  logic [15:0]  h_bits;

  logic        finishing;

  // LOW HALF
  logic        enter;
  logic        subtract;
  logic [56:0] low_operand;
  logic [56:0] low_divisor;
  logic [57:0] low_sum;

  // The entry is decided a cycle ahead, because its select reaches every bit
  // of both halves.
  assign accept = start && !(h_busy && !finishing) && !enter;

  always_ff @(posedge clk) begin
    if (rst) enter <= 1'b0;
    else enter <= accept;
  end

  assign subtract = enter || !l_remainder[113];
  assign low_operand = enter ? numerator[56:0] : {l_remainder[55:0], 1'b0};
  assign low_divisor = (enter ? denominator[56:0] : l_denominator[56:0]) ^ {57{subtract}};
  assign low_sum = {1'b0, low_operand} + {1'b0, low_divisor} + {57'd0, subtract};

  // HIGH HALF
  logic [56:0] high_divisor;
  logic [56:0] high_sum;
  logic [16:0] bits;
  logic [16:0] final_bits;
  logic        final_zero;
  logic        final_step;

  assign high_divisor = {2'b00, h_denominator[111:57]} ^ {57{h_subtract}};
  assign high_sum = h_operand + high_divisor + {56'd0, h_carry};
  assign finishing = h_busy && h_count == 5'd0;
  assign bits = {h_bits, !high_sum[56]};

  always_ff @(posedge clk) begin
    h_subtract <= subtract;
    h_carry <= low_sum[57];
    h_low <= low_sum[56:0];
    if (enter) begin
      h_zero <= zero;
      h_count <= 5'(STEPS - 1);
      h_operand <= {2'b00, numerator[111:57]};
      h_denominator <= denominator;
      h_bits <= '0;
    end else begin
      h_zero <= l_zero;
      h_count <= l_count;
      h_operand <= l_remainder[112:56];
      h_denominator <= l_denominator;
      h_bits <= l_bits;
    end

    l_zero <= h_zero;
    l_count <= h_count - 5'd1;
    l_remainder <= {high_sum, h_low};
    l_denominator <= h_denominator;
    l_bits <= bits[15:0];

    final_bits <= bits;
    final_zero <= h_zero;
    quotient <= final_zero ? 17'd0 : (final_bits[16] ? 17'h1_0000 : {1'b0, final_bits[15:0]});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l_busy <= 1'b0;
      h_busy <= 1'b0;
      final_step <= 1'b0;
      done <= 1'b0;
    end else begin
      h_busy <= l_busy || enter;
      l_busy <= h_busy && !finishing;
      final_step <= finishing;
      done <= final_step;
    end
  end

  assign idle = !enter && !l_busy && !h_busy && !final_step && !done;

endmodule
