// One branch of the PIM detector: exact |C|^2 and P*Q on one multiplier, then the coherence of the bin.
module coherence_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,                  // operands below are taken in this cycle
  input  logic [55:0] power,                  // P of the branch
  input  logic [55:0] ref_power,              // Q of the band
  input  logic [55:0] cross_re,               // |Cr|
  input  logic [55:0] cross_im,               // |Ci|
  output logic        busy,                   // operands still in use, no start allowed
  output logic        idle,                   // nothing in flight
  output logic        result_valid,
  output logic [16:0] result
);

  // Operands are split into three 18-bit limbs and a 2-bit top (bits 55:54).
  // The limbs go through the multiplier, one product per cycle in column order
  // (D = P*Q in 9 steps, then N = Cr^2 + Ci^2 in 12 with the squares' cross
  // terms doubled). The products with a top, E * 2^54, are summed in fabric
  // while the multiplier runs:
  //   E_D = p3*Q + q3*P[53:0],  E_N = sum over X of 2*x3*X[53:0] + x3^2 * 2^54.
  // E[17:0] enters column 3 and E >> 18 column 4.
  localparam int PROGRAM = 21;

  localparam logic [1:0] SRC_PQ = 2'd0;
  localparam logic [1:0] SRC_RE = 2'd1;
  localparam logic [1:0] SRC_IM = 2'd2;
  localparam logic [1:0] CORR_NONE = 2'd0;
  localparam logic [1:0] CORR_COL3 = 2'd1;
  localparam logic [1:0] CORR_COL4 = 2'd2;

  typedef struct packed {
    logic [1:0] source;
    logic [1:0] a_limb;
    logic [1:0] b_limb;
    logic       double_it;
    logic       first;
    logic       shift;
    logic [1:0] correction;
    logic       last;
    logic       numerator;                    // result goes to N, else D
  } step_t;

  function automatic step_t program_step(input logic [4:0] step);
    case (step)
      5'd0:  return '{SRC_PQ, 2'd0, 2'd0, 1'b0, 1'b1, 1'b0, CORR_NONE, 1'b0, 1'b0};
      5'd1:  return '{SRC_PQ, 2'd0, 2'd1, 1'b0, 1'b0, 1'b1, CORR_NONE, 1'b0, 1'b0};
      5'd2:  return '{SRC_PQ, 2'd1, 2'd0, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b0};
      5'd3:  return '{SRC_PQ, 2'd0, 2'd2, 1'b0, 1'b0, 1'b1, CORR_NONE, 1'b0, 1'b0};
      5'd4:  return '{SRC_PQ, 2'd1, 2'd1, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b0};
      5'd5:  return '{SRC_PQ, 2'd2, 2'd0, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b0};
      5'd6:  return '{SRC_PQ, 2'd1, 2'd2, 1'b0, 1'b0, 1'b1, CORR_COL3, 1'b0, 1'b0};
      5'd7:  return '{SRC_PQ, 2'd2, 2'd1, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b0};
      5'd8:  return '{SRC_PQ, 2'd2, 2'd2, 1'b0, 1'b0, 1'b1, CORR_COL4, 1'b1, 1'b0};
      5'd9:  return '{SRC_RE, 2'd0, 2'd0, 1'b0, 1'b1, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd10: return '{SRC_IM, 2'd0, 2'd0, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd11: return '{SRC_RE, 2'd0, 2'd1, 1'b1, 1'b0, 1'b1, CORR_NONE, 1'b0, 1'b1};
      5'd12: return '{SRC_IM, 2'd0, 2'd1, 1'b1, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd13: return '{SRC_RE, 2'd0, 2'd2, 1'b1, 1'b0, 1'b1, CORR_NONE, 1'b0, 1'b1};
      5'd14: return '{SRC_RE, 2'd1, 2'd1, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd15: return '{SRC_IM, 2'd0, 2'd2, 1'b1, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd16: return '{SRC_IM, 2'd1, 2'd1, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd17: return '{SRC_RE, 2'd1, 2'd2, 1'b1, 1'b0, 1'b1, CORR_COL3, 1'b0, 1'b1};
      5'd18: return '{SRC_IM, 2'd1, 2'd2, 1'b1, 1'b0, 1'b0, CORR_NONE, 1'b0, 1'b1};
      5'd19: return '{SRC_RE, 2'd2, 2'd2, 1'b0, 1'b0, 1'b1, CORR_COL4, 1'b0, 1'b1};
      default: return '{SRC_IM, 2'd2, 2'd2, 1'b0, 1'b0, 1'b0, CORR_NONE, 1'b1, 1'b1};
    endcase
  endfunction

  function automatic logic [17:0] limb(input logic [53:0] value, input logic [1:0] index);
    case (index)
      2'd0:    return value[17:0];
      2'd1:    return value[35:18];
      default: return value[53:36];
    endcase
  endfunction

  // OPERANDS
  logic [55:0] p, q, re, im;
  logic        zero;
  logic        running;
  logic [4:0]  step;
  step_t       control;

  assign control = program_step(step);
  assign busy = running && step != 5'(PROGRAM - 1);

  always_ff @(posedge clk) begin
    if (start) begin
      p <= power;
      q <= ref_power;
      re <= cross_re;
      im <= cross_im;
      zero <= power == '0 || ref_power == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      if (step == 5'(PROGRAM - 1)) running <= 1'b0;
      step <= step + 5'd1;
    end
  end

  // TOP PRODUCTS
  // Eight gated terms, one per cycle after the start, registered before the
  // adder: E_D from terms 0 to 3 (ready 5 cycles after the start), E_N from 4
  // to 7 (ready after 9). Step 6 reads E_D 7 cycles and step 17 reads E_N 18
  // cycles after the start.
  logic [3:0]  correction_step;
  logic [3:0]  correction_step_q;
  logic [59:0] correction_term;
  logic [59:0] correction_term_q;
  logic [59:0] e_d, e_n;
  logic [4:0]  top_squares;

  function automatic logic [4:0] top_square(input logic [1:0] top);
    case (top)
      2'd0:    return 5'd0;
      2'd1:    return 5'd1;
      2'd2:    return 5'd4;
      default: return 5'd9;
    endcase
  endfunction

  assign top_squares = top_square(re[55:54]) + top_square(im[55:54]);

  always_comb begin
    case (correction_step[2:0])
      3'd0:    correction_term = p[54] ? {4'd0, q} : '0;
      3'd1:    correction_term = p[55] ? {3'd0, q, 1'b0} : '0;
      3'd2:    correction_term = q[54] ? {6'd0, p[53:0]} : '0;
      3'd3:    correction_term = q[55] ? {5'd0, p[53:0], 1'b0} : '0;
      3'd4:    correction_term = re[54] ? {5'd0, re[53:0], 1'b0} : '0;
      3'd5:    correction_term = re[55] ? {4'd0, re[53:0], 2'b00} : '0;
      3'd6:    correction_term = im[54] ? {5'd0, im[53:0], 1'b0} : '0;
      default: correction_term = im[55] ? {4'd0, im[53:0], 2'b00} : '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      correction_step <= 4'd8;
      correction_step_q <= 4'd8;
    end else begin
      if (start) correction_step <= '0;
      else if (correction_step != 4'd8) correction_step <= correction_step + 4'd1;
      correction_step_q <= correction_step;
    end
    correction_term_q <= correction_term;

    case (correction_step_q)
      4'd0:             e_d <= correction_term_q;
      4'd1, 4'd2, 4'd3: e_d <= e_d + correction_term_q;
      4'd4:             e_n <= {1'b0, top_squares, 54'd0} + correction_term_q;
      4'd5, 4'd6, 4'd7: e_n <= e_n + correction_term_q;
      default: ;
    endcase
  end

  // MULTIPLY PIPELINE
  // stage 1: limbs and the correction column, stage 2: multiplier inputs,
  // stage 3: product, stage 4: addend, stage 5: column accumulator. Stage 2
  // has no logic in front, so its registers can sit at the multiplier.
  logic [17:0] a_limb, b_limb;
  logic [17:0] a_operand, b_operand;
  logic [41:0] column_term1a;
  step_t       control1a;
  logic        valid1a;
  logic        zero1a;
  logic [41:0] column_term1, column_term2;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       control1, control2, control3;
  logic [55:0] a_value, b_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        valid1, valid2, valid3;
  logic        zero1, zero2, zero3;
  logic [35:0] product;
  logic [43:0] addend;

  function automatic logic [55:0] source_a(input logic [1:0] source);
    case (source)
      SRC_PQ:  return p;
      SRC_RE:  return re;
      default: return im;
    endcase
  endfunction

  function automatic logic [55:0] source_b(input logic [1:0] source);
    case (source)
      SRC_PQ:  return q;
      SRC_RE:  return re;
      default: return im;
    endcase
  endfunction

  assign a_value = source_a(control.source);
  assign b_value = source_b(control.source);

  always_ff @(posedge clk) begin
    a_limb <= limb(a_value[53:0], control.a_limb);
    b_limb <= limb(b_value[53:0], control.b_limb);
    control1a <= control;
    zero1a <= zero;
    case (control.correction)
      CORR_COL3: column_term1a <= {24'd0, control.numerator ? e_n[17:0] : e_d[17:0]};
      CORR_COL4: column_term1a <= control.numerator ? e_n[59:18] : e_d[59:18];
      default:   column_term1a <= '0;
    endcase

    a_operand <= a_limb;
    b_operand <= b_limb;
    control1 <= control1a;
    zero1 <= zero1a;
    column_term1 <= column_term1a;

    product <= a_operand * b_operand;
    control2 <= control1;
    zero2 <= zero1;
    column_term2 <= column_term1;

    addend <= (control2.double_it ? {7'd0, product, 1'b0} : {8'd0, product}) + {2'd0, column_term2};
    control3 <= control2;
    zero3 <= zero2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1a <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1a <= running;
      valid1 <= valid1a;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // COLUMN ACCUMULATOR
  logic [43:0]  accumulator;
  logic [71:0]  low_columns;
  logic [111:0] numerator, denominator;
  logic         pending;
  logic         pending_zero;
  logic         zero4;

  always_ff @(posedge clk) begin
    if (valid3) begin
      if (control3.first) begin
        accumulator <= addend;
      end else if (control3.shift) begin
        accumulator <= {18'd0, accumulator[43:18]} + addend;
        low_columns <= {accumulator[17:0], low_columns[71:18]};
      end else begin
        accumulator <= accumulator + addend;
      end
    end
  end

  // The accumulator holds the last step one cycle after valid3.
  logic   last4;
  logic   numerator4;

  always_ff @(posedge clk) begin
    if (rst) begin
      last4 <= 1'b0;
    end else begin
      last4 <= valid3 && control3.last;
    end
    numerator4 <= control3.numerator;
    zero4 <= zero3;
  end

  // DIVISION
  logic divider_accept;
  logic divider_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      if (last4 && !numerator4) begin
        denominator <= {accumulator[39:0], low_columns};
      end
      if (last4 && numerator4) begin
        numerator <= {accumulator[39:0], low_columns};
        pending <= 1'b1;
        pending_zero <= zero4;
      end else if (divider_accept) begin
        pending <= 1'b0;
      end
    end
  end

  coherence_divider u_divider (
    .clk(clk), .rst(rst),
    .start(pending), .accept(divider_accept),
    .numerator(numerator), .denominator(denominator), .zero(pending_zero),
    .done(result_valid), .quotient(result), .idle(divider_idle)
  );

  assign idle = !running && !valid1a && !valid1 && !valid2 && !valid3 && !last4 && !pending && divider_idle;

endmodule
