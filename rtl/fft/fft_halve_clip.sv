// rhe(value, 1) when scaled, else the value clipped to 18 bits, in one carry chain.
module fft_halve_clip (
  input  logic signed [18:0] value,
  input  logic scaled,
  input  logic negative,                    // unscaled value below -LIMIT
  output logic signed [17:0] result
);

  // Every bit selects its propagate by {c, d}: 01 takes value[i+1] with the
  // rounding carry, 10 takes value[i], 11 takes 1 and 00 takes 0. Bit 17
  // takes value[18] (zero) on positive overflow instead. A negative overflow
  // sets bits 17 and 0 and clears the rest, which is -LIMIT. The generate is
  // 0, so an unscaled value sees no carry. Keeping -LIMIT out of the output
  // register's reset leaves every register of a unit on one reset net.
  localparam logic [15:0] SELECT = 16'hFAC0;

  logic positive;
  logic [17:0] mode_c, mode_d;

  assign positive = !value[18] && value[17];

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
    .carry(scaled & value[1] & value[0]), .sum(result)
  );

endmodule
