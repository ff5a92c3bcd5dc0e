// Noise-rise and PIM detectors of both bands.
module detectors
  import gomera_pkg::*;
(
  input  logic            clk,                // dsp_clk
  input  logic            rst,
  input  settings_t [1:0] bank_settings,

  // TOTALS (one stream for both bands)
  input  logic            totals_start,
  input  logic [31:0]     totals_start_window,
  input  logic            totals_start_bank,
  input  logic            totals_valid,
  input  logic [9:0]      totals_bin,
  input  logic [3:0]      totals_value,
  input  logic [55:0]     totals_sum,
  input  logic            totals_end,
  input  logic [31:0]     totals_end_window,
  input  logic            totals_end_bank,
  input  logic            totals_end_rx_valid,
  input  logic            totals_end_ref_valid,
  input  logic [20:0]     totals_end_segments,
  input  logic [20:0]     totals_end_ref_segments,

  // DECISIONS, per band
  output logic [1:0]        decision_valid,
  output logic [1:0][31:0]  decision_window,
  output logic [1:0][6:0]   decision_flags,
  output logic [1:0][31:0]  decision_ratio,
  output logic [1:0][26:0]  decision_coherence0,
  output logic [1:0][26:0]  decision_coherence1,
  output logic [1:0][31:0]  decision_floor,
  output logic [1:0]        nr_alarm,
  output logic [1:0]        pim_alarm,
  output logic [1:0]        overrun,

  // HISTORY READ, all on history_clk
  input  logic            history_clk,
  input  logic            history_band,
  input  logic [9:0]      history_address,
  output logic [35:0]     history_data,       // entry of the address taken three edges before
  output logic            history_ready       // neither band in reset or clearing its history
);

  logic [35:0] band_history [2];
  logic [1:0]  history_cleared;
  logic [9:0]  read_address;

  for (genvar b = 0; b < 2; b++) begin : g_band
    detector_settings_t [1:0] band_settings;

    assign band_settings[0] = bank_settings[0].detector[b];
    assign band_settings[1] = bank_settings[1].detector[b];

    band_detector #(.BAND(b)) u_band (
      .clk(clk), .rst(rst), .bank_settings(band_settings),
      .totals_start(totals_start), .totals_start_window(totals_start_window),
      .totals_start_bank(totals_start_bank),
      .totals_valid(totals_valid), .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
      .totals_end(totals_end), .totals_end_window(totals_end_window), .totals_end_bank(totals_end_bank),
      .totals_end_rx_valid(totals_end_rx_valid), .totals_end_ref_valid(totals_end_ref_valid),
      .totals_end_segments(totals_end_segments), .totals_end_ref_segments(totals_end_ref_segments),
      .decision_valid(decision_valid[b]), .decision_window(decision_window[b]),
      .decision_flags(decision_flags[b]), .decision_ratio(decision_ratio[b]),
      .decision_coherence0(decision_coherence0[b]), .decision_coherence1(decision_coherence1[b]),
      .decision_floor(decision_floor[b]), .nr_alarm(nr_alarm[b]), .pim_alarm(pim_alarm[b]),
      .overrun(overrun[b]), .history_cleared(history_cleared[b]),
      .history_clk(history_clk), .history_address(read_address), .history_data(band_history[b])
    );
  end

  // HISTORY READ
  // Address, memory and band select each have a register, so the port can
  // sit far from the host logic that drives it.
  logic [1:0]  read_band;
  logic        ready_level;

  always_ff @(posedge history_clk) begin
    read_address <= history_address;
    read_band <= {read_band[0], history_band};
    history_data <= band_history[read_band[1]];
  end

  always_ff @(posedge clk) ready_level <= &history_cleared;

  sync_bits u_ready_sync (.clk(history_clk), .d(ready_level), .q(history_ready));

endmodule
