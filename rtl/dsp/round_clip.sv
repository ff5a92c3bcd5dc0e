// rhe(value, SHIFT) clipped to +-(2^(WIDTH - 1) - 1), a register and a carry chain after the value.
module round_clip #(
  parameter int IN_WIDTH = 36,
  parameter int SHIFT = 16,
  parameter int WIDTH = 17
) (
  input  logic                       clk,
  input  logic signed [IN_WIDTH-1:0] value,
  output logic signed [WIDTH-1:0]    result,           // one cycle after the value, to be registered
  output logic                       clip
);

  localparam int QUOTIENT = IN_WIDTH - SHIFT;

  // Every bit of the chain takes {d, c, b, a} = {top bit, high, in range,
  // quotient bit}. In range it passes the quotient bit, so the chain adds the
  // rounding carry. High forces +LIMIT and low forces -LIMIT but for bit 0,
  // which is set after the chain. The generate is 0 outside range, so a forced
  // value sees no carry. Clipping in the chain keeps the limits out of the
  // output register's reset, which would give every clipped register a reset
  // net of its own.
  localparam logic [15:0] SELECT = 16'h0BF8;

  // RANGE TESTS
  // Whether the value lies in range is registered for both values of the
  // rounding carry, so the cycle of the chain starts from one level of logic.
  logic [QUOTIENT-1:0] quotient;
  logic                negative, fits, at_max, at_min;
  logic [WIDTH-1:0]    kept;
  logic                carry;
  logic [1:0]          high_if, low_if, in_range_if;  // indexed by the carry
  logic                high, low, in_range;
  logic [WIDTH-1:0]    chain_sum, top;

  assign quotient = value[IN_WIDTH-1:SHIFT];
  assign negative = value[IN_WIDTH-1];
  assign fits = quotient[QUOTIENT-1:WIDTH-1] == '0 || quotient[QUOTIENT-1:WIDTH-1] == '1;
  assign at_max = quotient[WIDTH-2:0] == '1;
  assign at_min = quotient[WIDTH-2:0] == '0;

  always_ff @(posedge clk) begin
    kept <= quotient[WIDTH-1:0];
    carry <= value[SHIFT-1] && (value[SHIFT-2:0] != '0 || value[SHIFT]);
    high_if <= {!negative && (!fits || at_max), !negative && !fits};
    low_if <= {negative && !fits, negative && (!fits || at_min)};
    in_range_if <= {fits && !(negative ? 1'b0 : at_max), fits && !(negative ? at_min : 1'b0)};
  end

  // CLIP AND ROUND
  assign high = high_if[carry];
  assign low = low_if[carry];
  assign in_range = in_range_if[carry];
  assign top = {1'b1, {(WIDTH - 1){1'b0}}};

  fft_carry_chain #(.WIDTH(WIDTH), .INIT(SELECT)) u_chain (
    .a(kept), .b({WIDTH{in_range}}), .c({WIDTH{high}}), .d(top),
    .carry(carry && in_range_if[1]), .sum(chain_sum)
  );

  assign result = {chain_sum[WIDTH-1:1], chain_sum[0] | low};
  assign clip = high || low;

endmodule
