// rhe(value, 1) when scaled, else the value clipped to 18 bits, in one carry chain.
module fft_halve_clip (
  input  logic signed [18:0] value,
  input  logic scaled,
  output logic signed [17:0] result
);

  // Every bit selects its propagate by {c, d}: 01 takes value[i+1] with the
  // rounding carry, 10 takes value[i], 11 takes 1 and 00 takes 0. Bit 17
  // takes value[18] (zero) on positive overflow instead. A negative overflow
  // sets bits 17 and 0 and clears the rest, which is -LIMIT. The generate is
  // 0, so an unscaled value sees no carry. Keeping -LIMIT out of the output
  // register's reset leaves every register of a unit on one reset net.
  localparam logic [15:0] SELECT = 16'hFAC0;

  // -131072 passes as a plain value, which differs from -LIMIT only in bit
  // 0. That bit is set after the chain, so the 17-bit zero test stays off
  // the chain's mode inputs.
  logic positive, negative, minimum;
  logic [17:0] mode_c, mode_d, chain_sum;

  assign positive = !value[18] && value[17];
  assign negative = !scaled && value[18] && !value[17];
  assign minimum = !scaled && value[18:17] == 2'b11 && value[16:0] == '0;

  always_comb begin
    mode_c = {18{!scaled && !negative}};
    mode_d = {18{scaled || positive}};
    mode_c[0] = !scaled;
    mode_d[0] = scaled || positive || negative;
    mode_c[17] = !scaled && !positive;
    mode_d[17] = scaled || positive || negative;
  end

  fft_carry_chain #(.WIDTH(18), .INIT(SELECT)) u_chain (
    .a(value[18:1]), .b(value[17:0]), .c(mode_c), .d(mode_d),
    .carry(scaled & value[1] & value[0]), .sum(chain_sum)
  );

  assign result = {chain_sum[17:1], chain_sum[0] | minimum};

endmodule
