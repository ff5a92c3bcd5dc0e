// Pipelined sum of operands times constant coefficients, built from adders of canonical signed digits.
module csd_sum #(
  parameter int OPERANDS = 2,
  parameter int WIDTH = 16,                         // signed operands
  /* verilator lint_off ASCRANGE */
  parameter logic [0:OPERANDS-1][31:0] COEFFICIENT = '1,   // signed, in operand order
  /* verilator lint_on ASCRANGE */
  parameter int STAGES = 1,                         // registers, the last one at the output
  parameter int SUM_WIDTH = 32
) (
  input  logic                            clk,
  input  logic [OPERANDS-1:0][WIDTH-1:0]  operand,
  output logic signed [SUM_WIDTH-1:0]     sum
);

  // DIGITS AND TREE SHAPE
  // Every nonzero digit of every coefficient is one term, an operand shifted
  // left. Terms are taken from the highest digit down. Node i of level l adds
  // nodes 2i and 2i + 1 of level l - 1, or passes node 2i on when it has no
  // partner, so neighbours are added first and each node only spans the digits
  // between its terms. A node holds its value divided by 2^lsb. Its sign
  // relative to the sum is that of its first term, so a term with a minus digit
  // turns its adder into a subtractor and no operand is ever negated.
  localparam int DIGITS = 34;
  localparam int MAX_TERMS = 40;
  localparam int MAX_LEVELS = 7;

  // Node fields in one word per node, so that elaboration builds the tree once.
  localparam int F_LSB = 0;                         // 7 bits
  localparam int F_WIDTH = 7;                       // 7 bits
  localparam int F_OPERAND = 14;                    // 6 bits, terms only
  localparam int F_NEGATIVE = 20;
  localparam int F_SUBTRACTS = 21;
  localparam int F_PAIRED = 22;
  localparam int F_VALID = 23;
  localparam int FIELDS = 24;

  typedef logic [MAX_LEVELS*MAX_TERMS*FIELDS-1:0] layout_t;

  function automatic int signed_width(input longint low, input longint high);
    int bits;
    bits = 1;
    while (low < -(longint'(1) <<< (bits - 1)) || high > (longint'(1) <<< (bits - 1)) - 1) bits++;
    return bits;
  endfunction

  function automatic layout_t layout();
    layout_t result;
    int      lsb [MAX_TERMS];
    bit      negative [MAX_TERMS];
    longint  low [MAX_TERMS];                       // range of the node, in units of the sum
    longint  high [MAX_TERMS];
    int      digit;
    int      nodes, first, second;
    longint  value;
    bit      subtract, paired;
    logic [FIELDS-1:0] word;

    result = '0;
    nodes = 0;
    for (int p = DIGITS - 1; p >= 0; p--)
      for (int k = 0; k < OPERANDS && nodes < MAX_TERMS; k++) begin
        // nonadjacent form: digit p is bit p + 1 of 3c less bit p + 1 of c
        value = longint'($signed(COEFFICIENT[k]));
        digit = int'(((3 * value) >>> (p + 1)) & 1) - int'((value >>> (p + 1)) & 1);
        if (digit != 0) begin
          lsb[nodes] = p;
          negative[nodes] = digit < 0;
          low[nodes] = -(longint'(1) <<< (WIDTH - 1 + p));
          high[nodes] = ((longint'(1) <<< (WIDTH - 1)) - 1) <<< p;
          word = '0;
          word[F_LSB +: 7] = 7'(p);
          word[F_WIDTH +: 7] = 7'(WIDTH);
          word[F_OPERAND +: 6] = 6'(k);
          word[F_NEGATIVE] = digit < 0;
          word[F_VALID] = 1'b1;
          result[nodes * FIELDS +: FIELDS] = word;
          nodes++;
        end
      end

    for (int l = 1; l < MAX_LEVELS && nodes > 1; l++) begin
      for (int i = 0; i < (nodes + 1) / 2; i++) begin
        first = 2 * i;
        second = first + 1;
        paired = second < nodes;
        subtract = paired && negative[first] != negative[second];
        if (paired) begin
          if (lsb[second] < lsb[first]) lsb[i] = lsb[second]; else lsb[i] = lsb[first];
          low[i] = subtract ? low[first] - high[second] : low[first] + low[second];
          high[i] = subtract ? high[first] - low[second] : high[first] + high[second];
        end else begin
          lsb[i] = lsb[first];
          low[i] = low[first];
          high[i] = high[first];
        end
        negative[i] = negative[first];
        word = '0;
        word[F_LSB +: 7] = 7'(lsb[i]);
        word[F_WIDTH +: 7] = 7'(signed_width(low[i] >>> lsb[i], high[i] >>> lsb[i]));
        word[F_NEGATIVE] = negative[i];
        word[F_SUBTRACTS] = subtract;
        word[F_PAIRED] = paired;
        word[F_VALID] = 1'b1;
        result[(l * MAX_TERMS + i) * FIELDS +: FIELDS] = word;
      end
      nodes = (nodes + 1) / 2;
    end
    return result;
  endfunction

  localparam layout_t LAYOUT = layout();

  function automatic int term_count();
    longint value;
    int terms;
    terms = 0;
    for (int k = 0; k < OPERANDS; k++) begin
      value = longint'($signed(COEFFICIENT[k]));
      for (int p = 0; p < DIGITS; p++)
        if ((((3 * value) >>> (p + 1)) & 1) != ((value >>> (p + 1)) & 1)) terms++;
    end
    return terms;
  endfunction

  function automatic int field(input int level, input int index, input int position, input int bits);
    return int'((LAYOUT >> ((level * MAX_TERMS + index) * FIELDS + position)) & ((1 << bits) - 1));
  endfunction

  function automatic int level_count(input int level);
    int nodes;
    nodes = 0;
    while (nodes < MAX_TERMS && field(level, nodes, F_VALID, 1) != 0) nodes++;
    return nodes;
  endfunction

  function automatic int levels();
    int l;
    l = 0;
    while (level_count(l) > 1) l++;
    return l;
  endfunction

  localparam int LEVELS = levels();

  function automatic bit registered(input int level);
    return level > 0 && (level * STAGES) / LEVELS > ((level - 1) * STAGES) / LEVELS;
  endfunction

  // CHECKS
  localparam int ROOT_LSB = field(LEVELS, 0, F_LSB, 7);
  localparam int ROOT_WIDTH = field(LEVELS, 0, F_WIDTH, 7);

  if (term_count() > MAX_TERMS) begin : g_terms_check
    $error("csd_sum: %0d digits, at most %0d", term_count(), MAX_TERMS);
  end
  if (STAGES < 1 || STAGES > LEVELS) begin : g_stages_check
    $error("csd_sum: %0d stages for %0d adder levels", STAGES, LEVELS);
  end
  if (field(LEVELS, 0, F_NEGATIVE, 1) != 0) begin : g_sign_check
    $error("csd_sum: the highest digit must be positive");
  end
  if (ROOT_WIDTH + ROOT_LSB > SUM_WIDTH) begin : g_width_check
    $error("csd_sum: the sum needs %0d bits", ROOT_WIDTH + ROOT_LSB);
  end

  // ADDER TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    for (genvar i = 0; i < level_count(l); i++) begin : g_node
      localparam int LSB = field(l, i, F_LSB, 7);
      localparam int W = field(l, i, F_WIDTH, 7);

      logic signed [W-1:0] value;

      if (l == 0) begin : g_term
        assign value = operand[field(0, i, F_OPERAND, 6)];
      end else begin : g_add
        localparam int FIRST_SHIFT = field(l - 1, 2 * i, F_LSB, 7) - LSB;

        logic signed [W-1:0] first, next;
        assign first = W'(g_level[l-1].g_node[2*i].value) <<< FIRST_SHIFT;

        if (field(l, i, F_PAIRED, 1) != 0) begin : g_pair
          localparam int SECOND_SHIFT = field(l - 1, 2 * i + 1, F_LSB, 7) - LSB;
          localparam bit SUBTRACT = field(l, i, F_SUBTRACTS, 1) != 0;
          // Bits below the higher operand's lsb pass straight from the lower
          // one, except where that one is subtracted and needs the borrow.
          localparam int SKIP = SUBTRACT && SECOND_SHIFT == 0 ? 0 : FIRST_SHIFT + SECOND_SHIFT;

          logic signed [W-1:0] second;
          assign second = W'(g_level[l-1].g_node[2*i+1].value) <<< SECOND_SHIFT;

          if (SKIP > 0) begin : g_low
            assign next[SKIP-1:0] = FIRST_SHIFT == 0 ? first[SKIP-1:0] : second[SKIP-1:0];
          end

          // The adders are carry chains of their own, because yosys would merge
          // chained additions into carry-save trees that take more LUTs.
          fft_carry_chain #(.WIDTH(W - SKIP), .INIT(SUBTRACT ? 16'h9A9A : 16'h6A6A)) u_add (
            .a(first[W-1:SKIP]), .b(second[W-1:SKIP]), .c('1), .d('1), .carry(SUBTRACT), .sum(next[W-1:SKIP])
          );
        end else begin : g_pass
          assign next = first;
        end

        if (registered(l)) begin : g_register
          always_ff @(posedge clk) value <= next;
        end else begin : g_wire
          assign value = next;
        end
      end
    end
  end

  assign sum = SUM_WIDTH'(g_level[LEVELS].g_node[0].value) <<< ROOT_LSB;

endmodule
