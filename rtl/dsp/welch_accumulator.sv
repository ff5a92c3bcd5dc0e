// Per-bin power and cross-spectrum sums of one FFT engine over one frame, in two halves.
module welch_accumulator
  import gomera_pkg::*;
#(
  parameter bit REFERENCE = 1'b0,             // 0: P, Cr, Ci of a receive engine; 1: Q of a reference engine
  parameter int TRANSPORT = 2                 // register stages on both inputs, for the run from the engines
) (
  input  logic                     clk,
  input  logic                     rst,

  // own engine
  input  logic                     x_valid,
  input  logic signed [17:0]       x_re,
  input  logic signed [17:0]       x_im,
  input  logic [9:0]               x_index,
  input  logic [TAG_WIDTH-1:0]     x_tag,
  input  logic [10:0]              x_sat_count,

  // band reference engine, unused when REFERENCE
  input  logic                     r_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [17:0]       r_re,
  input  logic signed [17:0]       r_im,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]               r_index,
  input  logic [TAG_WIDTH-1:0]     r_tag,

  // drain side
  input  logic                     keep_half,      // the next close ends an rx-invalid frame
  input  logic [1:0]               drain_owed,     // per half: a drain is queued or running
  input  logic                     drain_half,
  input  logic [9:0]               drain_address,
  output logic [2:0][53:0]         drain_sum,      // four cycles after drain_address
  output logic                     swap,
  output logic                     finished_half,
  output logic                     kept,           // with swap: the frame stayed in its half
  output logic [1:0][10:0]         half_segments,
  output logic [1:0][10:0]         half_ref_segments,
  output logic [1:0][15:0]         half_fft_saturations,
  output logic [1:0]               write_conflict
);

  localparam int VALUES = REFERENCE ? 1 : 3;
  localparam int LOW = 27;
  localparam int HIGH = 54 - LOW;

  // TRANSPORT REGISTERS
  // The own and the reference inputs get the same number of stages, so the
  // two bins still meet in one cycle. The reference valid, index and tag are
  // read by the checks only, so synthesis removes their stages.
  localparam int X_WIDTH = 1 + 36 + 10 + TAG_WIDTH + 11;
  localparam int R_WIDTH = 1 + 10 + TAG_WIDTH;
  logic [X_WIDTH-1:0] x_stage [TRANSPORT + 1];
  logic [R_WIDTH-1:0] r_stage [TRANSPORT + 1];
  logic [35:0]        r_value_t;

  assign x_stage[0] = {x_valid && !rst, x_re, x_im, x_index, x_tag, x_sat_count};
  assign r_stage[0] = {r_valid && !rst, r_index, r_tag};

  for (genvar k = 1; k <= TRANSPORT; k++) begin : g_transport
    (* keep *) always_ff @(posedge clk) begin
      x_stage[k] <= x_stage[k - 1];
      if (rst)
        x_stage[k][X_WIDTH - 1] <= 1'b0;
    end

    always_ff @(posedge clk)
      r_stage[k] <= rst ? '0 : r_stage[k - 1];
  end

  // The reference kind squares its own values. In the receive kind the keep
  // stops the reference stages of the two receive accumulators of a band,
  // which see the same input, from being merged into one.
  if (REFERENCE) begin : g_own_only
    assign r_value_t = '0;
  end else begin : g_reference
    logic [35:0] r_value_stage [TRANSPORT + 1];

    assign r_value_stage[0] = {r_re, r_im};
    for (genvar k = 1; k <= TRANSPORT; k++) begin : g_stage
      (* keep *) always_ff @(posedge clk)
        r_value_stage[k] <= r_value_stage[k - 1];
    end
    assign r_value_t = r_value_stage[TRANSPORT];
  end

  logic                     x_valid_t, r_valid_t;
  logic signed [17:0]       x_re_t, x_im_t, r_re_t, r_im_t;
  logic [9:0]               x_index_t, r_index_t;
  logic [TAG_WIDTH-1:0]     x_tag_t, r_tag_t;
  logic [10:0]              x_sat_t;

  assign {x_valid_t, x_re_t, x_im_t, x_index_t, x_tag_t, x_sat_t} = x_stage[TRANSPORT];
  assign {r_valid_t, r_index_t, r_tag_t} = r_stage[TRANSPORT];
  assign {r_re_t, r_im_t} = r_value_t;

  // INPUT REGISTERS
  // The bin values go straight to the multiplier input registers.
  logic                     valid_0;
  logic [9:0]               index_0;
  logic [TAG_WIDTH-1:0]     tag_0;
  logic [10:0]              sat_0;

  always_ff @(posedge clk) begin
    valid_0 <= x_valid_t & ~rst;
    index_0 <= x_index_t;
    tag_0 <= x_tag_t;
    sat_0 <= x_sat_t;
  end

  // SEGMENT AND HALF CONTROL
  // The close of an rx-invalid frame keeps the active half, and the next frame
  // overwrites it. Taking the other half there would reach a half whose drain
  // can still be owed, because such a close can follow the last one by far less
  // than a drain. The kept half's counts stay for the drain to take and
  // restart with the next segment.
  logic       active;
  logic       restart;
  logic       close_kept_0;
  logic       started_power, started_cross;
  logic       last_bin_0;
  logic       add_power_0, add_cross_0;

  assign last_bin_0 = valid_0 && index_0 == 10'd1023;
  assign add_power_0 = valid_0 && tag_0[TAG_SEG_OK] && !REFERENCE;
  assign add_cross_0 = valid_0 && tag_0[TAG_REF_OK];

  logic [10:0] segments_base, ref_segments_base;
  logic [15:0] saturations_base;
  logic [16:0] saturations_next;

  assign segments_base = restart ? '0 : half_segments[active];
  assign ref_segments_base = restart ? '0 : half_ref_segments[active];
  assign saturations_base = restart ? '0 : half_fft_saturations[active];
  assign saturations_next = {1'b0, saturations_base} + {6'd0, sat_0};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      restart <= 1'b0;
      close_kept_0 <= 1'b0;
      started_power <= 1'b0;
      started_cross <= 1'b0;
      half_segments <= '0;
      half_ref_segments <= '0;
      half_fft_saturations <= '0;
    end else if (last_bin_0) begin
      half_segments[active] <= segments_base + 11'(tag_0[TAG_SEG_OK]);
      half_ref_segments[active] <= ref_segments_base + 11'(add_cross_0);
      half_fft_saturations[active] <= saturations_next[16] ? 16'hFFFF : saturations_next[15:0];

      if (tag_0[TAG_CLOSE]) begin
        started_power <= 1'b0;
        started_cross <= 1'b0;
        restart <= keep_half;
        close_kept_0 <= keep_half;
        if (!keep_half) begin
          active <= ~active;
          half_segments[~active] <= '0;
          half_ref_segments[~active] <= '0;
          half_fft_saturations[~active] <= '0;
        end
      end else begin
        restart <= 1'b0;
        if (add_power_0) started_power <= 1'b1;
        if (add_cross_0) started_cross <= 1'b1;
      end
    end
  end

  // PRODUCTS
  // Each product is exact in 36 bits, each pair sum in 37. The multipliers keep
  // their operands, products and one pipeline stage in their own registers, so
  // the products land at stage 2 and the pair sums at stage 3.
  logic [5:0][35:0]         product_2;
  logic                     valid_1, half_1, close_1;
  logic [9:0]               index_1;
  logic [2:0]               add_1, first_1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][17:0]         operand_a, operand_b;   // four idle in the reference kind
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0]       rr_t, ri_t;

  assign rr_t = REFERENCE ? x_re_t : r_re_t;
  assign ri_t = REFERENCE ? x_im_t : r_im_t;
  assign operand_a = {x_re_t, x_im_t, x_im_t, x_re_t, x_im_t, x_re_t};
  assign operand_b = {ri_t, rr_t, ri_t, rr_t, x_im_t, x_re_t};

  // The reference kind builds only the two power products.
  for (genvar m = 0; m < 6; m++) begin : g_product
    if (!REFERENCE || m == 2 || m == 3) begin : g_multiplier
      mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b1), .OUTPUT_REGISTER(1'b1)) u_multiplier (
        .clk(clk), .ce(1'b1), .a(operand_a[m]), .b(operand_b[m]), .p(product_2[m])
      );
    end else begin : g_idle
      assign product_2[m] = '0;
    end
  end

  always_ff @(posedge clk) begin
    valid_1 <= valid_0 & ~rst;
    half_1 <= active;
    close_1 <= tag_0[TAG_CLOSE];
    index_1 <= index_0;
    if (REFERENCE) begin
      add_1 <= {2'b00, add_cross_0};
      first_1 <= {2'b00, ~started_cross};
    end else begin
      add_1 <= {add_cross_0, add_cross_0, add_power_0};
      first_1 <= {~started_cross, ~started_cross, ~started_power};
    end
  end

  // STAGE 2
  logic                     valid_2, half_2, close_2;
  logic [9:0]               index_2;
  logic [2:0]               add_2;
  logic [2:0]               first_2;             // upper bits idle in the reference kind

  always_ff @(posedge clk) begin
    valid_2 <= valid_1 & ~rst;
    half_2 <= half_1;
    close_2 <= close_1;
    index_2 <= index_1;
    add_2 <= add_1;
    first_2 <= first_1;
  end

  // SUM MEMORIES
  // The read address is registered at stage 1 and the sum written after stage 5.
  // One address is revisited only by the next segment, 1,024 valid cycles later,
  // so the loop needs no bypass and no collision logic (checked below). Drain
  // reads use the other half except on an overrun, which is flagged. The block
  // RAM output is registered again in fabric because its clock-to-out is long.
  logic [1:0][VALUES-1:0]         read_enable_0;
  logic [1:0][VALUES-1:0][53:0]   read_data_3;
  logic [1:0][VALUES-1:0]         write_enable_5;
  logic [9:0]                     index_5;
  logic [VALUES-1:0][53:0]        sum_5;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar v = 0; v < VALUES; v++) begin : g_value
      (* no_rw_check *) logic [53:0] memory [1024];
      logic [9:0]  read_address;
      logic [53:0] read_data;
      logic [53:0] read_hold;

      assign read_enable_0[h][v] = (active == h[0]) &&
                                   (v == 0 && !REFERENCE ? add_power_0 && started_power
                                                          : add_cross_0 && started_cross);

      always_ff @(posedge clk) begin
        read_address <= read_enable_0[h][v] ? index_0 : drain_address;
        if (write_enable_5[h][v])
          memory[index_5] <= sum_5[v];
        read_data <= memory[read_address];
        read_hold <= read_data;
      end
      assign read_data_3[h][v] = read_hold;
    end
  end

  // PAIR SUMS, ALIGNED WITH THE READ DATA
  function automatic logic [36:0] widen(logic [35:0] value);
    return {value[35], value};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][36:0]         term_3;              // upper terms idle in the reference kind
  logic [2:0]               first_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     valid_3, half_3, close_3;
  logic [9:0]               index_3;
  logic [2:0]               add_3;

  always_ff @(posedge clk) begin
    if (REFERENCE) begin
      term_3[0] <= widen(product_2[2]) + widen(product_2[3]);
      term_3[1] <= '0;
      term_3[2] <= '0;
    end else begin
      term_3[0] <= widen(product_2[0]) + widen(product_2[1]);
      term_3[1] <= widen(product_2[2]) + widen(product_2[3]);
      term_3[2] <= widen(product_2[4]) - widen(product_2[5]);
    end
    first_3 <= first_2;
    valid_3 <= valid_2 & ~rst;
    half_3 <= half_2;
    close_3 <= close_2;
    index_3 <= index_2;
    add_3 <= add_2;
  end

  // SPLIT ADD, LOW LANE
  logic [VALUES-1:0][LOW-1:0]     low_4;
  logic [VALUES-1:0]              carry_4;
  logic [VALUES-1:0][HIGH-1:0]    old_high_4;
  logic [VALUES-1:0][HIGH-1:0]    new_high_4;
  logic                     valid_4, half_4, close_4;
  logic [9:0]               index_4;
  logic [2:0]               add_4;

  for (genvar v = 0; v < VALUES; v++) begin : g_low
    logic [53:0] term_wide;
    logic [53:0] old_sum;
    assign term_wide = {{17{term_3[v][36]}}, term_3[v]};
    assign old_sum = first_3[v] ? '0 : read_data_3[half_3][v];
    always_ff @(posedge clk) begin
      {carry_4[v], low_4[v]} <= {1'b0, old_sum[LOW-1:0]} + {1'b0, term_wide[LOW-1:0]};
      old_high_4[v] <= old_sum[53:LOW];
      new_high_4[v] <= term_wide[53:LOW];
    end
  end

  always_ff @(posedge clk) begin
    valid_4 <= valid_3 & ~rst;
    half_4 <= half_3;
    close_4 <= close_3;
    index_4 <= index_3;
    add_4 <= add_3;
  end

  // SPLIT ADD, HIGH LANE
  logic valid_5, half_5, close_5;

  for (genvar v = 0; v < VALUES; v++) begin : g_high
    always_ff @(posedge clk)
      sum_5[v] <= {old_high_4[v] + new_high_4[v] + HIGH'(carry_4[v]), low_4[v]};
  end

  always_ff @(posedge clk) begin
    valid_5 <= valid_4 & ~rst;
    half_5 <= half_4;
    close_5 <= close_4;
    index_5 <= index_4;
    for (int h = 0; h < 2; h++)
      for (int v = 0; v < VALUES; v++)
        write_enable_5[h][v] <= valid_4 && !rst && add_4[v] && half_4 == h[0];
  end

  // SWAP AND CONFLICT
  logic [1:0] writes_5;
  always_comb
    for (int h = 0; h < 2; h++) begin
      writes_5[h] = 1'b0;
      for (int v = 0; v < VALUES; v++)
        writes_5[h] = writes_5[h] | write_enable_5[h][v];
    end

  always_ff @(posedge clk) begin
    swap <= valid_5 && close_5 && index_5 == 10'd1023 && !rst;
    finished_half <= half_5;
    kept <= close_kept_0;
    write_conflict <= rst ? 2'b00 : writes_5 & drain_owed;
  end

  // DRAIN READ
  logic drain_half_1, drain_half_2, drain_half_3;
  always_ff @(posedge clk) begin
    drain_half_1 <= drain_half;
    drain_half_2 <= drain_half_1;
    drain_half_3 <= drain_half_2;
    for (int v = 0; v < 3; v++)
      drain_sum[v] <= v < VALUES ? read_data_3[drain_half_3][v] : '0;
  end

`ifndef SYNTHESIS
  // CHECKS
  logic [9:0] expected_index;
  logic [2:0] swapped, swapped_half;      // swap and its half, one to three cycles back

  always_ff @(posedge clk) begin
    if (rst)
      expected_index <= '0;
    else if (valid_0) begin
      assert (index_0 == expected_index)
        else $error("welch_accumulator: bin position %0d where %0d was due", index_0, expected_index);
      expected_index <= index_0 + 10'd1;
    end

    if (!rst && !REFERENCE) begin
      assert (x_valid_t == r_valid_t)
        else $error("welch_accumulator: receive and reference valid differ");
      if (x_valid_t)
        assert (x_tag_t == r_tag_t && x_index_t == r_index_t)
          else $error("welch_accumulator: receive tag %h index %0d, reference tag %h index %0d",
                      x_tag_t, x_index_t, r_tag_t, r_index_t);
    end

    // the drain sequencer owes a finished half only from the third cycle after its close
    if (!rst && swap && !kept)
      assert (!writes_5[finished_half])
        else $error("welch_accumulator: half %0d written in its swap cycle", finished_half);
    for (int k = 0; k < 3; k++)
      if (!rst && swapped[k])
        assert (!writes_5[swapped_half[k]])
          else $error("welch_accumulator: half %0d written %0d cycles after its swap", swapped_half[k], k + 1);
    swapped <= rst ? '0 : {swapped[1:0], swap && !kept};
    swapped_half <= {swapped_half[1:0], finished_half};

    // read of a bin must never overtake the write-back of the same bin
    if (!rst)
      for (int h = 0; h < 2; h++)
        for (int v = 0; v < VALUES; v++)
          if (read_enable_0[h][v])
            assert (!((valid_1 && add_1[v] && half_1 == h[0] && index_1 == index_0) ||
                      (valid_2 && add_2[v] && half_2 == h[0] && index_2 == index_0) ||
                      (valid_3 && add_3[v] && half_3 == h[0] && index_3 == index_0) ||
                      (valid_4 && add_4[v] && half_4 == h[0] && index_4 == index_0) ||
                      (write_enable_5[h][v] && index_5 == index_0)))
              else $error("welch_accumulator: bin %0d read while its sum is in flight", index_0);
  end
`endif

endmodule
