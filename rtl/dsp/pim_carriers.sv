// Interpolates both transmit carriers by two to 122.88 MS/s and squares them, once for both bands.
module pim_carriers #(
  parameter int SUM_STAGES = 3
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [1:0][31:0]  in_tx,              // T1, T2 as {I, Q}

  output logic              out_valid,          // even sample of a pair, the odd one follows
  output logic [1:0][33:0]  out_carrier,        // z as {re[16:0], im[16:0]}
  output logic              square_valid,       // SQUARE_DELAY cycles after out_valid
  output logic [1:0][33:0]  out_square,         // z^2 as {re[16:0], im[16:0]}
  output logic [1:0][1:0]   out_square_clip     // {re, im} saturated
);

  // STAGES
  // Stage s is the cycle s after an input sample. Input sample n yields the
  // pair of carrier samples 2(n - 5) and 2(n - 5) + 1, because the odd one
  // needs the five samples that follow it.
  localparam int PAIR = 4 + SUM_STAGES;
  localparam int SQUARE_DELAY = 4;
  localparam int LAST = PAIR + SQUARE_DELAY;

  logic [LAST:0] valid_at;

  assign valid_at[0] = in_valid && !rst;

  always_ff @(posedge clk)
    valid_at[LAST:1] <= rst ? '0 : valid_at[LAST-1:0];

  // ROUNDING
  // Round to nearest, ties to even, by a carry into the quotient.
  function automatic logic signed [31:0] round_even(input logic signed [31:0] value, input int shift);
    return (value >>> shift) + 32'(value[shift - 1] && ((value & ((32'sd1 <<< (shift - 1)) - 32'sd1)) != 0
                                                         || value[shift]));
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_carrier

    // TAP LINE
    // Each sample enters twice, I in its own cycle and Q in the next, so the
    // even positions hold the ten I taps in stage 1 and the ten Q taps in
    // stage 2. Only this history is cleared by a reset.
    localparam int LINE = 19;

    logic [LINE-1:0][15:0] line;
    logic [15:0]           q_hold;

    always_ff @(posedge clk) begin
      q_hold <= in_tx[c][15:0];
      if (rst)
        line <= '0;
      else if (valid_at[0] || valid_at[1])
        line <= {line[LINE-2:0], valid_at[0] ? in_tx[c][31:16] : q_hold};
    end

    // ODD SAMPLE
    // z[2m + 1] = rhe(sum of I_k (x[m + 1 - k] + x[m + k]), 16) with the taps
    // I_k = 8 J_k, so the sum of J_k is rounded by 13 bits.
    logic [4:0][16:0]      pair_sum;
    logic [15:0]           direct;                  // x[m], the even sample
    logic signed [30:0]    odd_sum;
    logic signed [16:0]    odd, odd_hold;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0]    odd_rounded;             // |z| <= 59,024
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      for (int k = 1; k <= 5; k++)
        pair_sum[k - 1] <= 17'($signed(line[2 * (4 + k)])) + 17'($signed(line[2 * (5 - k)]));
      direct <= line[10];
    end

    csd_sum #(
      .OPERANDS(5), .WIDTH(17), .STAGES(SUM_STAGES), .SUM_WIDTH(31),
      .COEFFICIENT({32'sd5100, -32'sd1418, 32'sd580, -32'sd219, 32'sd61})
    ) u_odd (
      .clk(clk), .operand(pair_sum), .sum(odd_sum)
    );

    assign odd_rounded = round_even(32'(odd_sum), 13);

    always_ff @(posedge clk) begin
      odd <= odd_rounded[16:0];
      odd_hold <= odd;
    end

    // PAIR
    // The even sample waits for the odd one in a short delay line.
    logic [SUM_STAGES-1:0][15:0] direct_delay;
    logic [15:0]                 direct_hold;
    logic [33:0]                 carrier;

    always_ff @(posedge clk) begin
      direct_delay <= {direct_delay[SUM_STAGES-2:0], direct};
      direct_hold <= direct_delay[SUM_STAGES-1];
      if (valid_at[PAIR - 1])
        carrier <= {17'($signed(direct_hold)), 17'($signed(direct_delay[SUM_STAGES-1]))};
      else
        carrier <= {odd_hold, odd};
    end

    assign out_carrier[c] = carrier;

    // SQUARE
    // re = (a + b)(a - b) and im = 2ab, one product each per cycle, the
    // factor 2 taken by rounding ab one bit less.
    logic signed [16:0] a, b;
    logic signed [17:0] a_plus_b, a_minus_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product_re, product_im;     // 33 bits used
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] re_clipped, im_clipped, square_re, square_im;
    logic [1:0]         clipped, clip;

    assign {a, b} = carrier;
    assign a_plus_b = 18'(a) + 18'(b);
    assign a_minus_b = 18'(a) - 18'(b);

    mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_square_re (
      .clk(clk), .ce(1'b1), .a(a_plus_b), .b(a_minus_b), .p(product_re)
    );
    mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_square_im (
      .clk(clk), .ce(1'b1), .a(18'(a)), .b(18'(b)), .p(product_im)
    );

    round_clip #(.IN_WIDTH(34), .SHIFT(16), .WIDTH(17)) u_re (
      .clk(clk), .value(product_re[33:0]), .result(re_clipped), .clip(clipped[1])
    );
    round_clip #(.IN_WIDTH(34), .SHIFT(15), .WIDTH(17)) u_im (
      .clk(clk), .value(product_im[33:0]), .result(im_clipped), .clip(clipped[0])
    );

    always_ff @(posedge clk) begin
      square_re <= re_clipped;
      square_im <= im_clipped;
      clip <= clipped;
    end

    assign out_square[c] = {square_re, square_im};
    assign out_square_clip[c] = clip;
  end

  assign out_valid = valid_at[PAIR];
  assign square_valid = valid_at[LAST];

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (!rst)
      assert (!(valid_at[0] && valid_at[1]))
        else $error("pim_carriers: samples on consecutive cycles");
`endif

endmodule
