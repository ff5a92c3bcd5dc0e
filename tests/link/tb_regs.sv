// Register file testbench: map, legal values, commit handshake and host resets.
`timescale 1ps / 1ps
module tb_regs;
  import gomera_pkg::*;

  logic clk = 1'b0;
  logic dsp_clk = 1'b0;
  always #4000 clk = !clk;
  always #4001 dsp_clk = !dsp_clk;

  logic rst = 1'b1;
  logic dsp_rst = 1'b1;
  logic sram_rst = 1'b0;

  logic bus_req = 1'b0;
  logic bus_we = 1'b0;
  logic [11:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic bus_ack, bus_err;
  logic [31:0] bus_rdata;

  logic [9:0] status_in = '0;                 // snapshot_held .. rx_locked, then fault levels
  logic snapshot_arm, snapshot_trigger, set_lock, set_unlock, dsp_settings_update;
  settings_t dsp_settings;

  logic [1:0]       detector_valid = '0;
  logic [1:0][31:0] detector_window = '0;
  logic [1:0][6:0]  detector_flags = '0;
  logic [1:0][31:0] detector_ratio = '0;
  logic [1:0][26:0] detector_coherence0 = '0;
  logic [1:0][26:0] detector_coherence1 = '0;
  logic [1:0][31:0] detector_floor = '0;
  logic [1:0]       result_update;
  logic [1:0][31:0] result_window, result_ratio, result_coherence0, result_coherence1;
  logic [1:0][6:0]  result_flags;

  register_file dut (
    .clk(clk), .rst(rst),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
    .rx_locked(status_in[0]), .tx_locked(status_in[1]), .rx_clock_ok(status_in[2]),
    .tx_clock_ok(status_in[3]), .tx_joined(status_in[4]), .pll_locked(status_in[5]),
    .snapshot_held(status_in[6]), .drain_overrun(status_in[7]), .rx_overflow(status_in[8]),
    .tx_overflow(status_in[9]), .sram_rst(sram_rst),
    .snapshot_arm(snapshot_arm), .snapshot_trigger(snapshot_trigger),
    .set_lock(set_lock), .set_unlock(set_unlock),
    .session_open(1'b0), .mdio_start(), .mdio_command(), .mdio_busy(1'b0), .mdio_read_data(16'd0),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .dsp_settings(dsp_settings), .dsp_settings_update(dsp_settings_update),
    .detector_valid(detector_valid), .detector_window(detector_window), .detector_flags(detector_flags),
    .detector_ratio(detector_ratio), .detector_coherence0(detector_coherence0),
    .detector_coherence1(detector_coherence1), .detector_floor(detector_floor),
    .result_update(result_update), .result_window(result_window), .result_flags(result_flags),
    .result_ratio(result_ratio), .result_coherence0(result_coherence0), .result_coherence1(result_coherence1)
  );

  int result_updates = 0;
  always @(posedge clk) result_updates += int'(result_update[0]) + int'(result_update[1]);

  task automatic detector_decision(input int band, input logic [31:0] window, input logic [6:0] flags,
                                   input logic [31:0] ratio);
    @(negedge dsp_clk);
    detector_valid[band] = 1'b1;
    detector_window[band] = window;
    detector_flags[band] = flags;
    detector_ratio[band] = ratio;
    detector_coherence0[band] = 27'h400_0000 | 27'(band);
    detector_coherence1[band] = 27'd12345;
    detector_floor[band] = 32'hABCD_0000 | 32'(band);
    @(negedge dsp_clk);
    detector_valid[band] = 1'b0;
    repeat (80) @(negedge dsp_clk);
  endtask

  string fault = "none";
  int    errors = 0;

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s: %s (t=%0t)", check, message, $time);
  endtask

  // BUS MASTER
  // The register file answers in the third cycle after it takes a request.
  int ack_delay = 2;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    int cycles;
    @(negedge clk);
    bus_req = 1'b1;
    bus_we = write;
    bus_addr = addr;
    bus_wdata = data;
    @(negedge clk);
    bus_req = 1'b0;
    cycles = 0;
    while (!bus_ack && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    if (!bus_ack) fail("bus", $sformatf("no ack for address %h", addr));
    else if (cycles != ack_delay) fail("latency", $sformatf("ack for address %h after %0d cycles", addr, cycles + 1));
    rdata = bus_rdata;
    err = bus_err;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, err);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic err);
    access(1'b0, addr, '0, data, err);
  endtask

  task automatic expect_read(input string check, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic err;
    read_reg(addr, value, err);
    if (err || value !== expected)
      fail(check, $sformatf("read %h gave %h err %0d, expected %h", addr, value, err, expected));
  endtask

  task automatic expect_write(input string check, input logic [11:0] addr, input logic [31:0] data,
                              input bit expected_err);
    logic err;
    write_reg(addr, data, err);
    if (err !== expected_err)
      fail(check, $sformatf("write %h to %h answered err %0d", data, addr, err));
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    logic err;
    for (int i = 0; i < 50; i++) begin
      read_reg(12'h008, status, err);
      if (!status[0]) return;
    end
    fail("commit", "commit still pending after 50 reads");
  endtask

  task automatic host_reset(input int cycles);
    @(negedge clk) rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // CONTROL PULSE MONITOR
  int control_pulses[4] = '{0, 0, 0, 0};
  always @(posedge clk) begin
    if ({set_unlock, set_lock, snapshot_trigger, snapshot_arm} != 4'd0 && !bus_ack)
      fail("control", "CONTROL pulse outside the cycle of its ack");
    control_pulses[0] += int'(snapshot_arm);
    control_pulses[1] += int'(snapshot_trigger);
    control_pulses[2] += int'(set_lock);
    control_pulses[3] += int'(set_unlock);
  end

  // UPDATE MONITOR
  int updates = 0;
  always @(posedge dsp_clk) if (dsp_settings_update) updates++;

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic err;
    int count_before;

    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (fault == "short_latency") ack_delay = 1;
    $display("tb_regs: fault %s", fault);
    #(100ns);
    @(negedge clk) rst = 1'b0;
    @(negedge dsp_clk) dsp_rst = 1'b0;

    // Identity, defaults and power-up reset count
    if (fault == "early_write") expect_write("setup", 12'h014, 32'd5, 1'b0);
    expect_read("id", 12'h000, 32'h474D_5031);
    expect_read("defaults", 12'h010, 32'd614400);
    expect_read("defaults", 12'h014, 32'd1);
    expect_read("defaults", 12'h018, 32'h3F0);
    expect_read("defaults", 12'h01C, 32'd64);
    expect_read("defaults", 12'h020, 32'd0);
    expect_read("defaults", 12'h030, 32'd1);
    expect_read("defaults", 12'h040, 32'd0);
    if (dsp_settings !== SETTINGS_DEFAULT) fail("defaults", "DSP settings differ from the defaults");
    for (int b = 0; b < 2; b++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(b * 64);
      expect_read("defaults", base + 12'h00, 32'h80B4_034C);
      expect_read("defaults", base + 12'h04, 32'h0);
      expect_read("defaults", base + 12'h08, fault == "detector_default" ? 32'h0078_0387 : 32'h0078_0388);
      expect_read("defaults", base + 12'h0C, 32'h0040_0000);
      expect_read("defaults", base + 12'h10, 32'h0);
      expect_read("defaults", base + 12'h14, 32'h0001_FECA);
      expect_read("defaults", base + 12'h18, 32'h0002_0000);
      expect_read("defaults", base + 12'h20, 32'hFFFF_FFFF);
      expect_read("defaults", base + 12'h38, 32'h0);
    end
    read_reg(12'h008, value, err);
    if (value[31:16] != 16'd1) fail("reset_count", $sformatf("count %0d after power-up", value[31:16]));
    if (fault == "back_to_back") begin
      @(negedge clk) bus_req = 1'b1;
      bus_we = 1'b0;
      bus_addr = 12'h000;
      repeat (2) @(negedge clk);
      bus_req = 1'b0;
      repeat (4) @(negedge clk);
    end

    // Unmapped and read-only addresses
    read_reg(fault == "mapped_read" ? 12'h040 : 12'h04C, value, err);
    if (!err) fail("map", "read of an unmapped address answered without error");
    expect_write("map", 12'h000, 32'h1, 1'b1);
    expect_write("map", 12'h008, 32'h1, 1'b1);
    expect_write("map", 12'h02C, 32'h1, 1'b1);
    expect_write("map", 12'h100, 32'h1, 1'b1);
    expect_write("map", 12'h11C, 32'h0, 1'b1);
    expect_write("map", 12'h120, 32'h0, 1'b1);
    expect_write("map", 12'h180, 32'h0, 1'b1);
    expect_write("map", 12'h1C4, 32'h0, 1'b1);
    read_reg(12'h13C, value, err);
    if (!err) fail("map", "read of reserved detector offset 0x3C answered without error");
    read_reg(12'h1C0, value, err);
    if (!err) fail("map", "read of the mask block answered without error");

    // Frame length rule
    expect_write("frame_len", 12'h010, fault == "frame_len_legal" ? 32'd40960 : 32'd40961, 1'b1);
    expect_write("frame_len", 12'h010, 32'd40448, 1'b1);
    expect_write("frame_len", 12'h010, 32'd614912, 1'b1);
    expect_write("frame_len", 12'h010, 32'h0010_0000, 1'b1);
    expect_write("frame_len", 12'h010, 32'h8009_6000, 1'b1);
    expect_read("frame_len", 12'h010, 32'd614400);
    read_reg(12'h00C, value, err);
    if (value[0] !== 1'b1) fail("frame_len", "ERROR[0] not set by an illegal frame_len");
    expect_write("frame_len", 12'h00C, 32'h1, 1'b0);
    expect_read("frame_len", 12'h00C, 32'h0);
    expect_write("frame_len", 12'h010, 32'd40960, 1'b0);
    expect_read("frame_len", 12'h010, 32'd40960);
    expect_read("frame_len", 12'h00C, 32'h0);

    // Other field limits
    expect_write("limits", 12'h014, 32'd0, 1'b1);
    expect_write("limits", 12'h014, fault == "legal_window" ? 32'd1000 : 32'd1001, 1'b1);
    expect_write("limits", 12'h014, 32'd1000, 1'b0);
    expect_write("limits", 12'h018, 32'h400, 1'b1);
    expect_write("limits", 12'h01C, 32'd257, 1'b1);
    expect_write("limits", 12'h01C, 32'd256, 1'b0);
    expect_write("limits", 12'h020, 32'd2, 1'b1);
    expect_write("limits", 12'h028, 32'd512, 1'b1);
    expect_write("limits", 12'h028, 32'd511, 1'b0);
    expect_write("limits", 12'h040, 32'd6, 1'b1);
    expect_write("limits", 12'h040, 32'd5, 1'b0);
    expect_write("limits", 12'h014, 32'h0001_0001, 1'b1);
    expect_write("limits", 12'h01C, 32'h0000_0300, 1'b1);
    expect_write("limits", 12'h01C, 32'h0001_0000, 1'b1);
    expect_write("limits", 12'h040, 32'h0000_0008, 1'b1);
    expect_write("limits", 12'h028, 32'h0000_0A00, 1'b1);
    expect_write("limits", 12'h024, 32'hDEAD_BEEF, 1'b0);
    expect_write("limits", 12'h034, 32'h1234_5678, 1'b0);
    expect_write("limits", 12'h038, 32'd300, 1'b0);
    expect_write("limits", 12'h030, 32'd0, 1'b0);
    expect_write("limits", 12'h018, 32'h155, 1'b0);
    expect_read("limits", 12'h00C, 32'h0);

    // Detector field limits
    expect_write("limits", 12'h100, 32'h8002_0003, 1'b1);                 // low 3 above high 2
    expect_write("limits", 12'h100, 32'h0002_03FF, 1'b0);                 // -1 to 2, disabled
    expect_write("limits", 12'h148, 32'h8078_0388, 1'b1);                 // no enable in REF_RANGE
    expect_write("limits", 12'h148, 32'h01FF_0200, 1'b1);                 // -512 to 511
    expect_read("limits", 12'h148, 32'h0078_0388);

    // REF_RANGE bounds, each refused write leaving the last accepted value
    for (int b = 0; b < 2; b++) begin
      logic [11:0] ref_range;
      ref_range = 12'h108 + 12'(b * 64);
      expect_write("limits", ref_range, fault == "ref_range_legal" ? 32'h0000_0267 : 32'h0000_0266, 1'b1);  // low -410
      expect_read("limits", ref_range, 32'h0078_0388);
      expect_write("limits", ref_range, 32'h0000_0267, 1'b0);             // low -409
      expect_read("limits", ref_range, 32'h0000_0267);
      expect_write("limits", ref_range, 32'h0199_0199, 1'b0);             // low 409
      expect_read("limits", ref_range, 32'h0199_0199);
      expect_write("limits", ref_range, 32'h019A_019A, 1'b1);             // low 410
      expect_read("limits", ref_range, 32'h0199_0199);
      expect_write("limits", ref_range, 32'h0266_0266, 1'b1);             // high -410
      expect_read("limits", ref_range, 32'h0199_0199);
      expect_write("limits", ref_range, 32'h0267_0267, 1'b0);             // high -409
      expect_read("limits", ref_range, 32'h0267_0267);
      expect_write("limits", ref_range, 32'h0199_0000, 1'b0);             // high 409
      expect_read("limits", ref_range, 32'h0199_0000);
      expect_write("limits", ref_range, 32'h019A_0000, 1'b1);             // high 410
      expect_read("limits", ref_range, 32'h0199_0000);
    end
    expect_write("limits", 12'h108, 32'h0078_0388, 1'b0);
    expect_write("limits", 12'h148, 32'h0199_0267, 1'b0);                 // -409 to 409
    expect_write("limits", 12'h14C, 32'h0000_0001, 1'b1);                 // FLOOR_TRACK 0
    expect_write("limits", 12'h14C, fault == "floor_track_legal" ? 32'h0400_0001 : 32'h0401_0001, 1'b1);
    expect_write("limits", 12'h14C, 32'h0400_0001, 1'b0);
    expect_write("limits", 12'h144, 32'h81FF_0180, 1'b0);
    expect_write("limits", 12'h110, 32'hFFFF_FFFF, 1'b0);
    expect_write("limits", 12'h154, 32'h0000_0001, 1'b0);
    expect_write("limits", 12'h158, 32'h1234_5678, 1'b0);
    expect_read("limits", 12'h100, 32'h0002_03FF);
    expect_read("limits", 12'h108, 32'h0078_0388);
    expect_read("limits", 12'h148, 32'h0199_0267);
    expect_read("limits", 12'h14C, 32'h0400_0001);
    expect_read("limits", 12'h144, 32'h81FF_0180);
    expect_read("limits", 12'h00C, 32'h0);

    // Commit crossing
    count_before = updates;
    if (fault != "skip_commit") expect_write("commit", 12'h004, 32'h1, 1'b0);
    if (fault == "transfer_glitch") begin
      @(negedge clk) force dut.transfer.window_len = 10'd3;
      @(negedge clk) release dut.transfer.window_len;
    end
    if (fault == "no_commit_pending") wait_commit_done();
    expect_write("busy", 12'h014, 32'd7, 1'b1);
    read_reg(12'h00C, value, err);
    if (value[1] !== 1'b1) fail("busy", "ERROR[1] not set by a write while commit pending");
    wait_commit_done();
    repeat (4) @(posedge dsp_clk);
    if (updates != count_before + 1) fail("commit", $sformatf("%0d updates after one commit", updates - count_before));
    if (dsp_settings.frame_len != 20'd40960 || dsp_settings.window_len != 10'd1000 ||
        dsp_settings.fft_schedule != 10'h155 || dsp_settings.skew_window != 9'd256 ||
        dsp_settings.band_product != 2'b00 || dsp_settings.band_nco[0] != 32'hDEAD_BEEF ||
        dsp_settings.band_nco[1] != 32'h1234_5678 || dsp_settings.band_ref_delay[0] != 9'd511 ||
        dsp_settings.band_ref_delay[1] != 9'd300 || dsp_settings.snapshot_stream != 3'd5)
      fail("commit", "DSP settings do not match the committed set");
    if (dsp_settings.detector[0].nr0_enable || dsp_settings.detector[0].nr0_low != 10'h3FF ||
        dsp_settings.detector[0].nr0_high != 10'd2 || dsp_settings.detector[0].floor != 32'hFFFF_FFFF ||
        dsp_settings.detector[1].ref_low != 10'h267 || dsp_settings.detector[1].ref_high != 10'h199 ||
        !dsp_settings.detector[1].floor_mode || dsp_settings.detector[1].floor_track != 11'd1024 ||
        !dsp_settings.detector[1].nr1_enable || dsp_settings.detector[1].nr1_low != 10'h180 ||
        dsp_settings.detector[1].nr_threshold != 32'd1 || dsp_settings.detector[1].pim_threshold != 32'h1234_5678 ||
        dsp_settings.detector[0].ref_low != 10'h388)
      fail("commit", "DSP detector settings do not match the committed set");
    expect_read("busy", 12'h014, 32'd1000);
    expect_write("busy", 12'h00C, 32'h2, 1'b0);
    expect_write("busy", 12'h014, 32'd7, 1'b0);
    expect_read("busy", 12'h014, 32'd7);

    // Commit refused while the DSP domain is in reset, taken after it
    @(negedge dsp_clk) dsp_rst = 1'b1;
    repeat (4) @(negedge clk);
    expect_write("commit", 12'h004, 32'h1, 1'b1);
    @(negedge dsp_clk) dsp_rst = 1'b0;
    repeat (4) @(negedge clk);
    expect_write("commit", 12'h004, 32'h1, 1'b0);
    wait_commit_done();
    if (dsp_settings.window_len != 10'd7) fail("commit", "second commit not taken");

    // Snapshot arming against the committed frame length
    count_before = control_pulses[0];
    expect_write("snapshot_limit", 12'h004, 32'h2, 1'b1);
    expect_write("snapshot_limit", 12'h010, fault == "snapshot_limit_legal" ? 32'd87040 : 32'd86528, 1'b0);
    expect_write("snapshot_limit", 12'h004, 32'h1, 1'b0);
    wait_commit_done();
    expect_write("snapshot_limit", 12'h004, 32'h2, 1'b1);
    expect_write("snapshot_limit", 12'h004, 32'h1E, 1'b1);
    expect_write("snapshot_limit", 12'h010, 32'd87040, 1'b0);
    expect_write("snapshot_limit", 12'h004, 32'h3, 1'b1);
    if (fault != "arm_pending") begin
      expect_write("snapshot_limit", 12'h004, 32'h1, 1'b0);
      wait_commit_done();
    end
    if (control_pulses[0] != count_before || control_pulses[2] != 0)
      fail("snapshot_limit", "a refused CONTROL write pulsed");
    if (dsp_settings.frame_len != 20'd87040) fail("snapshot_limit", "frame_len 87,040 not committed");

    // Snapshot controls, refused while the SRAM domain is in reset
    expect_write("control", 12'h004, fault == "no_arm" ? 32'h1C : 32'h1E, 1'b0);
    sram_rst = 1'b1;
    repeat (4) @(negedge clk);
    expect_write("control", 12'h004, 32'h2, 1'b1);
    sram_rst = 1'b0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      if (control_pulses[i] != 1) fail("control", $sformatf("CONTROL bit %0d pulsed %0d times", i + 1, control_pulses[i]));
    end

    // Status levels and error edges from other domains
    if (fault != "status_idle") status_in[6:0] = 7'b1010101;
    repeat (4) @(negedge clk);
    read_reg(12'h008, value, err);
    if (value[7:1] != 7'b1010101) fail("status", $sformatf("status %h", value));
    if (fault != "no_fault_pulse") status_in[9:7] = 3'b111;
    repeat (4) @(negedge clk);
    status_in[9:7] = 3'b000;
    repeat (4) @(negedge clk);
    expect_read("errors", 12'h00C, 32'h1C);
    expect_write("errors", 12'h00C, 32'h1C, 1'b0);
    expect_read("errors", 12'h00C, 32'h0);

    // Detector results cross to the host side, alarm counts, cleared by a DSP reset
    detector_decision(0, 32'd7, 7'h17, 32'h0002_0000);
    detector_decision(1, 32'd7, 7'h67, 32'h0000_1111);
    detector_decision(0, 32'd8, fault == "result_lost" ? 7'h0F : 7'h1F, 32'h0003_0000);
    repeat (6) @(negedge clk);
    expect_read("results", 12'h120, 32'd8);
    expect_read("results", 12'h124, 32'h1F);
    expect_read("results", 12'h128, 32'h0003_0000);
    expect_read("results", 12'h12C, 32'h0400_0000);
    expect_read("results", 12'h130, 32'd12345);
    expect_read("results", 12'h134, 32'hABCD_0000);
    expect_read("results", 12'h138, 32'h0000_0002);
    expect_read("results", 12'h160, 32'd7);
    expect_read("results", 12'h164, 32'h67);
    expect_read("results", 12'h174, 32'hABCD_0001);
    expect_read("results", 12'h178, 32'h0001_0000);
    if (result_updates != 3) fail("results", $sformatf("%0d result updates for three decisions", result_updates));
    expect_write("results", 12'h128, 32'h0, 1'b1);
    @(negedge dsp_clk) dsp_rst = 1'b1;
    repeat (6) @(negedge clk);
    @(negedge dsp_clk) dsp_rst = 1'b0;
    repeat (6) @(negedge clk);
    expect_read("results", 12'h120, 32'hFFFF_FFFF);
    expect_read("results", 12'h138, 32'h0);
    expect_read("results", 12'h164, 32'h0);

    // Host reset: defaults back, count steps, DSP copy kept, first-cycle access
    read_reg(12'h008, value, err);
    count_before = value[31:16];
    if (fault != "no_host_reset") host_reset(3);
    if (fault == "access_in_reset") rst = 1'b1;
    bus_req = 1'b1;
    bus_we = 1'b1;
    bus_addr = 12'h014;
    bus_wdata = 32'd9;
    @(negedge clk);
    bus_req = 1'b0;
    rst = 1'b0;
    repeat (ack_delay) @(negedge clk);
    if (!bus_ack || bus_err) fail("first_access", "write in the first cycle after reset not taken");
    expect_read("first_access", 12'h014, 32'd9);
    expect_read("reset_defaults", 12'h010, 32'd614400);
    if (dsp_settings.window_len != 10'd7) fail("reset_defaults", "host reset changed the DSP copy");
    read_reg(12'h008, value, err);
    if (value[31:16] != count_before + 1)
      fail("reset_count", $sformatf("count %0d after one host reset from %0d", value[31:16], count_before));
    host_reset(1);
    host_reset(10);
    read_reg(12'h008, value, err);
    if (fault != "no_host_reset" && value[31:16] != count_before + 3)
      fail("reset_count", $sformatf("count %0d after three host resets from %0d", value[31:16], count_before));

    // Host reset during a crossing
    expect_write("commit", 12'h014, 32'd9, 1'b0);
    expect_write("commit", 12'h004, 32'h1, 1'b0);
    host_reset(1);
    wait_commit_done();
    if (dsp_settings.window_len != 10'd9) fail("commit", "commit lost by a host reset during the crossing");

    // The arm check keeps the committed length through a host reset
    expect_write("snapshot_limit", 12'h010, 32'd86528, 1'b0);
    expect_write("snapshot_limit", 12'h004, 32'h1, 1'b0);
    wait_commit_done();
    host_reset(2);
    expect_read("snapshot_limit", 12'h010, 32'd614400);
    count_before = control_pulses[0];
    expect_write("snapshot_limit", 12'h004, 32'h2, 1'b1);
    if (control_pulses[0] != count_before) fail("snapshot_limit", "arm refused but pulsed");

    $display("tb_regs: %0d settings updates, %0d errors", updates, errors);
    if (errors != 0) $fatal(1, "tb_regs FAILED");
    $display("tb_regs PASSED");
    $finish;
  end

endmodule
