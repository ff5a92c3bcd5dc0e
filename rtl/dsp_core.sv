// The 125 MHz signal chain from the aligned links to the drain stream.
module dsp_core
  import gomera_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  settings_t                settings,          // committed set
  input  logic                     settings_update,
  output settings_t [1:0]          bank_settings,     // per window parity, for the detectors

  input  logic                     rx_valid,
  input  logic [32*RX_STREAMS+3:0] rx_word,
  output logic                     rx_ready,
  input  logic                     tx_valid,
  input  logic [32*TX_STREAMS+3:0] tx_word,
  output logic                     tx_ready,
  input  logic                     rx_link_up,

  output logic                     drain_valid,
  output logic [DRAIN_WIDTH-1:0]   drain_data,
  input  logic                     drain_ready,

  output logic                     snapshot_valid,
  output logic [35:0]              snapshot_data,     // {tag[3:0], I, Q}
  output logic                     snapshot_frame_start,

  output logic                     tx_joined,
  output logic                     drain_overrun
);

  // RESET COPIES
  // The synchronized reset reaches every unit of the core through a register
  // of its own, one cycle late for all of them alike.
  localparam int RESET_ALIGN = 0;
  localparam int RESET_FRAME = 1;
  localparam int RESET_SYNTH = 2;             // 2..3
  localparam int RESET_SEGMENT = 4;
  localparam int RESET_ENGINE = 5;            // 5..10
  localparam int RESET_ACCUMULATE = 11;       // 11..16
  localparam int RESET_DRAIN = 17;
  localparam int RESET_CARRIERS = 18;
  localparam int RESET_STREAM = 19;           // 19..24, segmenter streams
  localparam int RESET_COPIES = 25;

  logic [RESET_COPIES-1:0] reset_copy;

  for (genvar c = 0; c < RESET_COPIES; c++) begin : g_reset
    (* keep *) always_ff @(posedge clk) reset_copy[c] <= rst;
  end

  // LINK FIFO SLICES
  // The link FIFOs sit at opposite edges of the device and the aligner beside
  // the receive FIFO. Each link passes three one-cycle stages, so the join
  // rules see both streams with the same delay as at the FIFOs. The aligner's
  // pop decision reaches only the last receive slice and the read pointer of
  // the transmit buffer, never logic near the transmit FIFO. Every ready that
  // runs towards a FIFO leaves a flip-flop.
  localparam int RX_WIDTH = 32 * RX_STREAMS + 4;
  localparam int TX_WIDTH = 32 * TX_STREAMS + 4;
  localparam int SLICES = 3;

  logic [SLICES:0] rx_slice_valid, rx_slice_ready;
  logic [SLICES:0][RX_WIDTH-1:0] rx_slice_word;
  logic [SLICES-1:0] tx_slice_valid, tx_slice_ready;
  logic [SLICES-1:0][TX_WIDTH-1:0] tx_slice_word;

  assign rx_slice_valid[0] = rx_valid;
  assign rx_slice_word[0] = rx_word;
  assign rx_ready = rx_slice_ready[0];
  assign tx_slice_valid[0] = tx_valid;
  assign tx_slice_word[0] = tx_word;
  assign tx_ready = tx_slice_ready[0];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    skid_buffer #(.WIDTH(RX_WIDTH)) u_rx (
      .clk(clk), .rst(reset_copy[RESET_ALIGN]),
      .in_valid(rx_slice_valid[k]), .in_data(rx_slice_word[k]), .in_ready(rx_slice_ready[k]),
      .out_valid(rx_slice_valid[k+1]), .out_data(rx_slice_word[k+1]), .out_ready(rx_slice_ready[k+1])
    );
  end

  for (genvar k = 0; k < SLICES - 1; k++) begin : g_tx_slice
    skid_buffer #(.WIDTH(TX_WIDTH)) u_tx (
      .clk(clk), .rst(reset_copy[RESET_ALIGN]),
      .in_valid(tx_slice_valid[k]), .in_data(tx_slice_word[k]), .in_ready(tx_slice_ready[k]),
      .out_valid(tx_slice_valid[k+1]), .out_data(tx_slice_word[k+1]), .out_ready(tx_slice_ready[k+1])
    );
  end

  // TRANSMIT BUFFER
  // The ready towards the slices is registered from the write count against
  // the read pointer of the cycle before, so a pop frees its entry one cycle
  // late and the buffer never overflows. Four entries keep one word a cycle
  // flowing while the aligner discards.
  localparam int TX_DEPTH = 4;

  logic [TX_DEPTH-1:0][TX_WIDTH-1:0] tx_entry;
  logic [2:0] tx_write, tx_written, tx_read;
  logic tx_take, tx_push, tx_pop;
  logic buffered_tx_valid, buffered_tx_ready;
  logic [TX_WIDTH-1:0] buffered_tx_word;

  assign tx_slice_ready[SLICES-1] = tx_take && !reset_copy[RESET_ALIGN];
  assign tx_push = tx_slice_valid[SLICES-1] && tx_slice_ready[SLICES-1];
  assign tx_written = tx_write + 3'(tx_push);

  always_ff @(posedge clk) begin
    if (reset_copy[RESET_ALIGN]) begin
      tx_write <= '0;
      tx_read <= '0;
      tx_take <= 1'b0;
    end else begin
      tx_write <= tx_written;
      tx_read <= tx_read + 3'(tx_pop);
      tx_take <= 3'(tx_written - tx_read) < 3'(TX_DEPTH);
    end
  end

  always_ff @(posedge clk)
    if (tx_push) tx_entry[tx_write[1:0]] <= tx_slice_word[SLICES-1];

  assign buffered_tx_valid = tx_write != tx_read;
  assign buffered_tx_word = tx_entry[tx_read[1:0]];
  assign tx_pop = buffered_tx_valid && buffered_tx_ready;

  // ALIGNER
  logic aligned_valid;
  sample_vector_t aligned;

  aligner u_aligner (
    .clk(clk), .rst(reset_copy[RESET_ALIGN]), .skew_window(settings.skew_window), .rx_link_up(rx_link_up),
    .rx_valid(rx_slice_valid[SLICES]), .rx_word(rx_slice_word[SLICES]), .rx_ready(rx_slice_ready[SLICES]),
    .tx_valid(buffered_tx_valid), .tx_word(buffered_tx_word), .tx_ready(buffered_tx_ready),
    .out_valid(aligned_valid), .out_vector(aligned), .joined(tx_joined)
  );

  // FRAME TIMING
  // Frame timing's sample controls leave through one register copy for the
  // shared carriers and one for each band's synthesizer.
  localparam int TIMING_CARRIERS = 0;
  localparam int TIMING_BAND = 1;             // 1..2
  localparam int TIMING_COPIES = 3;

  logic [TIMING_COPIES-1:0] framed_valid, in_frame, frame_first, frame_last, window_first, framed_tx_ok, bank;
  logic [TIMING_COPIES-1:0] frame_abort, frame_push, frame_end;
  logic [RX_STREAMS-1:0][31:0] framed_rx;
  logic [TX_STREAMS-1:0][31:0] framed_tx;
  logic record_valid, record_first, record_last, record_bank, record_rx_valid, record_ref_valid;
  logic [31:0] record_window;
  logic [9:0] record_frame;

  // FRAME TIMING INPUT STAGE
  // A window start loads a whole settings bank, whose registers sit beside
  // their users all over the device. The decision therefore starts from
  // registers of its own next to frame timing. The receive status is delayed
  // with the samples, so frame timing sees the same sequence one cycle later.
  // Frame timing's outputs leave two cycles after its input, so the copy that
  // the synthesizer control registers once more (aligned_q) is taken a cycle
  // after the input stage.
  logic aligned_valid_q, rx_link_up_q;
  sample_vector_t timing_vector;
  /* verilator lint_off UNUSEDSIGNAL */
  sample_vector_t aligned_q;                  // only rx_ok is read
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    aligned_valid_q <= aligned_valid && !reset_copy[RESET_FRAME];
    timing_vector <= aligned;
    rx_link_up_q <= rx_link_up;
    aligned_q <= timing_vector;
  end

  frame_timing #(.COPIES(TIMING_COPIES)) u_frame_timing (
    .clk(clk), .rst(reset_copy[RESET_FRAME]),
    .in_valid(aligned_valid_q), .in_vector(timing_vector), .rx_link_up(rx_link_up_q), .settings(settings),
    .out_valid(framed_valid), .out_rx(framed_rx), .out_tx(framed_tx),
    .in_frame(in_frame), .frame_first(frame_first), .frame_last(frame_last),
    .window_first(window_first), .tx_ok(framed_tx_ok), .bank(bank),
    .frame_abort(frame_abort), .frame_push(frame_push), .frame_end(frame_end),
    .bank_settings(bank_settings),
    .record_valid(record_valid), .record_window(record_window), .record_frame(record_frame),
    .record_first(record_first), .record_last(record_last), .record_bank(record_bank),
    .record_rx_valid(record_rx_valid), .record_ref_valid(record_ref_valid)
  );

  // PIM REFERENCE SYNTHESIZERS
  // Both bands run in lockstep, so band A's copy of the frame controls is used
  // downstream and band B's is left open. The abort and push pulses can fall
  // between two samples, so the synthesizers carry them apart from the sample
  // flags and return them in the cycle before the sample that followed them.
  localparam int CONTROL_WIDTH = 9;
  localparam int FLAG_WIDTH = 7;

  logic [CONTROL_WIDTH-1:0] control_out;
  logic [1:0] synth_valid, synth_saturation_valid;
  logic [1:0][31:0] reference;
  logic [1:0][1:0][31:0] synth_rx;
  logic [1:0][15:0] synth_saturations;
  logic [1:0][CONTROL_WIDTH-1:0] synth_control;

  logic carrier_valid, square_valid;
  logic [1:0][33:0] carrier, square;
  logic [1:0][1:0] square_clip;

  pim_carriers u_carriers (
    .clk(clk), .rst(reset_copy[RESET_CARRIERS]),
    .in_valid(framed_valid[TIMING_CARRIERS]), .in_tx(framed_tx),
    .out_valid(carrier_valid), .out_carrier(carrier),
    .square_valid(square_valid), .out_square(square), .out_square_clip(square_clip)
  );

  for (genvar b = 0; b < 2; b++) begin : g_band
    localparam int T = TIMING_BAND + b;

    logic [1:0] product;
    logic [1:0][31:0] nco;
    logic [1:0][8:0] delay;
    logic [FLAG_WIDTH-1:0] flags, flags_in;
    logic [1:0] pulses;
    logic aligned_rx_ok_q;

    (* keep *) always_ff @(posedge clk) aligned_rx_ok_q <= aligned_q.rx_ok;

    assign flags_in = {aligned_rx_ok_q, bank[T], framed_tx_ok[T], window_first[T], frame_last[T], frame_first[T],
                       in_frame[T]};

    for (genvar k = 0; k < 2; k++) begin : g_bank
      assign product[k] = bank_settings[k].band_product[b];
      assign nco[k] = bank_settings[k].band_nco[b];
      assign delay[k] = bank_settings[k].band_ref_delay[b];
    end

    pim_synth #(.CONTROL_WIDTH(FLAG_WIDTH), .EVENT_WIDTH(2)) u_synth (
      .clk(clk), .rst(reset_copy[RESET_SYNTH + b]),
      .in_valid(framed_valid[T]), .in_rx(framed_rx[2*b +: 2]),
      .in_window_first(window_first[T]), .in_frame(in_frame[T]), .in_frame_end(frame_end[T]), .in_bank(bank[T]),
      .in_control(flags_in), .in_event({frame_push[T], frame_abort[T]}),
      .carrier_valid(carrier_valid), .carrier(carrier),
      .square_valid(square_valid), .square(square), .square_clip(square_clip),
      .bank_product(product), .bank_nco(nco), .bank_delay(delay),
      .out_valid(synth_valid[b]), .out_reference(reference[b]), .out_rx(synth_rx[b]),
      .out_control(flags), .out_event(pulses),
      .saturation_valid(synth_saturation_valid[b]), .saturation_count(synth_saturations[b])
    );

    assign synth_control[b] = {flags[6:5], pulses, flags[4:0]};
  end

  assign control_out = synth_control[0];

  // SEGMENTER
  logic [ENGINES-1:0][31:0] lockstep;
  logic [ENGINES-1:0] segment_valid;
  logic [ENGINES-1:0][35:0] segment_sample;            // windowed {re, im}
  logic [ENGINES-1:0][TAG_WIDTH-1:0] segment_tag;
  logic segment_overlap;
  logic synth_bank;

  assign lockstep = {reference[1], reference[0], synth_rx[1][1], synth_rx[1][0], synth_rx[0][1], synth_rx[0][0]};

  assign synth_bank = control_out[7];

  // The two synthesizers run in lockstep, so each band's streams take the
  // valid of their own band's synthesizer (checked below).
  logic [ENGINES-1:0] stream_valid;

  assign stream_valid = {synth_valid[1], synth_valid[0], synth_valid[1], synth_valid[1], synth_valid[0], synth_valid[0]};

  segmenter u_segmenter (
    .clk(clk), .rst(reset_copy[RESET_SEGMENT]), .stream_rst(reset_copy[RESET_STREAM +: ENGINES]),
    .in_valid(synth_valid[0]), .stream_valid(stream_valid), .in_sample(lockstep),
    .in_frame(control_out[0]), .frame_first(control_out[1]), .frame_last(control_out[2]),
    .tx_ok(control_out[4]), .bank(synth_bank),
    .frame_abort(control_out[5]), .frame_push(control_out[6]),
    .out_valid(segment_valid), .out_sample(segment_sample), .out_tag(segment_tag),
    .segment_overlap(segment_overlap)
  );

  // FFT ENGINES
  logic [ENGINES-1:0] fft_valid;
  logic [ENGINES-1:0][17:0] fft_re, fft_im;
  logic [ENGINES-1:0][9:0] fft_index;
  logic [ENGINES-1:0][TAG_WIDTH-1:0] fft_tag;
  logic [ENGINES-1:0][10:0] fft_sat_count;

  // The engines sit beside their own multiplier and RAM rows, so each one gets
  // its segments through two register stages of its own. The keep stops the
  // identical valid and tag copies from being merged into one far-reaching net.
  localparam int TRANSPORT = 2;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [TRANSPORT:0] transport_valid;
    logic [TRANSPORT:0][35:0] transport_sample;
    logic [TRANSPORT:0][TAG_WIDTH-1:0] transport_tag;

    assign transport_valid[0] = segment_valid[e];
    assign transport_sample[0] = segment_sample[e];
    assign transport_tag[0] = segment_tag[e];

    for (genvar k = 1; k <= TRANSPORT; k++) begin : g_transport
      (* keep *) always_ff @(posedge clk) begin
        transport_valid[k] <= transport_valid[k-1] && !reset_copy[RESET_ENGINE + e];
        transport_sample[k] <= transport_sample[k-1];
        transport_tag[k] <= transport_tag[k-1];
      end
    end

    // A bank's schedule is loaded at the first marker of its window, at least
    // one segment before any segment of that window reaches an engine, so the
    // copy taken here two cycles late is always current.
    logic [TRANSPORT:0][1:0][9:0] schedule;

    assign schedule[0] = {bank_settings[1].fft_schedule, bank_settings[0].fft_schedule};

    for (genvar k = 1; k <= TRANSPORT; k++) begin : g_schedule
      (* keep *) always_ff @(posedge clk) schedule[k] <= schedule[k-1];
    end

    fft_engine u_fft (
      .clk(clk), .rst(reset_copy[RESET_ENGINE + e]),
      .in_valid(transport_valid[TRANSPORT]), .in_sample(transport_sample[TRANSPORT]),
      .in_tag(transport_tag[TRANSPORT]),
      .schedule0(schedule[TRANSPORT][0]), .schedule1(schedule[TRANSPORT][1]),
      .out_valid(fft_valid[e]), .out_re(fft_re[e]), .out_im(fft_im[e]), .out_index(fft_index[e]),
      .out_tag(fft_tag[e]), .out_sat_count(fft_sat_count[e])
    );
  end

  // WELCH ACCUMULATORS
  logic [ENGINES-1:0][1:0] drain_owed;
  logic drain_half;
  logic [9:0] drain_address;
  logic [ENGINES-1:0][2:0][53:0] drain_sum;
  logic [ENGINES-1:0] swap, finished_half, kept;
  logic [ENGINES-1:0] keep_half;
  logic [ENGINES-1:0][1:0][10:0] half_segments, half_ref_segments;
  logic [ENGINES-1:0][1:0][15:0] half_fft_saturations;
  logic [ENGINES-1:0][1:0] write_conflict;

  for (genvar e = 0; e < ENGINES; e++) begin : g_accumulator
    localparam int REF = (e < 2) ? 4 : 5;

    // One register stage of its own on the drain read address, which runs
    // from the sequencer to every accumulator.
    logic drain_half_q;
    logic [9:0] drain_address_q;

    (* keep *) always_ff @(posedge clk) begin
      drain_half_q <= drain_half;
      drain_address_q <= drain_address;
    end

    welch_accumulator #(.REFERENCE(e >= RX_STREAMS)) u_accumulator (
      .clk(clk), .rst(reset_copy[RESET_ACCUMULATE + e]),
      .x_valid(fft_valid[e]), .x_re(fft_re[e]), .x_im(fft_im[e]), .x_index(fft_index[e]),
      .x_tag(fft_tag[e]), .x_sat_count(fft_sat_count[e]),
      .r_valid(fft_valid[REF]), .r_re(fft_re[REF]), .r_im(fft_im[REF]), .r_index(fft_index[REF]),
      .r_tag(fft_tag[REF]),
      .keep_half(keep_half[e]),
      .drain_owed(drain_owed[e]), .drain_half(drain_half_q), .drain_address(drain_address_q),
      .drain_sum(drain_sum[e]), .swap(swap[e]), .finished_half(finished_half[e]), .kept(kept[e]),
      .half_segments(half_segments[e]), .half_ref_segments(half_ref_segments[e]),
      .half_fft_saturations(half_fft_saturations[e]), .write_conflict(write_conflict[e])
    );
  end

  // DRAIN
  logic overrun;
  logic sequence_valid, sequence_ready;
  logic [DRAIN_WIDTH-1:0] sequence_data;

  drain_sequencer #(.READ_LATENCY(5), .OWED_COPIES(ENGINES)) u_drain (
    .clk(clk), .rst(reset_copy[RESET_DRAIN]),
    .record_valid(record_valid), .record_window(record_window), .record_frame(record_frame),
    .record_first(record_first), .record_last(record_last), .record_bank(record_bank),
    .record_rx_valid(record_rx_valid), .record_ref_valid(record_ref_valid),
    .synth_valid(synth_saturation_valid[0]), .synth_saturations(synth_saturations),
    .swap(swap[0]), .finished_half(finished_half[0]), .kept(kept[0]),
    .half_segments(half_segments[0]), .half_ref_segments(half_ref_segments[0]),
    .half_fft_saturations(half_fft_saturations), .write_conflict(write_conflict),
    .keep_half(keep_half), .drain_owed(drain_owed), .drain_half(drain_half), .drain_address(drain_address),
    .drain_sum(drain_sum),
    .fifo_valid(sequence_valid), .fifo_data(sequence_data), .fifo_ready(sequence_ready),
    .overrun(overrun)
  );

  // The drain FIFO's write side sits beside its memory in the SRAM controller,
  // and its full flag is decoded from the synchronized read pointer. A register
  // slice takes that flag, so the sequencer sees a ready from a register.
  skid_buffer #(.WIDTH(DRAIN_WIDTH)) u_drain_slice (
    .clk(clk), .rst(reset_copy[RESET_DRAIN]),
    .in_valid(sequence_valid), .in_data(sequence_data), .in_ready(sequence_ready),
    .out_valid(drain_valid), .out_data(drain_data), .out_ready(drain_ready)
  );

  always_ff @(posedge clk) drain_overrun <= !reset_copy[RESET_DRAIN] && (overrun || segment_overlap);

  // SNAPSHOT SOURCE
  // The snapshot takes the selected lockstep stream as it enters the segmenter,
  // with its frame-start and validity flags.
  logic [2:0] snapshot_stream;

  assign snapshot_stream = bank_settings[synth_bank].snapshot_stream;

  always_ff @(posedge clk) begin
    snapshot_valid <= !reset_copy[RESET_SEGMENT] && synth_valid[0];
    snapshot_data <= {1'b0, control_out[4], control_out[8], control_out[1],
                      lockstep[snapshot_stream > 3'd5 ? 3'd0 : snapshot_stream]};
    snapshot_frame_start <= control_out[1];
  end

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (swap == {ENGINES{swap[0]}})
        else $error("dsp_core: accumulators did not swap in the same cycle (%b)", swap);
      if (swap[0])
        assert (kept == {ENGINES{kept[0]}} && finished_half == {ENGINES{finished_half[0]}})
          else $error("dsp_core: accumulators closed on different halves (kept %b, half %b)", kept, finished_half);
      assert (fft_valid == {ENGINES{fft_valid[0]}})
        else $error("dsp_core: FFT engines out of lockstep (%b)", fft_valid);
      assert (synth_valid[1] == synth_valid[0])
        else $error("dsp_core: synthesizers out of lockstep (%b)", synth_valid);
      assert (!(tx_push && tx_write - tx_read == 3'(TX_DEPTH)))
        else $error("dsp_core: transmit buffer written while full");
    end
`endif

  logic unused;
  assign unused = ^{settings_update, synth_control[1], synth_saturation_valid[1],
                    finished_half[ENGINES-1:1], kept[ENGINES-1:1], half_segments[ENGINES-1:1], half_ref_segments[ENGINES-1:1],
                    control_out[3], record_first,
                    in_frame[TIMING_CARRIERS], frame_first[TIMING_CARRIERS], frame_last[TIMING_CARRIERS],
                    window_first[TIMING_CARRIERS], framed_tx_ok[TIMING_CARRIERS], bank[TIMING_CARRIERS],
                    frame_abort[TIMING_CARRIERS], frame_push[TIMING_CARRIERS], frame_end[TIMING_CARRIERS]};

endmodule
