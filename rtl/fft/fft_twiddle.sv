// Twiddle rotation between radix-2^2 stages, four 18x18 products per sample.
module fft_twiddle #(
  parameter int LENGTH = 1024,              // L of W_L
  parameter logic [11:0] POSITION_RESET = '0,
  parameter string TABLE_FILE = "rtl/gen/twiddle_L1024.hex",
  parameter string TABLE_STYLE = "block"
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,
  output logic [11:0] event_count,
  output logic event_finished,
  output logic event_parity
);

  localparam int AW = $clog2(LENGTH);
  localparam logic signed [17:0] LIMIT = 18'sd131071;

  // POSITION OF THE SAMPLE ON in_re, in_im
  logic [11:0] position;

  always_ff @(posedge clk) begin
    if (rst) position <= POSITION_RESET;
    else if (ce) position <= position + 1'b1;
  end

  // EXPONENT
  // Quarter 1 of a block takes W^2m, quarter 2 W^m and quarter 3 W^3m.
  // Quarter 0 passes unchanged, because 1.0 is not in the table.
  logic [AW-3:0] offset;
  logic [1:0] quarter;
  logic [AW-1:0] exponent;

  assign quarter = position[AW-1:AW-2];
  assign offset = position[AW-3:0];

  always_comb begin
    case (quarter)
      2'd0: exponent = '0;
      2'd1: exponent = AW'({offset, 1'b0});
      2'd2: exponent = AW'(offset);
      default: exponent = AW'({offset, 1'b0}) + AW'(offset);
    endcase
  end

  // TABLE
  logic [AW-1:0] address;
  logic [35:0] table_word, coefficient;
  logic signed [17:0] z1_re, z1_im, z2_re, z2_im, zc_re, zc_im, z3_re, z3_im;
  logic signed [17:0] z4_re, z4_im, z5_re, z5_im;
  logic last1, last2, lastc, last3, last4, last5, last6, last7;
  logic bypass1, bypass2, bypassc, bypass3, bypass4, bypass5, bypass6;
  logic [9:1] parity;

  if (TABLE_STYLE == "block") begin : g_block
    (* rom_style = "block" *) logic [35:0] twiddles [LENGTH];
    initial $readmemh(TABLE_FILE, twiddles);
    always_ff @(posedge clk) if (ce) table_word <= twiddles[address];
  end else begin : g_logic
    (* rom_style = "logic" *) logic [35:0] twiddles [LENGTH];
    initial $readmemh(TABLE_FILE, twiddles);
    always_ff @(posedge clk) if (ce) table_word <= twiddles[address];
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      address <= exponent;
      z1_re <= in_re;
      z1_im <= in_im;
      last1 <= &position[9:0];
      parity <= {parity[8:1], position[10]};
      bypass1 <= quarter == 2'd0;
      z2_re <= z1_re;
      z2_im <= z1_im;
      last2 <= last1;
      bypass2 <= bypass1;
    end
  end

  // A fabric register after the table lets the block RAM output and the
  // multiplier inputs be placed apart.
  always_ff @(posedge clk) begin
    if (ce) begin
      coefficient <= table_word;
      zc_re <= z2_re;
      zc_im <= z2_im;
      lastc <= last2;
      bypassc <= bypass2;
    end
  end

  // MULTIPLY
  // Every multiplier gets its own operand registers, so each can sit next to
  // its MULT18X18D. The second copy of each operand has a reset only so that
  // synthesis does not merge it with the first.
  logic signed [17:0] re_for_cos, re_for_sin, im_for_cos, im_for_sin;
  logic signed [17:0] cos_for_re, sin_for_re, cos_for_im, sin_for_im;
  logic signed [35:0] re_cos_early, im_sin_early, re_sin_early, im_cos_early;
  logic signed [35:0] re_cos, im_sin, re_sin, im_cos;
  logic signed [17:0] zp_re, zp_im;
  logic lastp, bypassp;

  always_ff @(posedge clk) begin
    if (ce) begin
      re_for_cos <= zc_re;
      im_for_cos <= zc_im;
      cos_for_re <= coefficient[35:18];
      sin_for_re <= coefficient[17:0];
      last3 <= lastc;
      bypass3 <= bypassc;
      z3_re <= zc_re;
      z3_im <= zc_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_for_sin <= '0;
      im_for_sin <= '0;
      cos_for_im <= '0;
      sin_for_im <= '0;
    end else if (ce) begin
      re_for_sin <= zc_re;
      im_for_sin <= zc_im;
      cos_for_im <= coefficient[35:18];
      sin_for_im <= coefficient[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      re_cos_early <= re_for_cos * cos_for_re;
      im_sin_early <= im_for_sin * sin_for_im;
      re_sin_early <= re_for_sin * sin_for_re;
      im_cos_early <= im_for_cos * cos_for_im;
      lastp <= last3;
      bypassp <= bypass3;
      zp_re <= z3_re;
      zp_im <= z3_im;
    end
  end

  // A second product register leaves the first one free to sit at the DSP.
  always_ff @(posedge clk) begin
    if (ce) begin
      re_cos <= re_cos_early;
      im_sin <= im_sin_early;
      re_sin <= re_sin_early;
      im_cos <= im_cos_early;
      last4 <= lastp;
      bypass4 <= bypassp;
      z4_re <= zp_re;
      z4_im <= zp_im;
    end
  end

  // SUM, ROUND AND SATURATE
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] sum_re, sum_im;       // low bits feed only the carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [36:16] product_re, product_im;
  logic sticky_re, sticky_im;

  assign sum_re = 37'(re_cos) - 37'(im_sin);
  assign sum_im = 37'(re_sin) + 37'(im_cos);
  logic signed [19:0] rounded_re, rounded_im;
  logic [1:0] flags7;

  // rhe(value, 17), with the OR of value[15:0] found a step earlier
  function automatic logic signed [19:0] round17(input logic signed [36:16] value,
                                                 input logic sticky);
    logic round_up;
    round_up = value[16] & (value[17] | sticky);
    return value[36:17] + 20'(round_up);
  endfunction

  function automatic logic overflow(input logic signed [19:0] value);
    return (!value[19] && value[18:17] != 2'b00)
        || (value[19] && (value[18:17] != 2'b11 || value[16:0] == '0));
  endfunction

  function automatic logic signed [17:0] clip(input logic signed [19:0] value);
    if (!overflow(value)) return value[17:0];
    return value[19] ? -LIMIT : LIMIT;
  endfunction

  always_ff @(posedge clk) begin
    if (ce) begin
      product_re <= sum_re[36:16];
      product_im <= sum_im[36:16];
      // The low 16 bits of a - b are zero when those of a and b are equal,
      // and those of a + b when a ^ b equals (a | b) << 1.
      sticky_re <= re_cos[15:0] != im_sin[15:0];
      sticky_im <= (re_sin[15:0] ^ im_cos[15:0]) != 16'((re_sin[15:0] | im_cos[15:0]) << 1);
      last5 <= last4;
      bypass5 <= bypass4;
      z5_re <= z4_re;
      z5_im <= z4_im;
      rounded_re <= bypass5 ? 20'(z5_re) : round17(product_re, sticky_re);
      rounded_im <= bypass5 ? 20'(z5_im) : round17(product_im, sticky_im);
      last6 <= last5;
      bypass6 <= bypass5;
      out_re <= clip(rounded_re);
      out_im <= clip(rounded_im);
      flags7 <= {2{!bypass6}} & {overflow(rounded_re), overflow(rounded_im)};
      last7 <= last6;
    end
  end

  fft_event_counter #(.FLAGS(2)) u_events (
    .clk, .rst, .ce,
    .flags(flags7),
    .last(last7),
    .parity(parity[9]),
    .count(event_count),
    .finished(event_finished),
    .finished_parity(event_parity)
  );

endmodule
