// Non-restoring divider for the per-bin coherence, one 114-bit step per cycle.
module coherence_divider (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,                 // pulse, operands taken with it
  input  logic [111:0] numerator,
  input  logic [111:0] denominator,
  input  logic         zero,                  // denominator is zero: quotient 0
  output logic         done,
  output logic [16:0]  quotient,              // min(2^16, floor(numerator * 2^16 / denominator))
  output logic         idle
);

  // The remainder is kept doubled, R = 2r, so that R = N stands for r = N/2
  // and the first step, 2R - 2D = 2(N - D), decides the clamp with the same
  // shift and subtract as the others. R stays within (-2D, 2D) and fits 114
  // bits, and the shifted remainder is taken modulo 2^114.
  localparam int STEPS = 17;

  logic         busy;
  logic         finish;
  logic         zero_held;
  logic [4:0]   count;
  logic [112:0] remainder;                    // sign held in subtract
  logic [16:0]  bits;

  // STEP
  // The adders take registers only. The addend holds 2D or -2D - 1 for the
  // step to come and is inverted after a step that changes the sign, so the
  // select sits behind the adders, where it has the time. The carry in is the
  // addend's own bit 0 (the subtract flag), which lies at the start of the
  // chain. Both upper sums are kept, or synthesis folds the select back into
  // one 114-bit carry chain.
  logic         subtract;
  logic [113:0] addend;
  logic [113:0] operand;
  logic [57:0]  low_sum;
  (* keep *) logic [56:0] high_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [57:0] high_sum_carry;     // bit 0 only carries the +1
  /* verilator lint_on UNUSEDSIGNAL */
  logic [113:0] step_result;
  logic         subtract_next;
  logic         flip;

  assign operand = {remainder[112:0], 1'b0};
  assign low_sum = {1'b0, operand[56:0]} + {1'b0, addend[56:0]} + {57'd0, addend[0]};
  assign high_sum = operand[113:57] + addend[113:57];
  assign high_sum_carry = {operand[113:57], 1'b1} + {addend[113:57], 1'b1};
  assign step_result = {low_sum[57] ? high_sum_carry[57:1] : high_sum, low_sum[56:0]};
  assign subtract_next = !step_result[113];
  assign flip = subtract ^ subtract_next;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      addend <= ~{1'b0, denominator, 1'b0};
      subtract <= 1'b1;
      zero_held <= zero;
      count <= 5'(STEPS - 1);
    end else if (busy) begin
      remainder <= step_result[112:0];
      addend <= addend ^ {114{flip}};
      subtract <= subtract_next;
      bits <= {bits[15:0], subtract_next};
      count <= count - 5'd1;
    end
    if (finish) quotient <= zero_held ? 17'd0 : (bits[16] ? 17'h1_0000 : {1'b0, bits[15:0]});
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= busy && count == 5'd0 && !start;
      done <= finish;
      if (start) busy <= 1'b1;
      else if (count == 5'd0) busy <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && start && busy) $error("coherence_divider: start while a division is in progress");
  end
`endif

  assign idle = !start && !busy && !finish && !done;

endmodule
