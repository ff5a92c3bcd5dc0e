// Third-order PIM reference of one band, shifted by an NCO and delayed, with the band's receive streams in lockstep.
module pim_synth #(
  parameter string NCO_FILE = "rtl/gen/nco.hex",
  parameter int CONTROL_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic [1:0][31:0]          in_tx,            // T1, T2 as {I, Q}
  input  logic [1:0][31:0]          in_rx,            // the band's two receive streams
  input  logic                      in_window_first,
  input  logic                      in_frame,
  input  logic                      in_frame_end,
  input  logic                      in_bank,
  input  logic [CONTROL_WIDTH-1:0]  in_control,

  // band settings per bank
  input  logic [1:0]                bank_product,     // 0: T1^2 conj(T2), 1: T2^2 conj(T1)
  input  logic [1:0][31:0]          bank_nco,
  input  logic [1:0][8:0]           bank_delay,

  output logic                      out_valid,
  output logic [31:0]               out_reference,
  output logic [1:0][31:0]          out_rx,
  output logic [CONTROL_WIDTH-1:0]  out_control,

  output logic                      saturation_valid, // with the frame's frame_end at the output
  output logic [15:0]               saturation_count
);

  // Stage n below is cycle n after the sample's in_valid cycle. Samples are at
  // least two cycles apart, so each multiplier pair does two products per sample
  // and every stage register holds its sample for the two cycles that read it.
  localparam int LATENCY = 21;

  // CONTROL AND RECEIVE DELAY
  // The receive streams and the low control bits wait in a block RAM ring. Only
  // the flags that a stage taps, and control bits beyond the ring width, stay in
  // registers.
  localparam int RING_CONTROL = CONTROL_WIDTH > 8 ? 8 : CONTROL_WIDTH;
  localparam int RING_WIDTH = 64 + RING_CONTROL;
  localparam int PIPE_WIDTH = 4 + CONTROL_WIDTH - RING_CONTROL;

  logic [CONTROL_WIDTH+3:0] flags_out;
  logic [PIPE_WIDTH-1:0]    flag_pipe [LATENCY + 1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONTROL_WIDTH+3:0] flags_in;                             // low control bits go to the ring
  logic [LATENCY:0]         valid_at, in_frame_at, frame_end_at, bank_at;   // only some stages tap these
  /* verilator lint_on UNUSEDSIGNAL */

  assign flags_in = {in_valid && !rst, in_frame, in_frame_end, in_bank, in_control};
  assign flag_pipe[0] = flags_in[CONTROL_WIDTH + 3:RING_CONTROL];

  for (genvar k = 1; k <= LATENCY; k++) begin : g_pipe
    always_ff @(posedge clk)
      flag_pipe[k] <= rst ? '0 : flag_pipe[k - 1];
  end

  for (genvar k = 0; k <= LATENCY; k++) begin : g_tap
    assign {valid_at[k], in_frame_at[k], frame_end_at[k], bank_at[k]} = flag_pipe[k][PIPE_WIDTH - 1 -: 4];
  end

  // Written every cycle and read 19 cycles later, then registered once more in
  // fabric. The pointers run free and never reset, so the delay holds through a
  // reset, and a read never meets a write. The read pointer follows the write
  // pointer, so any start value gives the same delay. The initial value only
  // keeps four-state simulation known. The control bits from the ring are
  // cleared for LATENCY cycles after a reset, like the flags.
  (* ram_style = "block", no_rw_check *) logic [RING_WIDTH-1:0] ring [32];
  /* verilator lint_off PROCASSINIT */
  logic [4:0]              ring_write = 5'd0;
  /* verilator lint_on PROCASSINIT */
  logic [4:0]              ring_read;             // 19 behind the write pointer
  logic [RING_WIDTH-1:0]   ring_data;
  logic [RING_CONTROL-1:0] ring_control;
  logic [4:0]              ring_clear;

  always_ff @(posedge clk) begin
    ring_write <= ring_write + 5'd1;
    ring_read <= ring_write + 5'd14;
    ring[ring_write] <= {in_control[RING_CONTROL - 1:0], in_rx};
    ring_data <= ring[ring_read];

    out_rx <= ring_data[63:0];
    if (rst || ring_clear != 5'd0)
      ring_control <= '0;
    else
      ring_control <= ring_data[RING_WIDTH - 1:64];

    if (rst)
      ring_clear <= 5'(LATENCY - 1);
    else if (ring_clear != 5'd0)
      ring_clear <= ring_clear - 5'd1;
  end

  assign flags_out = {flag_pipe[LATENCY], ring_control};
  assign out_valid = flags_out[CONTROL_WIDTH + 3];
  assign out_control = flags_out[CONTROL_WIDTH - 1:0];

  // ROUNDING HELPERS
  // Round to nearest, ties to even, then saturate symmetrically; split over two
  // stages to keep one carry chain per cycle.
  function automatic logic signed [35:0] round_even(logic signed [35:0] value, int shift);
    logic signed [35:0] quotient;
    logic [35:0] low, half;
    quotient = value >>> shift;
    low = 36'(value) & ((36'd1 << shift) - 36'd1);
    half = 36'd1 << (shift - 1);
    return quotient + 36'((low > half || (low == half && quotient[0])) ? 1 : 0);
  endfunction

  function automatic logic [18:0] saturate(logic signed [35:0] value, int width);
    logic signed [35:0] limit;
    limit = (36'sd1 <<< (width - 1)) - 36'sd1;
    if (value > limit) return {1'b1, limit[17:0]};
    if (value < -limit) return {1'b1, 18'(-limit)};
    return {1'b0, value[17:0]};
  endfunction

  // STAGE 0: PRODUCT SELECT AND NCO
  logic signed [15:0] u_re, u_im, v_re, v_im;
  logic [31:0]        phase;
  logic [9:0]         table_index_0;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (in_valid)
      phase <= (in_window_first ? 32'd0 : phase) + bank_nco[in_bank];

    if (in_valid) begin
      {u_re, u_im} <= bank_product[in_bank] ? in_tx[1] : in_tx[0];
      {v_re, v_im} <= bank_product[in_bank] ? in_tx[0] : in_tx[1];
      table_index_0 <= in_window_first ? 10'd0 : phase[31:22];
    end
  end

  // STAGES 1-5: SQUARE
  // Multiplier operands are registered after their phase select, so products
  // land two and three cycles after the first operand stage. The operand and
  // product registers are the multipliers' own input and output registers.
  logic signed [15:0] square_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_product_0, square_product_1;   // exact in 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0] square_0, square_1;
  logic signed [35:0] square_re_raw, square_re_q, square_im_q;
  logic signed [17:0] square_re, square_im;
  logic signed [15:0] v_re_2, v_im_2, v_re_4, v_im_4;
  logic [9:0]         table_index_2, table_index_4, table_index_6, table_index_8;
  logic [1:0]         square_events;

  assign square_select = valid_at[2] ? u_im : u_re;

  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_square_0 (
    .clk(clk), .ce(1'b1), .a(18'(u_re)), .b(18'(square_select)), .p(square_product_0)
  );
  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_square_1 (
    .clk(clk), .ce(1'b1), .a(18'(u_im)), .b(18'(u_im)), .p(square_product_1)
  );

  assign square_0 = square_product_0[31:0];
  assign square_1 = square_product_1[31:0];

  always_ff @(posedge clk) begin
    if (valid_at[2]) begin
      v_re_2 <= v_re;
      v_im_2 <= v_im;
      table_index_2 <= table_index_0;
    end
    if (valid_at[3])
      square_re_raw <= 36'(square_0) - 36'(square_1);
    if (valid_at[4]) begin
      square_re_q <= round_even(square_re_raw, 15);
      square_im_q <= round_even(36'(square_0) <<< 1, 15);
      v_re_4 <= v_re_2;
      v_im_4 <= v_im_2;
      table_index_4 <= table_index_2;
    end
    if (valid_at[5]) begin
      {square_events[0], square_re} <= saturate(square_re_q, 18);
      {square_events[1], square_im} <= saturate(square_im_q, 18);
    end
  end

  // STAGES 6-11: TIMES CONJ(V)
  // The V operands must hold for both products of a sample, so they are taken
  // from registers loaded at stage 5 rather than from the stage 4 registers.
  // The real part is summed at stage 8 and the imaginary part at stage 9, and
  // both share one rounding and saturation path, a cycle apart.
  logic signed [17:0] cross_select_0, cross_select_1;
  logic signed [15:0] v_re_5, v_im_5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] cross_product_0, cross_product_1;     // exact in 34 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [33:0] cross_0, cross_1;
  logic signed [35:0] cross_raw, cross_q;
  logic signed [17:0] cross_re, cross_im;
  logic [1:0]         cross_events;

  assign cross_select_0 = valid_at[7] ? square_im : square_re;
  assign cross_select_1 = valid_at[7] ? square_re : square_im;

  always_ff @(posedge clk) begin
    if (valid_at[5]) begin
      v_re_5 <= v_re_4;
      v_im_5 <= v_im_4;
    end
    if (valid_at[6])
      table_index_6 <= table_index_4;
  end

  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_cross_0 (
    .clk(clk), .ce(1'b1), .a(cross_select_0), .b(18'(v_re_5)), .p(cross_product_0)
  );
  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_cross_1 (
    .clk(clk), .ce(1'b1), .a(cross_select_1), .b(18'(v_im_5)), .p(cross_product_1)
  );

  assign cross_0 = cross_product_0[33:0];
  assign cross_1 = cross_product_1[33:0];

  always_ff @(posedge clk) begin
    if (valid_at[8])
      table_index_8 <= table_index_6;
    if (valid_at[8] || valid_at[9])
      cross_raw <= valid_at[9] ? 36'(cross_0) - 36'(cross_1) : 36'(cross_0) + 36'(cross_1);
    if (valid_at[9] || valid_at[10])
      cross_q <= round_even(cross_raw, 16);
    if (valid_at[10])
      {cross_events[0], cross_re} <= saturate(cross_q, 18);
    if (valid_at[11])
      {cross_events[1], cross_im} <= saturate(cross_q, 18);
  end

  // NCO TABLE
  // {cos[17:0], sin[17:0]}, read at stage 10 for the operands of stages 12 and 13.
  logic [35:0] nco_table [1024];
  logic [35:0] nco_read;
  logic signed [17:0] cosine, sine;

  initial $readmemh(NCO_FILE, nco_table);

  always_ff @(posedge clk) begin
    nco_read <= nco_table[table_index_8];
    if (valid_at[11])
      {cosine, sine} <= nco_read;
  end

  // STAGES 12-17: FREQUENCY SHIFT
  logic signed [17:0] shift_select, table_select_0, table_select_1;
  logic signed [35:0] shift_0, shift_1, shift_0_held, shift_1_held;
  logic signed [35:0] reference_re_raw, reference_im_raw, reference_re_q, reference_im_q;
  logic signed [15:0] reference_re, reference_im;
  logic [1:0]         reference_events;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]        reference_re_wide, reference_im_wide;   // saturated to 16 bits
  /* verilator lint_on UNUSEDSIGNAL */

  assign shift_select = valid_at[13] ? cross_im : cross_re;
  assign table_select_0 = valid_at[13] ? sine : cosine;
  assign table_select_1 = valid_at[13] ? cosine : sine;

  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_shift_0 (
    .clk(clk), .ce(1'b1), .a(shift_select), .b(table_select_0), .p(shift_0)
  );
  mult18_reg #(.INPUT_REGISTER(1'b1), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b1)) u_shift_1 (
    .clk(clk), .ce(1'b1), .a(shift_select), .b(table_select_1), .p(shift_1)
  );

  always_ff @(posedge clk) begin
    if (valid_at[14]) begin
      shift_0_held <= shift_0;
      shift_1_held <= shift_1;
    end
    if (valid_at[15]) begin
      reference_re_raw <= shift_0_held - shift_0;
      reference_im_raw <= shift_1_held + shift_1;
    end
    if (valid_at[16]) begin
      reference_re_q <= round_even(reference_re_raw, 19);
      reference_im_q <= round_even(reference_im_raw, 19);
    end
    if (valid_at[17]) begin
      {reference_events[0], reference_re_wide} <= saturate(reference_re_q, 16);
      {reference_events[1], reference_im_wide} <= saturate(reference_im_q, 16);
    end
  end

  assign reference_re = reference_re_wide[15:0];
  assign reference_im = reference_im_wide[15:0];

  // STAGES 18-20: REFERENCE DELAY
  // Written at stage 18 and read at stage 19, so a delay of 0 reads the sample
  // just written and a delay of 511 reads the slot the next sample overwrites.
  // A used read never meets a write, so no collision logic is built (checked below).
  (* no_rw_check *) logic [31:0] delay_line [512];
  logic [8:0]  write_pointer, written_at;
  logic [31:0] delay_read;

  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= '0;
    else if (valid_at[18])
      write_pointer <= write_pointer + 9'd1;
    if (valid_at[18]) begin
      delay_line[write_pointer] <= {reference_re, reference_im};
      written_at <= write_pointer;
    end
    delay_read <= delay_line[written_at - bank_delay[bank_at[19]]];
    out_reference <= delay_read;
  end

  // SATURATION COUNT PER FRAME
  // Each event stage counts with the frame flags of its own sample; a frame
  // ends at one stage at a time and the three counts meet at stage 19.
  logic [2:0][15:0] stage_count, frame_count;
  logic [2:0][1:0]  stage_events;
  logic [2:0]       stage_tap_frame, stage_tap_end, stage_tap_valid;
  logic [17:0]      total;

  assign stage_events = {reference_events, cross_events, square_events};
  assign stage_tap_valid = {valid_at[18], valid_at[12], valid_at[6]};
  assign stage_tap_frame = {in_frame_at[18], in_frame_at[12], in_frame_at[6]};
  assign stage_tap_end = {frame_end_at[18], frame_end_at[12], frame_end_at[6]};

  for (genvar s = 0; s < 3; s++) begin : g_count
    logic [16:0] next;
    logic [1:0]  events;
    assign events = stage_tap_valid[s] && stage_tap_frame[s] ? stage_events[s] : 2'd0;
    assign next = (stage_tap_end[s] ? 17'd0 : {1'b0, stage_count[s]}) + 17'(events[0]) + 17'(events[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_count[s] <= '0;
        frame_count[s] <= '0;
      end else begin
        stage_count[s] <= next[16] ? 16'hFFFF : next[15:0];
        if (stage_tap_end[s])
          frame_count[s] <= stage_count[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    total <= 18'(frame_count[0]) + 18'(frame_count[1]) + 18'(frame_count[2]);
    saturation_valid <= !rst && frame_end_at[20];
    saturation_count <= total > 18'hFFFF ? 16'hFFFF : total[15:0];
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(in_valid && valid_at[1]))
        else $error("pim_synth: samples on consecutive cycles");
      assert (!(valid_at[19] && valid_at[18]))
        else $error("pim_synth: reference delay read and write in one cycle");
    end
`endif

endmodule
