// Two-band receive monitor: link inputs, clocking, DSP core, SRAM and host side.
module gomera_top
  import gomera_pkg::*;
(
  input  logic        ref_clk,
  input  logic        rst_n,
  output logic [3:0]  led,

  input  logic        rx_clk,
  input  logic        rx_f,
  input  logic [15:0] rx_d,

  input  logic        tx_clk,
  input  logic        tx_f,
  input  logic [7:0]  tx_d,

  output logic [19:0] sram_a,
  output logic [3:0]  sram_bw_n,
  inout  wire  [35:0] sram_dq,
  output logic        sram_clk,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  output logic        sram_cke_n,
  input  logic        sram_fb_clk,

  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n
);

  // PLL
  logic dsp_clk, sram_pll_clk, eth_tx_clk, pll_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] pll_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "150",
     FREQUENCY_PIN_CLKOS2 = "125" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_ENABLE("ENABLED")
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(dsp_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dsp_clk), .CLKOS(sram_pll_clk), .CLKOS2(eth_tx_clk), .CLKOS3(pll_spare[0]),
    .LOCK(pll_lock), .INTLOCK(pll_spare[1]), .REFCLK(pll_spare[2]), .CLKINTFB(pll_spare[3])
  );

  // RESETS
  // Every domain leaves reset on its own clock. The link domains are also held
  // while their clock monitor sees no link clock.
  logic board_reset, pll_reset;
  logic ref_rst, dsp_rst, sram_rst, eth_tx_rst, eth_rx_rst, rx_rst, tx_rst;
  logic rx_clock_ok, tx_clock_ok;

  assign board_reset = ~rst_n;
  assign pll_reset = ~rst_n | ~pll_lock;

  reset_sync u_ref_reset (.clk(ref_clk), .arst(board_reset), .rst(ref_rst));
  reset_sync u_dsp_reset (.clk(dsp_clk), .arst(pll_reset), .rst(dsp_rst));
  reset_sync u_sram_reset (.clk(sram_pll_clk), .arst(pll_reset), .rst(sram_rst));
  reset_sync u_eth_tx_reset (.clk(eth_tx_clk), .arst(pll_reset), .rst(eth_tx_rst));
  reset_sync u_eth_rx_reset (.clk(eth_rxc), .arst(board_reset), .rst(eth_rx_rst));

  // RECEIVE LINK
  // The edge clocks leave link_phy only for the timing constraints, and the
  // sclk-side lock flags are read through their dsp_clk copies, so these
  // have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_eclk, tx_eclk, rx_locked, tx_locked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic rx_sclk, rx_overflow, rx_dsp_locked;
  logic [15:0][3:0] rx_nibble;
  logic [3:0] rx_frame_nibble;
  logic rx_word_valid, rx_word_ready;
  logic [32*RX_STREAMS+3:0] rx_word;

  link_phy #(.LANES(16)) u_rx_phy (
    .clk_pin(rx_clk), .data_pin(rx_d), .frame_pin(rx_f),
    .eclk(rx_eclk), .sclk(rx_sclk), .data_nibble(rx_nibble), .frame_nibble(rx_frame_nibble)
  );

  clock_monitor u_rx_monitor (.ref_clk(ref_clk), .ref_rst(ref_rst), .link_clk(rx_sclk), .clock_ok(rx_clock_ok));
  reset_sync u_rx_reset (.clk(rx_sclk), .arst(board_reset | ~rx_clock_ok), .rst(rx_rst));

  link_receiver #(.STREAMS(RX_STREAMS)) u_rx_link (
    .sclk(rx_sclk), .sclk_rst(rx_rst), .data_nibble(rx_nibble), .frame_nibble(rx_frame_nibble),
    .locked(rx_locked), .overflow(rx_overflow),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst), .out_ready(rx_word_ready), .out_valid(rx_word_valid),
    .out_word(rx_word), .dsp_locked(rx_dsp_locked)
  );

  // TRANSMIT-REFERENCE LINK
  logic tx_sclk, tx_overflow, tx_dsp_locked;
  logic [7:0][3:0] tx_nibble;
  logic [3:0] tx_frame_nibble;
  logic tx_word_valid, tx_word_ready;
  logic [32*TX_STREAMS+3:0] tx_word;

  link_phy #(.LANES(8)) u_tx_phy (
    .clk_pin(tx_clk), .data_pin(tx_d), .frame_pin(tx_f),
    .eclk(tx_eclk), .sclk(tx_sclk), .data_nibble(tx_nibble), .frame_nibble(tx_frame_nibble)
  );

  clock_monitor u_tx_monitor (.ref_clk(ref_clk), .ref_rst(ref_rst), .link_clk(tx_sclk), .clock_ok(tx_clock_ok));
  reset_sync u_tx_reset (.clk(tx_sclk), .arst(board_reset | ~tx_clock_ok), .rst(tx_rst));

  link_receiver #(.STREAMS(TX_STREAMS)) u_tx_link (
    .sclk(tx_sclk), .sclk_rst(tx_rst), .data_nibble(tx_nibble), .frame_nibble(tx_frame_nibble),
    .locked(tx_locked), .overflow(tx_overflow),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst), .out_ready(tx_word_ready), .out_valid(tx_word_valid),
    .out_word(tx_word), .dsp_locked(tx_dsp_locked)
  );

  // HOST PORT AND REGISTERS
  logic bus_req, bus_we, bus_ack, bus_err;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  settings_t dsp_settings;
  logic dsp_settings_update;
  logic snapshot_arm, snapshot_trigger, set_lock, set_unlock;
  logic tx_joined, snapshot_held, drain_overrun, drain_overrun_host;
  logic sram_bus_req, sram_bus_ack, sram_bus_err;
  logic [31:0] sram_bus_rdata;

  logic [4:0] rgmii_rx_rise, rgmii_rx_fall, rgmii_tx_rise, rgmii_tx_fall;
  logic block_ready, block_req, block_word_valid, block_done;
  logic [1:0] block_kind, block_set, block_status;
  logic [19:0] block_addr;
  logic [9:0] block_count;
  logic [35:0] block_word;
  logic history_ready, history_band;
  logic [9:0] history_address;
  logic [35:0] history_data;
  logic event_alarm, event_alarm_band, event_window_complete;
  logic session_open;
  logic [31:0] event_window;
  logic [127:0] event_body;
  logic [1:0] decision_valid;
  logic [1:0][31:0] decision_window, decision_ratio, decision_floor;
  logic [1:0][6:0] decision_flags;
  logic [1:0][26:0] decision_coherence0, decision_coherence1;
  logic [1:0] result_update;
  logic [1:0][31:0] result_window, result_ratio, result_coherence0, result_coherence1;
  logic [1:0][6:0] result_flags;

  host_port u_host (
    .eth_rx_clk(eth_rxc), .eth_rx_rst(eth_rx_rst),
    .rgmii_rx_rise(rgmii_rx_rise), .rgmii_rx_fall(rgmii_rx_fall),
    .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst),
    .rgmii_tx_rise(rgmii_tx_rise), .rgmii_tx_fall(rgmii_tx_fall),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
    .block_ready(block_ready), .block_req(block_req), .block_kind(block_kind), .block_set(block_set),
    .block_addr(block_addr), .block_count(block_count),
    .block_word_valid(block_word_valid), .block_word(block_word),
    .block_done(block_done), .block_status(block_status),
    .event_alarm(event_alarm), .event_alarm_band(event_alarm_band),
    .event_window_complete(event_window_complete), .event_window(event_window), .event_body(event_body),
    .session_open(session_open)
  );

  // REGISTER BUS
  // The host port sits at the top edge and the SRAM status block at the
  // bottom-left, so the bus is registered once each way. Window and set
  // status (0x200-0x2FF) lives in the SRAM controller.
  logic register_bus_req, register_bus_ack, register_bus_err;
  logic [31:0] register_bus_rdata;
  logic bus_req_q, bus_we_q;
  logic [11:0] bus_addr_q;
  logic [31:0] bus_wdata_q;

  always_ff @(posedge eth_tx_clk) begin
    bus_req_q <= bus_req && !eth_tx_rst;
    bus_we_q <= bus_we;
    bus_addr_q <= bus_addr;
    bus_wdata_q <= bus_wdata;
    bus_ack <= (register_bus_ack | sram_bus_ack) && !eth_tx_rst;
    bus_rdata <= sram_bus_ack ? sram_bus_rdata : register_bus_rdata;
    bus_err <= sram_bus_ack ? sram_bus_err : register_bus_err;
  end

  assign register_bus_req = bus_req_q && bus_addr_q[11:8] != 4'h2;
  assign sram_bus_req = bus_req_q && bus_addr_q[11:8] == 4'h2;

  logic mdio_start, mdio_busy;
  logic [26:0] mdio_command;
  logic [15:0] mdio_read_data;

  register_file u_registers (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .bus_req(register_bus_req), .bus_we(bus_we_q), .bus_addr(bus_addr_q), .bus_wdata(bus_wdata_q),
    .bus_ack(register_bus_ack), .bus_rdata(register_bus_rdata), .bus_err(register_bus_err),
    .rx_locked(rx_dsp_locked), .tx_locked(tx_dsp_locked),
    .rx_clock_ok(rx_clock_ok), .tx_clock_ok(tx_clock_ok),
    .tx_joined(tx_joined), .pll_locked(pll_lock), .snapshot_held(snapshot_held),
    .drain_overrun(drain_overrun_host), .rx_overflow(rx_overflow), .tx_overflow(tx_overflow),
    .sram_rst(sram_rst),
    .snapshot_arm(snapshot_arm), .snapshot_trigger(snapshot_trigger),
    .set_lock(set_lock), .set_unlock(set_unlock),
    .session_open(session_open), .mdio_start(mdio_start), .mdio_command(mdio_command),
    .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .dsp_settings(dsp_settings), .dsp_settings_update(dsp_settings_update),
    .detector_valid(decision_valid), .detector_window(decision_window), .detector_flags(decision_flags),
    .detector_ratio(decision_ratio), .detector_coherence0(decision_coherence0),
    .detector_coherence1(decision_coherence1), .detector_floor(decision_floor),
    .result_update(result_update), .result_window(result_window), .result_flags(result_flags),
    .result_ratio(result_ratio), .result_coherence0(result_coherence0), .result_coherence1(result_coherence1)
  );

  // DSP CORE
  logic drain_valid, drain_ready;
  logic [DRAIN_WIDTH-1:0] drain_data;
  logic snapshot_valid;
  logic [35:0] snapshot_data;
  logic snapshot_frame_start;
  settings_t [1:0] bank_settings;

  dsp_core u_dsp (
    .clk(dsp_clk), .rst(dsp_rst),
    .settings(dsp_settings), .settings_update(dsp_settings_update), .bank_settings(bank_settings),
    .rx_valid(rx_word_valid), .rx_word(rx_word), .rx_ready(rx_word_ready),
    .tx_valid(tx_word_valid), .tx_word(tx_word), .tx_ready(tx_word_ready),
    .rx_link_up(rx_dsp_locked),
    .drain_valid(drain_valid), .drain_data(drain_data), .drain_ready(drain_ready),
    .snapshot_valid(snapshot_valid), .snapshot_data(snapshot_data),
    .snapshot_frame_start(snapshot_frame_start),
    .tx_joined(tx_joined), .drain_overrun(drain_overrun)
  );

  // DRAIN OVERRUN
  // The one-cycle overrun pulse raises a level that falls only after the host
  // domain has seen it and sent it back, so ERROR[2] is set whatever the phase
  // and frequency of the two clocks. A pulse that comes while the level is up,
  // or before its return has fallen, adds nothing, as the bit is set already.
  /* verilator lint_off PROCASSINIT */
  logic drain_overrun_level = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic drain_overrun_returned;

  sync_bits #(.WIDTH(1)) u_overrun_host (.clk(eth_tx_clk), .d(drain_overrun_level), .q(drain_overrun_host));
  sync_bits #(.WIDTH(1)) u_overrun_return (.clk(dsp_clk), .d(drain_overrun_host), .q(drain_overrun_returned));

  always_ff @(posedge dsp_clk) begin
    if (drain_overrun_returned) drain_overrun_level <= 1'b0;
    else if (drain_overrun) drain_overrun_level <= 1'b1;
  end

  // SRAM
  // The controller owns every SRAM pin register; only the forwarded clock and
  // the tristate buffers are placed here.
  logic [35:0] sram_dq_out, sram_dq_oe, sram_dq_in;
  logic totals_start, totals_valid, totals_end, totals_bank, totals_rx_valid, totals_ref_valid;
  logic [31:0] totals_window;
  logic [9:0] totals_bin;
  logic [3:0] totals_value;
  logic [55:0] totals_sum;
  logic [20:0] totals_segments, totals_ref_segments;
  logic [1:0] totals_set;
  logic [9:0] totals_frames, totals_ref_frames;
  logic host_sram_req, host_sram_ack, host_sram_err;
  logic sram_read_req, sram_read_ack, sram_read_err;
  logic [19:0] sram_read_addr;
  logic [35:0] sram_read_data;
  logic [19:0] host_sram_addr;
  logic [35:0] host_sram_rdata;
  logic detector_trigger;
  logic [1:0] locked_set_host;

  sram_controller u_sram (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .drain_valid(drain_valid), .drain_ready(drain_ready), .drain_data(drain_data),
    .snap_valid(snapshot_valid), .snap_sample(snapshot_data[31:0]), .snap_tag(snapshot_data[34:32]),
    .snap_trigger(detector_trigger),
    .totals_start(totals_start), .totals_valid(totals_valid), .totals_end(totals_end),
    .totals_window(totals_window), .totals_bank(totals_bank),
    .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
    .totals_rx_valid(totals_rx_valid), .totals_ref_valid(totals_ref_valid),
    .totals_segments(totals_segments), .totals_ref_segments(totals_ref_segments),
    .totals_set(totals_set), .totals_frames(totals_frames), .totals_ref_frames(totals_ref_frames),
    .sram_clk(sram_pll_clk), .sram_rst(sram_rst),
    .sram_addr(sram_a), .sram_dq_out(sram_dq_out), .sram_dq_oe(sram_dq_oe),
    .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n), .sram_ce_n(sram_ce_n), .sram_adv_n(sram_adv_n),
    .sram_cke_n(sram_cke_n), .sram_oe_n(sram_oe_n),
    .sram_fb_clk(sram_fb_clk), .sram_dq_in(sram_dq_in),
    .eth_clk(eth_tx_clk), .eth_rst(eth_tx_rst),
    .host_req(sram_read_req), .host_addr(sram_read_addr), .host_ack(sram_read_ack),
    .host_rdata(sram_read_data), .host_err(sram_read_err),
    .snapshot_arm(snapshot_arm), .snapshot_manual_trigger(snapshot_trigger),
    .lock_newest(set_lock), .unlock(set_unlock), .snapshot_held(snapshot_held),
    .locked_set_host(locked_set_host),
    .reg_req(sram_bus_req), .reg_we(bus_we_q), .reg_addr(bus_addr_q),
    .reg_ack(sram_bus_ack), .reg_rdata(sram_bus_rdata), .reg_err(sram_bus_err)
  );

  // The SRAM clock leaves inverted, so the SRAM takes address, control and
  // write data half a period after they change.
  ODDRX1F u_sram_clk (.SCLK(sram_pll_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

  // The pads are instantiated so that each release register in the
  // controller drives its pad's T input directly and stays in the IOLOGIC.
  for (genvar i = 0; i < 36; i++) begin : g_sram_dq
    BB u_pad (.I(sram_dq_out[i]), .T(!sram_dq_oe[i]), .O(sram_dq_in[i]), .B(sram_dq[i]));
  end

  // BLOCK READOUT
  // One register each way between the block reader and the SRAM host port,
  // for the same reason as on the register bus.

  always_ff @(posedge eth_tx_clk) begin
    sram_read_req <= host_sram_req && !eth_tx_rst;
    sram_read_addr <= host_sram_addr;
    host_sram_ack <= sram_read_ack && !eth_tx_rst;
    host_sram_rdata <= sram_read_data;
    host_sram_err <= sram_read_err;
  end

  block_reader u_block_reader (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .block_ready(block_ready), .block_req(block_req), .block_kind(block_kind), .block_set(block_set),
    .block_addr(block_addr), .block_count(block_count),
    .block_word_valid(block_word_valid), .block_word(block_word),
    .block_done(block_done), .block_status(block_status),
    .set_locked(locked_set_host == block_set), .snapshot_held(snapshot_held),
    .host_req(host_sram_req), .host_addr(host_sram_addr), .host_ack(host_sram_ack),
    .host_rdata(host_sram_rdata), .host_err(host_sram_err),
    .history_ready(history_ready), .history_band(history_band), .history_address(history_address),
    .history_data(history_data)
  );

  // DETECTORS
  logic [1:0] nr_alarm, pim_alarm, detector_overrun;
  logic detector_rst;

  // reset copy, so the detectors' fanout stays off the DSP core's reset net
  (* keep *) always_ff @(posedge dsp_clk) detector_rst <= dsp_rst;

  detectors u_detectors (
    .clk(dsp_clk), .rst(detector_rst), .bank_settings(bank_settings),
    .totals_start(totals_start), .totals_start_window(totals_window), .totals_start_bank(totals_bank),
    .totals_valid(totals_valid), .totals_bin(totals_bin), .totals_value(totals_value), .totals_sum(totals_sum),
    .totals_end(totals_end), .totals_end_window(totals_window), .totals_end_bank(totals_bank),
    .totals_end_rx_valid(totals_rx_valid), .totals_end_ref_valid(totals_ref_valid),
    .totals_end_segments(totals_segments), .totals_end_ref_segments(totals_ref_segments),
    .decision_valid(decision_valid), .decision_window(decision_window), .decision_flags(decision_flags),
    .decision_ratio(decision_ratio), .decision_coherence0(decision_coherence0),
    .decision_coherence1(decision_coherence1), .decision_floor(decision_floor),
    .nr_alarm(nr_alarm), .pim_alarm(pim_alarm), .overrun(detector_overrun),
    .history_clk(eth_tx_clk), .history_band(history_band), .history_address(history_address),
    .history_data(history_data), .history_ready(history_ready)
  );

  always_ff @(posedge dsp_clk) detector_trigger <= !dsp_rst && |{nr_alarm, pim_alarm};

  detector_events u_detector_events (
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .totals_end(totals_end), .totals_window(totals_window), .totals_set(totals_set),
    .totals_rx_valid(totals_rx_valid), .totals_ref_valid(totals_ref_valid),
    .totals_frames(totals_frames), .totals_ref_frames(totals_ref_frames),
    .totals_segments(totals_segments), .totals_ref_segments(totals_ref_segments),
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .result_update(result_update), .result_window(result_window), .result_flags(result_flags),
    .result_ratio(result_ratio), .result_coherence0(result_coherence0), .result_coherence1(result_coherence1),
    .event_alarm(event_alarm), .event_alarm_band(event_alarm_band),
    .event_window_complete(event_window_complete), .event_window(event_window), .event_body(event_body)
  );

  logic unused_top;
  assign unused_top = ^{snapshot_frame_start, snapshot_data[35], detector_overrun};

  // RGMII
  // The PHY adds its internal delay on both directions, so data and clock
  // leave edge-aligned and are taken on the received clock directly.
  logic [4:0] rgmii_rx_pins, rgmii_tx_pins;

  assign rgmii_rx_pins = {eth_rx_ctl, eth_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rgmii
    IDDRX1F u_in (.D(rgmii_rx_pins[i]), .SCLK(eth_rxc), .RST(1'b0),
                  .Q0(rgmii_rx_rise[i]), .Q1(rgmii_rx_fall[i]));
    ODDRX1F u_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(rgmii_tx_rise[i]), .D1(rgmii_tx_fall[i]),
                   .Q(rgmii_tx_pins[i]));
  end

  assign {eth_tx_ctl, eth_txd} = rgmii_tx_pins;

  ODDRX1F u_eth_txc (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  logic eth_rx_activity;

  always_ff @(posedge eth_rxc)
    if (eth_rx_rst) eth_rx_activity <= 1'b0;
    else eth_rx_activity <= rgmii_rx_rise[4];

  // PHY MANAGEMENT
  logic mdio_out, mdio_oe, mdio_in;

  mdio_master u_mdio (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .start(mdio_start), .command(mdio_command),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(eth_mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  assign eth_mdio = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = eth_mdio;

  // PHY RESET
  // After every host-domain reset but the first, the PHY is held in reset
  // for a further PHY_RESET_CYCLES (10 ms, the minimum reset pulse assumed for
  // the PHY), however short the reset was. The release after configuration
  // is not stretched, because the board holds the PHY in reset until
  // configuration ends.
  localparam int PHY_RESET_CYCLES = 1_250_000;

  /* verilator lint_off PROCASSINIT */
  logic        phy_reset_armed = 1'b0;
  logic [20:0] phy_reset_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_tx_clk) begin
    if (!eth_tx_rst) phy_reset_armed <= 1'b1;

    if (eth_tx_rst && phy_reset_armed) phy_reset_count <= 21'(PHY_RESET_CYCLES - 1);
    else if (phy_reset_count != '0) phy_reset_count <= phy_reset_count - 21'd1;

    eth_rst_n <= !eth_tx_rst && phy_reset_count == '0;
  end

  // STATUS
  assign led = {eth_rx_activity, tx_joined, tx_dsp_locked, rx_dsp_locked};

endmodule
