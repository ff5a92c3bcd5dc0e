// Hann weighting of the input samples ahead of the first butterfly.
module fft_window #(
  parameter string HANN_FILE = "rtl/gen/hann.hex"
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic [9:0] position,              // of the sample on in_sample
  input  logic [31:0] in_sample,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  (* rom_style = "block" *) logic [17:0] hann [1024];
  initial $readmemh(HANN_FILE, hann);

  logic [17:0] weight_read, weight_for_re, weight_for_im;
  logic signed [15:0] i_read, q_read, i_hold, q_hold;
  logic signed [33:0] product_re, product_im;

  // rhe(value, 15), which cannot leave 18 bits for a 16-bit sample
  function automatic logic signed [17:0] round15(input logic signed [33:0] value);
    logic signed [18:0] quotient;
    logic round_up;
    quotient = value[33:15];
    round_up = value[14] & (value[15] | (|value[13:0]));
    return 18'(quotient + 19'(round_up));
  endfunction

  // ROM AND OPERAND REGISTERS
  always_ff @(posedge clk) begin
    if (ce) begin
      weight_read <= hann[position];
      {i_read, q_read} <= in_sample;
      weight_for_re <= weight_read;
      i_hold <= i_read;
      q_hold <= q_read;
    end
  end

  // One weight register per multiplier, so each can sit next to its
  // MULT18X18D. The second has a reset only so that synthesis keeps it apart.
  always_ff @(posedge clk) begin
    if (rst) weight_for_im <= '0;
    else if (ce) weight_for_im <= weight_read;
  end

  // MULTIPLY AND ROUND
  always_ff @(posedge clk) begin
    if (ce) begin
      product_re <= i_hold * $signed(weight_for_re);
      product_im <= q_hold * $signed(weight_for_im);
      out_re <= round15(product_re);
      out_im <= round15(product_im);
    end
  end

endmodule
