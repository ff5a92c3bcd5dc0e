// Hann weighting of the input samples ahead of the first butterfly.
module fft_window #(
  parameter string HANN_FILE = "rtl/gen/hann.hex"
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic [9:0] position,              // of the sample on in_sample, 0 in reset
  input  logic [31:0] in_sample,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  (* rom_style = "block" *) logic [17:0] hann [1024];
  initial $readmemh(HANN_FILE, hann);

  logic [17:0] weight_read, weight_hold;
  logic [9:0] rom_address;
  logic signed [15:0] i_read, q_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_re, product_im;   // [35:34] copy the sign
  /* verilator lint_on UNUSEDSIGNAL */

  // rhe(value, 15), which cannot leave 18 bits for a 16-bit sample
  function automatic logic signed [17:0] round15(input logic signed [33:0] value);
    logic signed [18:0] quotient;
    logic round_up;
    quotient = value[33:15];
    round_up = value[14] & (value[15] | (|value[13:0]));
    return 18'(quotient + 19'(round_up));
  endfunction

  // ROM AND SAMPLE REGISTERS
  // The ROM is read one sample ahead into a fabric register, so that its slow
  // block RAM output never drives a multiplier input directly. In reset it
  // reads the weight of sample 0, which the first accepted sample then takes.
  assign rom_address = rst ? position : position + 10'd1;

  always_ff @(posedge clk) begin
    if (ce || rst) weight_read <= hann[rom_address];
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      weight_hold <= weight_read;
      {i_read, q_read} <= in_sample;
    end
  end

  // MULTIPLY AND ROUND
  // The operand and product registers are the input and output registers of
  // the MULT18X18D.
  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_re (
    .clk, .ce, .a(18'(i_read)), .b(weight_hold), .p(product_re)
  );

  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_im (
    .clk, .ce, .a(18'(q_read)), .b(weight_hold), .p(product_im)
  );

  always_ff @(posedge clk) begin
    if (ce) begin
      out_re <= round15(product_re[33:0]);
      out_im <= round15(product_im[33:0]);
    end
  end

endmodule
