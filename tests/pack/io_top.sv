// Pin placement top with every port of the pin table on the cells the design uses.
module io_top (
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
    .CLKOP(dsp_clk), .CLKOS(sram_pll_clk), .CLKOS2(eth_tx_clk), .CLKOS3(),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // RESET
  logic [1:0] dsp_reset_sync;
  always_ff @(posedge dsp_clk or negedge rst_n)
    if (!rst_n) dsp_reset_sync <= '0;
    else dsp_reset_sync <= {dsp_reset_sync[0], pll_lock};

  // LINK RECEIVERS
  logic rx_eclk, rx_sclk, tx_eclk, tx_sclk;
  logic rx_parity, tx_parity;

  io_link #(.LANES(17)) u_rx_link (
    .link_clk(rx_clk), .lanes({rx_f, rx_d}), .eclk(rx_eclk), .sclk(rx_sclk), .parity(rx_parity)
  );

  io_link #(.LANES(9)) u_tx_link (
    .link_clk(tx_clk), .lanes({tx_f, tx_d}), .eclk(tx_eclk), .sclk(tx_sclk), .parity(tx_parity)
  );

  // SRAM OUTPUTS
  logic [23:0] sram_count;
  (* syn_useioff *) logic [19:0] sram_a_q;
  (* syn_useioff *) logic [3:0] sram_bw_q;
  (* syn_useioff *) logic [4:0] sram_control_q;
  logic sram_drive;

  always_ff @(posedge sram_pll_clk) begin
    sram_count <= sram_count + 24'd1;
    sram_drive <= sram_count[3] ^ sram_count[7];
  end

  // Kept apart from equal registers elsewhere, which yosys would otherwise merge into them.
  (* keep *) always_ff @(posedge sram_pll_clk) begin
    sram_a_q <= sram_count[19:0];
    sram_bw_q <= sram_count[23:20];
    sram_control_q <= sram_count[4:0] ^ sram_count[9:5];
  end

  assign sram_a = sram_a_q;
  assign sram_bw_n = sram_bw_q;
  assign {sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n} = sram_control_q;

  ODDRX1F u_sram_clk_out (.SCLK(sram_pll_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

  // SRAM DATA BUS
  logic [35:0] sram_dq_write;
  logic [35:0] sram_dq_in;
  logic sram_parity;

  // PROBE_INPUT_REGISTER moves the read capture into the IOLOGIC, which pins-pack expects
  // nextpnr to refuse because the output registers of the same pins run on sram_pll_clk.
`ifdef PROBE_INPUT_REGISTER
  (* syn_useioff *) logic [35:0] sram_dq_capture;
`else
  logic [35:0] sram_dq_capture;
`endif

  assign sram_dq_write = ~{sram_count[11:0] ^ sram_count[23:12], sram_count};

  // One output and one tristate register per pad. The keep on each always_ff stops yosys
  // from merging the 36 tristate registers into one, which no IOLOGIC could take.
  // PROBE_SHARED_TRISTATE leaves the keep out so that pins-pack sees that failure.
  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* syn_useioff *) logic out_q;
    (* syn_useioff *) logic hiz_q;

`ifdef PROBE_SHARED_TRISTATE
    always_ff @(posedge sram_pll_clk) begin
`else
    (* keep *) always_ff @(posedge sram_pll_clk) begin
`endif
      out_q <= sram_dq_write[i];
      hiz_q <= ~sram_drive;
    end

    BB u_pad (.I(out_q), .T(hiz_q), .O(sram_dq_in[i]), .B(sram_dq[i]));
  end

  always_ff @(posedge sram_fb_clk) begin
    sram_dq_capture <= sram_dq_in;
    sram_parity <= ^sram_dq_capture;
  end

  // RGMII RECEIVE
  logic [4:0] eth_rx_pins;
  logic [4:0] eth_rise, eth_fall;
  logic eth_rx_parity;

  assign eth_rx_pins = {eth_rx_ctl, eth_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rgmii_in
    IDDRX1F u_in (.D(eth_rx_pins[i]), .SCLK(eth_rxc), .RST(1'b0),
                  .Q0(eth_rise[i]), .Q1(eth_fall[i]));
  end

  always_ff @(posedge eth_rxc) eth_rx_parity <= ^{eth_rise, eth_fall};

  // RGMII TRANSMIT
  logic [9:0] eth_tx_data;
  logic [7:0] eth_tx_count;
  logic [4:0] eth_tx_pins;

  always_ff @(posedge eth_tx_clk) begin
    eth_tx_count <= eth_tx_count + 8'd1;
    eth_tx_data <= {eth_tx_count, eth_tx_count[7:6]};
  end

  for (genvar i = 0; i < 5; i++) begin : g_rgmii_out
    ODDRX1F u_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(eth_tx_data[2 * i]), .D1(eth_tx_data[2 * i + 1]),
                   .Q(eth_tx_pins[i]));
  end

  assign {eth_tx_ctl, eth_txd} = eth_tx_pins;

  ODDRX1F u_txc_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  // PHY MANAGEMENT
  logic mdio_in, mdio_hiz;

  BB u_mdio (.I(eth_tx_count[7]), .T(mdio_hiz), .O(mdio_in), .B(eth_mdio));

  always_ff @(posedge eth_tx_clk) begin
    eth_mdc <= eth_tx_count[5];
    mdio_hiz <= eth_tx_count[6] ^ mdio_in;
  end

  always_ff @(posedge dsp_clk) eth_rst_n <= dsp_reset_sync[1];

  // STATUS
  assign led = {rx_parity, tx_parity, sram_parity, eth_rx_parity};

endmodule
