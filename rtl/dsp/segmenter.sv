// Cuts the six lockstep streams into half-overlapped 1024-sample segments for the FFT engines.
module segmenter
  import gomera_pkg::*;
#(
  // Zero segments that carry a close out of the FFT engines: ceil(D / 1024) for
  // the engines' valid-count latency D (1,088).
  parameter int PUSH_SEGMENTS = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  // lockstep streams A0, A1, B0, B1, RA, RB with frame control
  input  logic                          in_valid,
  input  logic [ENGINES-1:0][31:0]      in_sample,
  input  logic                          in_frame,       // sample belongs to an accepted frame
  input  logic                          frame_first,
  input  logic                          frame_last,
  input  logic                          tx_ok,
  input  logic                          bank,
  input  logic                          frame_abort,    // frame abandoned: flush with close
  input  logic                          frame_push,     // frame closed but unconfirmed: push it out

  // one copy per FFT engine
  output logic [ENGINES-1:0]            out_valid,
  output logic [ENGINES-1:0][31:0]      out_sample,
  output logic [ENGINES-1:0][TAG_WIDTH-1:0] out_tag,

  output logic                          segment_overlap  // a segment was ready while the output was busy
);

  // RING WRITE
  logic       write;
  logic [9:0] write_address, next_address;
  logic       past_first_half;
  logic       half_end, segment_end;

  assign write = in_valid && in_frame;
  assign write_address = frame_first ? 10'd0 : next_address;
  assign half_end = write && write_address[8:0] == 9'h1FF;
  assign segment_end = half_end && (past_first_half || write_address[9]);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_address <= '0;
      past_first_half <= 1'b0;
    end else if (write) begin
      next_address <= write_address + 10'd1;
      if (frame_first)
        past_first_half <= 1'b0;
      if (half_end)
        past_first_half <= 1'b1;
    end
  end

  // REFERENCE VALIDITY PER HALF SEGMENT
  logic ref_current, ref_previous, ref_current_now;

  assign ref_current_now = tx_ok && (frame_first || ref_current);

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_current <= 1'b0;
      ref_previous <= 1'b0;
    end else if (write) begin
      ref_current <= half_end ? 1'b1 : ref_current_now;
      if (half_end)
        ref_previous <= ref_current_now;
    end
  end

  // EMISSION CONTROL
  logic       emitting;
  logic [9:0] emit_count;
  logic [9:0] read_address;
  logic       emit_zero, emit_seg_ok, emit_ref_ok, emit_close, emit_bank;
  logic [1:0] flush_pending;                            // zero segments still owed
  logic       flush_close;                              // next zero segment carries close
  logic       flush_bank;
  logic       free;                                     // a new segment may start next cycle
  logic       start_segment, start_flush;

  assign free = !emitting || emit_count == 10'd1023;
  assign start_segment = segment_end && free;
  assign start_flush = free && !segment_end && flush_pending != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      emitting <= 1'b0;
      emit_count <= '0;
      read_address <= '0;
      emit_zero <= 1'b0;
      emit_seg_ok <= 1'b0;
      emit_ref_ok <= 1'b0;
      emit_close <= 1'b0;
      emit_bank <= 1'b0;
      flush_pending <= '0;
      flush_close <= 1'b0;
      flush_bank <= 1'b0;
      segment_overlap <= 1'b0;
    end else begin
      segment_overlap <= segment_end && !free;

      if (emitting) begin
        emit_count <= emit_count + 10'd1;
        read_address <= read_address + 10'd1;
        if (emit_count == 10'd1023)
          emitting <= 1'b0;
      end

      if (start_segment) begin
        emitting <= 1'b1;
        emit_count <= '0;
        read_address <= write_address + 10'd1;
        emit_zero <= 1'b0;
        emit_seg_ok <= 1'b1;
        emit_ref_ok <= ref_previous && ref_current_now;
        emit_close <= frame_last;
        emit_bank <= bank;
      end else if (start_flush) begin
        emitting <= 1'b1;
        emit_count <= '0;
        emit_zero <= 1'b1;
        emit_seg_ok <= 1'b0;
        emit_ref_ok <= 1'b0;
        emit_close <= flush_close;
        emit_bank <= flush_bank;
        flush_close <= 1'b0;
        flush_pending <= flush_pending - 2'd1;
      end

      if (frame_abort) begin
        flush_pending <= 2'(PUSH_SEGMENTS + 1);
        flush_close <= 1'b1;
        flush_bank <= bank;
      end else if (frame_push) begin
        flush_pending <= 2'(PUSH_SEGMENTS);
        flush_close <= 1'b0;
        flush_bank <= bank;
      end
    end
  end

  // RING MEMORIES AND OUTPUT
  // The block RAM output is registered once in fabric before the zero select,
  // because its clock-to-out is long. An emitted address is never written in the
  // cycle it is read (checked below), so no collision logic is built.
  logic                     valid_1, zero_1, valid_2, zero_2;
  logic [TAG_WIDTH-1:0]     tag_1, tag_2;

  always_ff @(posedge clk) begin
    valid_1 <= emitting && !rst;
    zero_1 <= emit_zero;
    tag_1[TAG_SEG_OK] <= emit_seg_ok;
    tag_1[TAG_REF_OK] <= emit_ref_ok;
    tag_1[TAG_CLOSE] <= emit_close && emit_count == 10'd1023;
    tag_1[TAG_BANK] <= emit_bank;
    valid_2 <= valid_1 && !rst;
    zero_2 <= zero_1;
    tag_2 <= tag_1;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_stream
    (* no_rw_check *) logic [31:0] memory [1024];
    logic [31:0] read_data, read_hold;

    always_ff @(posedge clk) begin
      if (write)
        memory[write_address] <= in_sample[e];
      read_data <= memory[read_address];
      read_hold <= read_data;
    end

    always_ff @(posedge clk) begin
      out_valid[e] <= valid_2 && !rst;
      out_sample[e] <= zero_2 ? 32'd0 : read_hold;
      out_tag[e] <= tag_2;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  logic [10:0] unread;
  assign unread = 11'd1024 - {1'b0, emit_count};

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(segment_end && !free))
        else $error("segmenter: segment ready at ring address %0d while the output is busy", write_address);
      if (write && emitting && !emit_zero)
        assert ({1'b0, write_address - read_address} >= unread)
          else $error("segmenter: ring address %0d overwritten before it was emitted", write_address);
      assert (!((frame_abort || frame_push) && write))
        else $error("segmenter: abort or push together with a frame sample");
    end
`endif

endmodule
