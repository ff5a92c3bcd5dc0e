// Host port testbench: Ethernet frames on the RGMII pins against the register file and a block read model.
`timescale 1ps / 1ps
module tb_host;

  // CLOCKS AND RESETS
  // The PHY receive clock runs 250 ppm fast against eth_tx_clk.
  localparam int RX_HALF = 3_999;
  localparam int TX_HALF = 4_000;

  logic eth_rxc = 1'b0;
  logic eth_tx_clk = 1'b0;
  always #(RX_HALF) eth_rxc = !eth_rxc;
  always #(TX_HALF) eth_tx_clk = !eth_tx_clk;

  logic rx_reset_in = 1'b1;
  logic tx_reset_in = 1'b1;
  logic eth_rx_rst, eth_tx_rst;

  reset_sync u_rx_reset (.clk(eth_rxc), .arst(rx_reset_in), .rst(eth_rx_rst));
  reset_sync u_tx_reset (.clk(eth_tx_clk), .arst(tx_reset_in), .rst(eth_tx_rst));

  // RGMII PINS AND I/O CELLS
  logic       eth_rx_ctl = 1'b0;
  logic [3:0] eth_rxd = '0;
  logic [4:0] rx_rise, rx_fall, tx_rise, tx_fall;
  logic       eth_tx_ctl;
  logic [3:0] eth_txd;

  logic [4:0] rx_pins, tx_pins;

  assign rx_pins = {eth_rx_ctl, eth_rxd};
  assign {eth_tx_ctl, eth_txd} = tx_pins;

  for (genvar i = 0; i < 5; i++) begin : g_cells
    IDDRX1F u_iddr (.D(rx_pins[i]), .SCLK(eth_rxc), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
    ODDRX1F u_oddr (.SCLK(eth_tx_clk), .RST(1'b0), .D0(tx_rise[i]), .D1(tx_fall[i]), .Q(tx_pins[i]));
  end

  // DEVICE AND REGISTER FILE
  logic        bus_req, bus_we, bus_ack, bus_err;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        block_ready, block_req, block_word_valid, block_done;
  logic [1:0]  block_kind, block_set, block_status;
  logic [19:0] block_addr;
  logic [9:0]  block_count;
  logic [35:0] block_word;
  logic        event_alarm = 1'b0;
  logic        event_alarm_band = 1'b0;
  logic        event_window_complete = 1'b0;
  logic [31:0] event_window = '0;
  logic [127:0] event_body = '0;

  host_port dut (
    .eth_rx_clk(eth_rxc), .eth_rx_rst(eth_rx_rst), .rgmii_rx_rise(rx_rise), .rgmii_rx_fall(rx_fall),
    .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst), .rgmii_tx_rise(tx_rise), .rgmii_tx_fall(tx_fall),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
    .block_ready(block_ready), .block_req(block_req), .block_kind(block_kind), .block_set(block_set),
    .block_addr(block_addr), .block_count(block_count), .block_word_valid(block_word_valid),
    .block_word(block_word), .block_done(block_done), .block_status(block_status),
    .event_alarm(event_alarm), .event_alarm_band(event_alarm_band),
    .event_window_complete(event_window_complete), .event_window(event_window), .event_body(event_body),
    .session_open(session_open)
  );

  logic session_open;
  gomera_pkg::settings_t dsp_settings;
  logic dsp_settings_update;
  logic snapshot_arm, snapshot_trigger, set_lock, set_unlock;
  logic [1:0] result_update;
  logic [1:0][31:0] result_window, result_ratio, result_coherence0, result_coherence1;
  logic [1:0][6:0] result_flags;

  register_file u_registers (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
    .rx_locked(1'b1), .tx_locked(1'b1), .rx_clock_ok(1'b1), .tx_clock_ok(1'b1),
    .tx_joined(1'b1), .pll_locked(1'b1), .snapshot_held(1'b0),
    .drain_overrun(1'b0), .rx_overflow(1'b0), .tx_overflow(1'b0), .sram_rst(1'b0),
    .snapshot_arm(snapshot_arm), .snapshot_trigger(snapshot_trigger),
    .set_lock(set_lock), .set_unlock(set_unlock),
    .session_open(session_open), .mdio_start(), .mdio_command(), .mdio_busy(1'b0), .mdio_read_data(16'd0),
    .dsp_clk(eth_tx_clk), .dsp_rst(eth_tx_rst),
    .dsp_settings(dsp_settings), .dsp_settings_update(dsp_settings_update),
    .detector_valid(2'b00), .detector_window('0), .detector_flags('0), .detector_ratio('0),
    .detector_coherence0('0), .detector_coherence1('0), .detector_floor('0),
    .result_update(result_update), .result_window(result_window), .result_flags(result_flags),
    .result_ratio(result_ratio), .result_coherence0(result_coherence0), .result_coherence1(result_coherence1)
  );

  // CHECKS
  string fault = "none";
  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s: %s (t=%0t)", name, message, $time);
    end
  endtask

  function automatic logic is_fault(input string name);
    return fault == name;
  endfunction

  // Bus writes seen by the register file, to prove that nothing executes twice
  int bus_writes = 0;
  always @(posedge eth_tx_clk) if (bus_req && bus_we) bus_writes <= bus_writes + 1;

  // BLOCK READ MODEL
  // Word w of the SRAM holds a pattern of w. Sets locked by the model and the
  // snapshot state decide the status.
  int  locked_set = 0;
  logic snapshot_held = 1'b1;
  logic [1:0] model_status;

  function automatic logic [35:0] sram_word(input int address);
    logic [35:0] value;
    value = {4'(address * 7), 32'(address) ^ 32'h5A5A0000};
    if (is_fault("block_word") && address == 614401) value[0] = !value[0];
    return value;
  endfunction

  assign block_ready = 1'b1;

  int block_requests = 0;
  always @(posedge eth_tx_clk) if (block_req) block_requests <= block_requests + 1;

  initial begin
    block_word_valid = 1'b0;
    block_done = 1'b0;
    block_word = '0;
    block_status = '0;
    forever begin
      @(posedge eth_tx_clk);
      if (block_req) begin
        automatic int address = int'(block_addr);
        automatic int count = int'(block_count);
        model_status = 2'd0;
        if ((block_kind == 2'd1 || block_kind == 2'd2) && int'(block_set) != locked_set) model_status = 2'd1;
        if (block_kind == 2'd3 && !snapshot_held) model_status = 2'd2;
        repeat (20) @(posedge eth_tx_clk);
        if (model_status == 2'd0) begin
          for (int i = 0; i < count; i++) begin
            block_word_valid <= 1'b1;
            block_word <= sram_word(address + i);
            @(posedge eth_tx_clk);
            block_word_valid <= 1'b0;
            repeat ($urandom_range(3)) @(posedge eth_tx_clk);
          end
        end
        block_done <= 1'b1;
        block_status <= model_status;
        @(posedge eth_tx_clk);
        block_done <= 1'b0;
      end
    end
  end

  // CRC-32 OF THE TESTBENCH
  function automatic logic [31:0] crc32(input logic [7:0] data [], input int length);
    logic [31:0] crc = '1;
    for (int n = 0; n < length; n++) begin
      crc ^= {24'd0, data[n]};
      for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // FRAME TRANSMISSION TO THE DEVICE
  logic [7:0] tx_frame [];
  int         tx_length;

  task automatic put(input logic [7:0] value);
    tx_frame[tx_length] = value;
    tx_length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put(value[15:8]);
    put(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  localparam logic [47:0] DEVICE_MAC = 48'h02474D500001;
  localparam logic [31:0] DEVICE_IP = 32'hA9FE4D50;
  localparam logic [15:0] DEVICE_PORT = 16'd18256;
  localparam logic [47:0] HOST_MAC = 48'h0A1B2C3D4E5F;
  localparam logic [31:0] HOST_IP = 32'hA9FE0001;
  localparam logic [15:0] HOST_PORT = 16'd50123;

  // Drives one frame: preamble, SFD, bytes, FCS (optionally corrupted), then idle.
  // Data is set a quarter period ahead of the edge that samples it.
  int cut_after = -1;                         // bytes after which the frame stops (reset tests)

  task automatic send_frame(input logic bad_fcs);
    logic [31:0] fcs;
    logic [7:0]  wire_bytes [$];
    for (int i = tx_length; i < 60; i++) put(8'h00);
    fcs = crc32(tx_frame, tx_length);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    for (int i = 0; i < tx_length; i++) wire_bytes.push_back(tx_frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      if (cut_after >= 0 && i == cut_after + 8) break;
      @(negedge eth_rxc);
      #(RX_HALF / 2);
      eth_rx_ctl = 1'b1;
      eth_rxd = wire_bytes[i][3:0];
      @(posedge eth_rxc);
      #(RX_HALF / 2);
      eth_rxd = wire_bytes[i][7:4];
    end
    @(negedge eth_rxc);
    #(RX_HALF / 2);
    eth_rx_ctl = 1'b0;
    eth_rxd = '0;
    repeat (12) @(posedge eth_rxc);
  endtask

  task automatic ethernet_header(input logic [47:0] destination, input logic [15:0] ethertype);
    tx_frame = new[1600];
    tx_length = 0;
    put48(destination);
    put48(HOST_MAC);
    put16(ethertype);
  endtask

  task automatic build_arp(input logic [31:0] target_ip);
    ethernet_header(48'hFFFFFFFFFFFF, 16'h0806);
    put16(16'h0001); put16(16'h0800); put(8'd6); put(8'd4); put16(16'h0001);
    put48(HOST_MAC); put32(HOST_IP); put48(48'h0); put32(target_ip);
  endtask

  function automatic logic [15:0] ip_checksum(input logic [7:0] data [], input int start);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {16'd0, data[start + i], data[start + i + 1]};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // Version 2 requests carry the bench's session number; a version 1 request
  // has the 20-byte layout without it.
  logic [31:0] session = 32'd0;

  task automatic build_request(input logic [7:0] op, input logic [15:0] count, input logic [31:0] sequence_number,
                               input logic [31:0] address, input logic [31:0] data, input int version = 2);
    logic [15:0] checksum;
    int          payload;
    payload = version == 1 ? 20 : 24;
    ethernet_header(DEVICE_MAC, 16'h0800);
    put(8'h45); put(8'h00); put16(16'(28 + payload)); put16(16'h1234); put16(16'h4000); put(8'd64); put(8'd17);
    put16(16'h0000); put32(HOST_IP); put32(DEVICE_IP);
    checksum = ip_checksum(tx_frame, 14);
    tx_frame[24] = checksum[15:8];
    tx_frame[25] = checksum[7:0];
    put16(HOST_PORT); put16(DEVICE_PORT); put16(16'(8 + payload)); put16(16'd0);
    put16(16'h474D); put(8'(version)); put(op); put16(count); put16(16'd0);
    put32(sequence_number); put32(address); put32(data);
    if (version != 1) put32(session);
  endtask

  // FRAME RECEPTION FROM THE DEVICE
  // Every frame on the transmit pins is checked for preamble, FCS, minimum
  // size and inter-frame gap, then queued for the host model.
  logic [7:0] rx_frames [16][1600];
  int         rx_lengths [16];
  int         rx_head = 0;
  int         rx_tail = 0;
  int         frames_seen = 0;

  initial begin
    logic [7:0] bytes [$];
    logic       in_frame;
    int         gap;
    logic [3:0] low;
    logic       ctl_rise;
    in_frame = 1'b0;
    gap = 100;
    forever begin
      @(posedge eth_tx_clk);
      #(TX_HALF / 2);
      ctl_rise = eth_tx_ctl;
      low = eth_txd;
      @(negedge eth_tx_clk);
      #(TX_HALF / 2);
      if (ctl_rise) begin
        check("framing", eth_tx_ctl == 1'b1, "TX_CTL differs between edges");
        if (!in_frame) begin
          check("framing", gap >= 12, $sformatf("inter-frame gap %0d bytes", gap));
          bytes = {};
        end
        in_frame = 1'b1;
        bytes.push_back({eth_txd, low});
      end else if (in_frame) begin
        logic [7:0] frame [];
        logic [31:0] fcs;
        int length;
        in_frame = 1'b0;
        gap = 1;
        if (is_fault("tx_bit") && frames_seen == 0) bytes[20] ^= 8'h01;
        frames_seen++;
        length = bytes.size() - 8;
        check("framing", length >= 64, $sformatf("frame of %0d bytes", length));
        for (int i = 0; i < 7; i++) check("framing", bytes[i] == 8'h55, "preamble");
        check("framing", bytes[7] == 8'hD5, "SFD");
        frame = new[length];
        for (int i = 0; i < length; i++) frame[i] = bytes[i + 8];
        fcs = crc32(frame, length - 4);
        check("framing", {frame[length-1], frame[length-2], frame[length-3], frame[length-4]} == fcs,
              "FCS of a transmitted frame");
        if ($test$plusargs("verbose")) begin
          string text = "";
          for (int i = 0; i < length; i++) text = {text, $sformatf("%02x", frame[i])};
          $display("frame %0d at %0t: %s", frames_seen, $time, text);
        end
        if (is_fault("ip_checksum") && length > 60 && frame[12] == 8'h08 && frame[13] == 8'h00) frame[24] ^= 8'h01;
        for (int i = 0; i < length; i++) rx_frames[rx_tail % 16][i] = frame[i];
        bytes.delete();
        rx_lengths[rx_tail % 16] = length;
        rx_tail++;
      end else begin
        gap++;
      end
    end
  end

  function automatic logic [15:0] get16(input int slot, input int offset);
    return {rx_frames[slot][offset], rx_frames[slot][offset + 1]};
  endfunction

  function automatic logic [31:0] get32(input int slot, input int offset);
    return {get16(slot, offset), get16(slot, offset + 2)};
  endfunction

  function automatic logic [47:0] get48(input int slot, input int offset);
    return {get16(slot, offset), get32(slot, offset + 2)};
  endfunction

  // Waits for the next frame; returns its slot or -1 after the time-out.
  task automatic next_frame(output int slot, input int timeout_cycles = 4000);
    int cycles = 0;
    while (rx_head == rx_tail && cycles < timeout_cycles) begin
      @(posedge eth_tx_clk);
      cycles++;
    end
    if (rx_head == rx_tail) begin
      slot = -1;
    end else begin
      slot = rx_head % 16;
      rx_head++;
    end
  endtask

  // RESPONSE OF THE HOST MODEL
  typedef struct {
    logic        received;
    logic [7:0]  op;
    logic [15:0] request_count;
    logic [15:0] body_length;
    logic [31:0] sequence_number;
    logic [31:0] address;
    logic [15:0] device_count;
    logic [7:0]  status;
    logic        replayed;
    logic [31:0] value;
    int          slot;
  } response_t;

  task automatic check_udp_headers(input int slot, input logic [47:0] mac, input logic [31:0] ip,
                                   input logic [15:0] port, input int payload);
    logic [7:0] frame [];
    frame = new[60];
    for (int i = 0; i < 34; i++) frame[i] = rx_frames[slot][i];
    check("udp", get48(slot, 0) == mac, "destination MAC");
    check("udp", get48(slot, 6) == DEVICE_MAC, "source MAC");
    check("udp", get16(slot, 12) == 16'h0800, "ethertype");
    check("udp", rx_frames[slot][14] == 8'h45 && rx_frames[slot][23] == 8'd17, "IPv4 UDP header");
    check("udp", int'(get16(slot, 16)) == 28 + payload, "IP total length");
    check("udp", ip_checksum(frame, 14) == 16'h0000, "IP header checksum");
    check("udp", get32(slot, 26) == DEVICE_IP && get32(slot, 30) == ip, "IP addresses");
    check("udp", get16(slot, 34) == DEVICE_PORT && get16(slot, 36) == port, "UDP ports");
    check("udp", int'(get16(slot, 38)) == 8 + payload, "UDP length");
    check("udp", rx_lengths[slot] >= 42 + payload + 4, "frame holds the datagram");
  endtask

  task automatic receive_response(output response_t response, input int timeout_cycles = 4000);
    int slot;
    next_frame(slot, timeout_cycles);
    response.received = slot >= 0;
    response.slot = slot;
    if (slot < 0) return;
    response.op = rx_frames[slot][45];
    response.request_count = get16(slot, 46);
    response.body_length = get16(slot, 48);
    response.sequence_number = get32(slot, 50);
    response.address = get32(slot, 54);
    response.device_count = get16(slot, 58);
    response.status = rx_frames[slot][60];
    response.replayed = rx_frames[slot][61][0];
    response.value = get32(slot, 62);
    check("udp", get16(slot, 42) == 16'h474D && rx_frames[slot][44] == 8'd2, "response magic and version");
    check_udp_headers(slot, HOST_MAC, HOST_IP, HOST_PORT, 24 + int'(response.body_length));
  endtask

  // One request and its response, with the echo checked.
  task automatic transact(input logic [7:0] op, input logic [15:0] count, input logic [31:0] sequence_number,
                          input logic [31:0] address, input logic [31:0] data, output response_t response,
                          input logic bad_fcs = 1'b0, input int version = 2);
    build_request(op, count, sequence_number, address, data, version);
    send_frame(bad_fcs);
    receive_response(response);
    if (response.received) begin
      check("udp", response.op == op && response.request_count == count
                   && response.sequence_number == sequence_number && response.address == address,
            "response echo");
    end
  endtask

  // TEST SEQUENCE
  localparam int STATUS_OK = 0, STATUS_BUS_ERROR = 1, STATUS_STALE = 2, STATUS_SEQUENCE = 3,
                 STATUS_MALFORMED = 4, STATUS_RANGE = 5, STATUS_NOT_LOCKED = 6, STATUS_RESET = 8;

  logic [15:0] count;
  logic [31:0] next_sequence;

  task automatic query(output response_t response, input logic [31:0] tag);
    transact(8'd0, 16'd0, tag, 32'd0, 32'd0, response, is_fault("query_bad_fcs"));
  endtask

  task automatic request(input logic [7:0] op, input logic [31:0] address, input logic [31:0] data,
                         output response_t response);
    transact(op, count, next_sequence, address, data, response);
    next_sequence++;
  endtask

  // Opens session number_new under the current count with the next sequence number.
  task automatic open_session(input logic [31:0] number_new, output response_t response);
    session = number_new;
    request(8'd4, 32'd0, number_new, response);
  endtask

  initial begin
    response_t response, first_response;
    int slot, writes_before;

    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    $display("tb_host: fault %s", fault);

    // CRC of the testbench against the standard check value of "123456789"
    begin
      logic [7:0] digits [];
      digits = new[9];
      for (int i = 0; i < 9; i++) digits[i] = 8'h31 + 8'(i);
      if (is_fault("crc_digits")) digits[8] = 8'h30;
      check("crc_reference", crc32(digits, 9) == 32'hCBF43926, "CRC-32 check value");
    end

    #100ns;
    rx_reset_in = 1'b0;
    tx_reset_in = 1'b0;
    repeat (20) @(posedge eth_tx_clk);

    // ARP
    build_arp(is_fault("arp_other_ip") ? DEVICE_IP + 1 : DEVICE_IP);
    send_frame(1'b0);
    next_frame(slot);
    check("arp", slot >= 0, "no ARP reply");
    if (slot >= 0) begin
      check("arp", get48(slot, 0) == HOST_MAC && get48(slot, 6) == DEVICE_MAC && get16(slot, 12) == 16'h0806,
            "ARP reply Ethernet header");
      check("arp", get16(slot, 20) == 16'd2, "ARP operation");
      check("arp", get48(slot, 22) == DEVICE_MAC && get32(slot, 28) == DEVICE_IP, "ARP sender");
      check("arp", get48(slot, 32) == HOST_MAC && get32(slot, 38) == HOST_IP, "ARP target");
      check("arp", rx_lengths[slot] == 64, "ARP reply padded to 64 bytes");
    end

    // QUERY
    query(response, 32'h77);
    check("query", response.received && response.status == STATUS_OK && response.device_count == 16'd1
                   && response.value == 32'd0, "count query after power-up");
    count = response.device_count;
    next_sequence = response.value + 1;

    // SESSION
    open_session(32'h5E55_0001, response);
    check("session", response.received && response.status == STATUS_OK && response.value == 32'h5E55_0001,
          "first session opened");

    // WRITE AND READ
    request(8'd2, 32'h010, 32'd40960, response);
    check("register", response.received && response.status == STATUS_OK && !response.replayed, "FRAME_LEN write");
    request(8'd1, is_fault("read_other") ? 32'h014 : 32'h010, 32'd0, response);
    check("register", response.received && response.status == STATUS_OK && response.value == 32'd40960,
          $sformatf("FRAME_LEN read back 0x%08x", response.value));
    request(8'd1, 32'h000, 32'd0, response);
    check("register", response.received && response.value == 32'h474D5031, "ID read");
    request(8'd2, 32'h010, 32'd1234, response);
    check("register", response.received && response.status == STATUS_BUS_ERROR, "illegal FRAME_LEN answers BUS_ERROR");
    request(8'd1, 32'h308, 32'd0, response);
    check("register", response.received && response.status == STATUS_OK && response.value == DEVICE_IP, "HOST_IP read");
    request(8'd2, 32'h314, 32'd1, response);
    check("register", response.received && response.status == STATUS_BUS_ERROR, "read-only host register written");

    // REPLAY OF A DUPLICATE
    build_request(8'd2, count, next_sequence, 32'h014, 32'd7);
    writes_before = bus_writes;
    send_frame(1'b0);
    receive_response(first_response);
    check("replay", first_response.received && first_response.status == STATUS_OK && !first_response.replayed,
          "first copy executed");
    if (is_fault("replay_changed")) build_request(8'd2, count, next_sequence, 32'h014, 32'd8);
    send_frame(1'b0);
    receive_response(response);
    check("replay", response.received && response.replayed && response.status == first_response.status
                    && response.sequence_number == first_response.sequence_number,
          $sformatf("duplicate answered with status %0d replayed %0d", response.status, response.replayed));
    check("replay", bus_writes == writes_before + 1, $sformatf("%0d bus writes for one request", bus_writes - writes_before));
    next_sequence++;

    // SEQUENCE, MALFORMED AND STALE REFUSALS
    transact(8'd1, count, is_fault("sequence_next") ? next_sequence : next_sequence + 5, 32'h000, 32'd0, response);
    check("sequence", response.received && response.status == STATUS_SEQUENCE, "skipped sequence number refused");
    transact(8'd1, count, next_sequence, 32'h000, 32'd0, response, 1'b0, is_fault("malformed_version") ? 2 : 1);
    check("malformed", response.received && response.status == STATUS_MALFORMED, "wrong version refused");
    writes_before = bus_writes;
    transact(8'd2, is_fault("stale_current") ? count : count - 1'b1, next_sequence, 32'h014, 32'd9, response);
    check("stale", response.received && response.status == STATUS_STALE && response.device_count == count,
          $sformatf("stale count answered with status %0d", response.status));
    check("stale", bus_writes == writes_before, "stale request executed");
    if (is_fault("stale_current")) next_sequence++;

    // One refusal each of sequence, malformed and stale, one replay so far
    request(8'd1, 32'h320, 32'd0, response);
    check("counts", response.received && response.status == STATUS_OK && response.value == {16'd1, 16'd3},
          $sformatf("HOST_COUNTS 0x%08x", response.value));

    // BAD FCS
    build_request(8'd1, count, next_sequence, 32'h000, 32'd0);
    send_frame(!is_fault("fcs_good"));
    next_frame(slot, 2000);
    check("fcs", slot < 0, "frame with a bad FCS answered");
    request(8'd1, 32'h000, 32'd0, response);
    check("fcs", response.received && response.status == STATUS_OK, "request after a dropped frame");

    // BLOCK READ
    locked_set = 0;
    request(8'd3, 32'h0100_0000, 32'd206, response);
    check("block", response.received && response.status == STATUS_OK && response.value == 32'd206
                   && response.body_length == 16'd1442, "sums block read of 206 items");
    if (response.received) begin
      automatic int bad = 0;
      for (int item = 0; item < 206; item++) begin
        logic [55:0] seen;
        logic [35:0] low_word, high_word;
        low_word = expected_word(614400 + 2 * item);
        high_word = expected_word(614400 + 2 * item + 1);
        for (int b = 0; b < 7; b++) seen[8 * (6 - b) +: 8] = rx_frames[response.slot][66 + 7 * item + b];
        if (seen != {high_word[19:0], low_word}) begin
          bad++;
          if (bad <= 3) $display("sum item %0d: 0x%014x", item, seen);
        end
      end
      check("block", bad == 0, $sformatf("%0d sum items differ", bad));
    end
    request(8'd3, 32'h0400_0010, 32'd289, response);
    check("block", response.received && response.status == STATUS_OK && response.body_length == 16'd1445,
          "snapshot block read of 289 words");
    if (response.received) begin
      automatic int bad = 0;
      for (int item = 0; item < 289; item++) begin
        logic [39:0] seen;
        for (int b = 0; b < 5; b++) seen[8 * (4 - b) +: 8] = rx_frames[response.slot][66 + 5 * item + b];
        if (seen != {4'd0, expected_word(16 + item)}) begin
          bad++;
          if (bad <= 3) $display("snapshot item %0d: 0x%010x, expected 0x%010x", item, seen, {4'd0, expected_word(16 + item)});
        end
      end
      check("block", bad == 0, $sformatf("%0d snapshot words differ", bad));
    end
    // Duplicate of the snapshot read: the body comes again from the buffer
    build_request(8'd3, count, next_sequence - 1, 32'h0400_0010, 32'd289);
    writes_before = block_requests;
    send_frame(1'b0);
    receive_response(response);
    check("replay", response.received && response.replayed && response.body_length == 16'd1445
                    && block_requests == writes_before, "duplicate block read replayed without a new read");
    if (response.received) begin
      automatic int bad = 0;
      for (int item = 0; item < 289; item++) begin
        logic [39:0] seen;
        for (int b = 0; b < 5; b++) seen[8 * (4 - b) +: 8] = rx_frames[response.slot][66 + 5 * item + b];
        if (seen != {4'd0, expected_word(16 + item)}) bad++;
      end
      check("replay", bad == 0, $sformatf("%0d replayed snapshot words differ", bad));
    end
    request(8'd3, 32'h0110_0000, 32'd2, response);
    check("block", response.received && response.status == STATUS_NOT_LOCKED && response.body_length == 0,
          "sums of an unlocked set");
    request(8'd3, 32'h0100_0000, 32'd207, response);
    check("block", response.received && response.status == STATUS_RANGE, "207 sums refused as RANGE");

    // EVENTS
    if (!is_fault("events_off")) begin
      request(8'd2, 32'h310, 32'd3, response);
      check("event", response.received && response.status == STATUS_OK, "EVENT_CONTROL write");
    end
    @(posedge eth_tx_clk);
    event_alarm <= 1'b1;
    event_alarm_band <= 1'b1;
    event_window <= 32'd41;
    event_body <= 128'h00112233_44556677_8899AABB_CCDDEEFF;
    @(posedge eth_tx_clk);
    event_alarm <= 1'b0;
    next_frame(slot);
    check("event", slot >= 0, "no alarm event");
    if (slot >= 0) begin
      check_udp_headers(slot, HOST_MAC, HOST_IP, HOST_PORT, 36);
      check("event", get16(slot, 42) == 16'h474D && rx_frames[slot][45] == 8'h80, "event operation");
      check("event", get16(slot, 46) == count && get16(slot, 48) == 16'd16, "event count and body length");
      check("event", get32(slot, 50) == 32'd1, "first event sequence number");
      check("event", rx_frames[slot][54] == 8'd1 && rx_frames[slot][55] == 8'd1, "alarm type and band");
      check("event", get32(slot, 58) == 32'd41, "window sequence number");
      check("event", get32(slot, 62) == 32'h00112233 && get32(slot, 74) == 32'hCCDDEEFF, "alarm body");
    end

    @(posedge eth_tx_clk);
    event_window_complete <= 1'b1;
    event_window <= 32'd42;
    event_body <= 128'h02030004_00000005_00000006_00000000;
    @(posedge eth_tx_clk);
    event_window_complete <= 1'b0;
    next_frame(slot);
    check("event", slot >= 0, "no window-complete event");
    if (slot >= 0) begin
      check("event", get32(slot, 50) == 32'd2, "second event sequence number");
      check("event", rx_frames[slot][54] == 8'd2 && rx_frames[slot][55] == 8'hFF, "window-complete type");
      check("event", get32(slot, 58) == 32'd42 && get32(slot, 62) == 32'h02030004, "window-complete fields");
    end
    request(8'd1, 32'h31C, 32'd0, response);
    check("event", response.received && response.value == 32'd2, "EVENT_SEQUENCE register");

    // ADDRESS CHANGE
    // The response to the write still leaves from the old port, later ones
    // from the new port, and requests to the old port are dropped.
    request(8'd2, 32'h30C, 32'd18300, response);
    check("address", response.received && response.status == STATUS_OK && get16(response.slot, 34) == DEVICE_PORT,
          "write of HOST_PORT answered from the old port");
    build_request(8'd1, count, next_sequence, 32'h000, 32'd0);
    send_frame(1'b0);
    next_frame(slot, 2000);
    check("address", slot < 0, "request to the old port answered");
    build_request(8'd1, count, next_sequence, 32'h30C, 32'd0);
    if (!is_fault("address_old_port")) begin
      tx_frame[36] = 8'(18300 >> 8);
      tx_frame[37] = 8'(18300 & 255);
    end
    send_frame(1'b0);
    next_frame(slot);
    check("address", slot >= 0 && get16(slot, 34) == 16'd18300 && get32(slot, 62) == 32'd18300,
          "request to the new port answered from it");
    next_sequence++;
    build_request(8'd2, count, next_sequence, 32'h30C, 32'(DEVICE_PORT));
    tx_frame[36] = 8'(18300 >> 8);
    tx_frame[37] = 8'(18300 & 255);
    send_frame(1'b0);
    next_frame(slot);
    check("address", slot >= 0 && rx_frames[slot][60] == 8'd0, "HOST_PORT restored");
    next_sequence++;

    // RECEIVE-SIDE RESET IN MID-FRAME
    build_request(8'd1, count, next_sequence, 32'h000, 32'd0);
    fork
      begin
        if (!is_fault("no_rx_reset")) begin
          repeat (40) @(posedge eth_rxc);
          rx_reset_in = 1'b1;
          repeat (3) @(posedge eth_rxc);
          rx_reset_in = 1'b0;
        end
      end
      send_frame(1'b0);
    join
    next_frame(slot, 2000);
    check("rx_reset", slot < 0, "frame cut by a receive reset was answered");

    // A request whose preamble starts in the cycle the receive reset ends
    rx_reset_in = 1'b1;
    repeat (3) @(posedge eth_rxc);
    rx_reset_in = 1'b0;
    wait (!eth_rx_rst);
    request(8'd1, 32'h000, 32'd0, response);
    check("rx_reset", response.received && response.status == STATUS_OK, "request right after the receive reset");

    // HOST-DOMAIN RESET IN MID-FRAME
    // The frame in flight is cut 24 bytes in; the reset starts 20 cycles into
    // it and ends before it does, and the next request follows at once.
    build_request(8'd2, count, next_sequence, 32'h014, 32'd11);
    writes_before = bus_writes;
    fork
      begin
        repeat (20) @(posedge eth_tx_clk);
        tx_reset_in = 1'b1;
        repeat (4) @(posedge eth_tx_clk);
        tx_reset_in = 1'b0;
      end
      begin
        cut_after = 24;
        send_frame(1'b0);
        cut_after = -1;
      end
    join
    check("tx_reset", !eth_tx_rst, "host reset still asserted when the next request starts");
    count = count + 1'b1;
    next_sequence = 0;
    session = 32'h5E55_0002;
    transact(8'd4, is_fault("old_count") ? count - 1'b1 : count, 32'd0, 32'd0, session, response);
    next_sequence = 1;
    transact(8'd1, count, 32'd1, 32'h010, 32'd0, response);
    check("tx_reset", response.received && response.status == STATUS_OK && response.device_count == count,
          $sformatf("first request after the host reset: status %0d count %0d", response.status, response.device_count));
    check("tx_reset", response.value == 32'd614400, "FRAME_LEN back at its default");
    check("tx_reset", bus_writes == writes_before, "write from before the reset executed");
    check("tx_reset", rx_head == rx_tail, "extra frame after the host reset");
    query(response, 32'h78);
    check("tx_reset", response.received && response.value == 32'd1 && response.device_count == count,
          "query after the host reset");
    check("tx_reset", dut.u_events.sequence_number == 0, "event sequence cleared");

    // RESULT
    repeat (100) @(posedge eth_tx_clk);
    $display("tb_host: %0d checks, %0d failed, %0d frames from the device", checks, errors, frames_seen);
    if (errors == 0) $display("tb_host PASSED");
    $finish;
  end

  function automatic logic [35:0] expected_word(input int address);
    return {4'(address * 7), 32'(address) ^ 32'h5A5A0000};
  endfunction

  initial begin
    #20ms;
    $display("FAIL timeout: simulation did not finish");
    $finish;
  end

endmodule
