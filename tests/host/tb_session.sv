`timescale 1ns / 1ps

// Session, sequence and reset-count rules of the host port, and the host protocol model's counterexamples.
module tb_session;
  import host_model_pkg::*;

  // CLOCKS AND RESETS
  logic eth_rxc = 1'b0;
  logic eth_tx_clk = 1'b0;
  always #(3.9995) eth_rxc = !eth_rxc;
  always #(4.0) eth_tx_clk = !eth_tx_clk;

  logic rx_reset_in = 1'b1;
  logic tx_reset_in = 1'b1;
  logic eth_rx_rst, eth_tx_rst;

  reset_sync u_rx_reset (.clk(eth_rxc), .arst(rx_reset_in), .rst(eth_rx_rst));
  reset_sync u_tx_reset (.clk(eth_tx_clk), .arst(tx_reset_in), .rst(eth_tx_rst));

  // PINS AND I/O CELLS
  logic       eth_rx_ctl;
  logic [3:0] eth_rxd;
  logic       eth_tx_ctl;
  logic [3:0] eth_txd;
  logic       eth_txc;
  logic [4:0] rx_pins, tx_pins, rx_rise, rx_fall, tx_rise, tx_fall;

  assign rx_pins = {eth_rx_ctl, eth_rxd};
  assign {eth_tx_ctl, eth_txd} = tx_pins;

  for (genvar i = 0; i < 5; i++) begin : g_cells
    IDDRX1F u_iddr (.D(rx_pins[i]), .SCLK(eth_rxc), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
    ODDRX1F u_oddr (.SCLK(eth_tx_clk), .RST(1'b0), .D0(tx_rise[i]), .D1(tx_fall[i]), .Q(tx_pins[i]));
  end

  ODDRX1F u_txc (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  // DEVICE AND REGISTER FILE
  logic         bus_req, bus_we, bus_ack, bus_err;
  logic [11:0]  bus_addr;
  logic [31:0]  bus_wdata, bus_rdata;
  logic         block_ready, block_req, block_word_valid, block_done;
  logic [1:0]   block_kind, block_set, block_status;
  logic [19:0]  block_addr;
  logic [9:0]   block_count;
  logic [35:0]  block_word;
  logic         session_open;

  host_port dut (
    .eth_rx_clk(eth_rxc), .eth_rx_rst(eth_rx_rst), .rgmii_rx_rise(rx_rise), .rgmii_rx_fall(rx_fall),
    .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst), .rgmii_tx_rise(tx_rise), .rgmii_tx_fall(tx_fall),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
    .block_ready(block_ready), .block_req(block_req), .block_kind(block_kind), .block_set(block_set),
    .block_addr(block_addr), .block_count(block_count), .block_word_valid(block_word_valid),
    .block_word(block_word), .block_done(block_done), .block_status(block_status),
    .event_alarm(1'b0), .event_alarm_band(1'b0), .event_window_complete(1'b0), .event_window('0),
    .event_body('0), .session_open(session_open)
  );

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

  // BLOCK READS
  // Every block read is answered with words of a fixed pattern, so only the count of
  // requests that reach this port matters here.
  int block_requests = 0;

  assign block_ready = 1'b1;

  initial begin
    block_word_valid = 1'b0;
    block_done = 1'b0;
    block_word = '0;
    block_status = '0;
    forever begin
      @(posedge eth_tx_clk);
      if (block_req) begin
        automatic int words = int'(block_count);
        block_requests++;
        repeat (8) @(posedge eth_tx_clk);
        for (int i = 0; i < words; i++) begin
          block_word_valid <= 1'b1;
          block_word <= 36'(i);
          @(posedge eth_tx_clk);
          block_word_valid <= 1'b0;
        end
        block_done <= 1'b1;
        block_status <= 2'd0;
        @(posedge eth_tx_clk);
        block_done <= 1'b0;
      end
    end
  end

  // Register writes that reach the register file, to show that nothing executes twice
  int bus_writes = 0;
  always @(posedge eth_tx_clk) if (bus_req && bus_we) bus_writes <= bus_writes + 1;

  // HOST
  host_model #(.RX_CLOCK_DELAY_NS(2.0), .TX_SAMPLE_DELAY_NS(2.0)) host (
    .rxc(eth_rxc), .rx_ctl(eth_rx_ctl), .rxd(eth_rxd), .txc(eth_txc), .tx_ctl(eth_tx_ctl), .txd(eth_txd)
  );

  // CHECKS
  string fault = "none";
  int    errors = 0;
  int    checks = 0;

  task automatic check(input string name, input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s: %s (t=%0t)", name, message, $time);
    end
  endtask

  function automatic bit is_fault(input string name);
    return fault == name;
  endfunction

  function automatic string text(input response_t response);
    string replayed;
    if (!response.received) return "no response";
    replayed = "";
    if (response.replayed) replayed = " replayed";
    return $sformatf("%s value %08h count %0d/%0d%s", status_name(response.status), response.value,
                     response.request_count, response.device_count, replayed);
  endfunction

  // One request sent once, with every field given, and the next datagram that answers it.
  task automatic exchange(input logic [7:0] op, input logic [15:0] count, input logic [31:0] sequence_number,
                          input logic [31:0] address, input logic [31:0] data, input logic [31:0] session,
                          output response_t response, input int version = 2, input int payload = -1);
    host.send_request(op, count, sequence_number, address, data, session, version, payload);
    host.next_response(20000.0, response);
    if (response.received && (response.op != op || response.sequence_number != sequence_number
                              || response.address != address || response.request_count != count)) begin
      errors++;
      $display("FAIL echo: response to operation %0d sequence %0d carries %0d, %0d, %08h, count %0d", op,
               sequence_number, response.op, response.sequence_number, response.address, response.request_count);
    end
  endtask

  // A host-domain reset, with the count brought back to zero first when it stands for a
  // configuration, which restarts the count at 1.
  task automatic host_domain_reset(input bit configuration);
    @(posedge eth_tx_clk);
    tx_reset_in = 1'b1;
    if (configuration) u_registers.reset_count = 16'd0;
    repeat (4) @(posedge eth_tx_clk);
    tx_reset_in = 1'b0;
    wait (!eth_tx_rst);
    repeat (40) @(posedge eth_tx_clk);
  endtask

  // TEST SEQUENCE
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW_LEN = 12'h014;
  localparam logic [11:0] ADDR_HOST_COUNTS = 12'h320;

  initial begin
    response_t   response;
    response_t   copy;
    logic [15:0] count;
    logic [31:0] session;
    bit          found;
    int          writes_before;
    int          blocks_before;
    int          late_before;
    int          refusals;
    int          replays;

    void'($value$plusargs("fault=%s", fault));
    $display("tb_session: fault %s", fault);

    // The bench's network delivers or loses a datagram at once, so its datagram lifetime is
    // zero. Late copies are sent on purpose below.
    host.lifetime_ns = 0.0;
    refusals = 0;
    replays = 0;

    #100;
    rx_reset_in = 1'b0;
    tx_reset_in = 1'b0;
    repeat (40) @(posedge eth_tx_clk);
    host.resolve(found);
    check("arp", found && host.device_mac == 48'h02474D500001, "device found by ARP");

    // QUERY AND REQUESTS BEFORE ANY SESSION
    exchange(OP_QUERY, 16'd0, 32'h7A, 32'd0, 32'd0, 32'd0, response);
    check("query", response.received && response.status == STATUS_OK && response.device_count == 16'd1
          && response.value == 32'd0 && response.version == 8'd2, $sformatf("query after power-up: %s", text(response)));
    count = response.device_count;

    writes_before = bus_writes;
    blocks_before = block_requests;
    exchange(OP_READ, count, 32'd1, 32'(ADDR_STATUS), 32'd0, 32'd0, response);
    check("no_session", response.status == STATUS_NO_SESSION && response.value == 32'd0,
          $sformatf("READ before any session: %s", text(response)));
    exchange(OP_WRITE, count, 32'd1, 32'(ADDR_WINDOW_LEN), 32'd3, 32'd77, response);
    check("no_session", response.status == STATUS_NO_SESSION, $sformatf("WRITE before any session: %s", text(response)));
    exchange(OP_BLOCK_READ, count, 32'd1, 32'h0200_0000, 32'd4, 32'd77, response);
    check("no_session", response.status == STATUS_NO_SESSION, $sformatf("BLOCK_READ before any session: %s", text(response)));
    check("no_session", bus_writes == writes_before && block_requests == blocks_before,
          "a request without a session reached the register bus or the block port");
    refusals += 3;

    // MALFORMED REQUESTS
    exchange(OP_OPEN, count, 32'd16, 32'd0, is_fault("open_zero") ? 32'd5 : 32'd0, 32'd0, response);
    check("malformed", response.status == STATUS_MALFORMED && response.value == 32'd0,
          $sformatf("OPEN of session 0: %s", text(response)));
    exchange(OP_READ, count, 32'd1, 32'(ADDR_STATUS), 32'd0, 32'd77, response, 1);
    check("malformed", response.status == STATUS_MALFORMED, $sformatf("version 1 request: %s", text(response)));
    exchange(OP_READ, count, 32'd1, 32'(ADDR_STATUS), 32'd0, 32'd77, response, 2, 20);
    check("malformed", response.status == STATUS_MALFORMED, $sformatf("version 2 in 20 bytes: %s", text(response)));
    exchange(OP_READ, count, 32'd1, 32'(ADDR_STATUS), 32'd0, 32'd77, response, 2, 28);
    check("malformed", response.status == STATUS_MALFORMED, $sformatf("version 2 in 28 bytes: %s", text(response)));
    exchange(8'd5, count, 32'd1, 32'd0, 32'd0, 32'd77, response);
    check("malformed", response.status == STATUS_MALFORMED, $sformatf("operation 5: %s", text(response)));
    host.send_request(OP_READ, count, 32'd1, 32'(ADDR_STATUS), 32'd0, 32'd77, 2, 16);
    host.next_response(5000.0, response);
    check("malformed", !response.received, "a 16-byte payload was answered");
    refusals += 5;

    // OPEN UNDER AN OLD COUNT
    exchange(OP_OPEN, count - 16'd1, 32'd16, 32'd0, 32'h5E55_0100, 32'd0, response);
    check("stale", response.status == STATUS_STALE && response.value == 32'h5E55_0100
          && response.request_count == count - 16'd1 && response.device_count == count,
          $sformatf("OPEN under an old count: %s", text(response)));
    exchange(OP_READ, count, 32'd17, 32'(ADDR_STATUS), 32'd0, 32'h5E55_0100, response);
    check("stale", response.status == STATUS_NO_SESSION, $sformatf("the refused OPEN opened its session: %s", text(response)));
    refusals += 2;

    // OPEN, ITS REPLAY AND THE FIRST REQUEST
    session = 32'h5E55_0001;
    exchange(OP_OPEN, count, 32'd1000, 32'd0, session, 32'd0, response);
    check("open", response.status == STATUS_OK && !response.replayed && response.value == session,
          $sformatf("OPEN with sequence number 1000: %s", text(response)));
    exchange(OP_OPEN, count, 32'd1000, 32'd0, session, 32'd0, response);
    check("open", response.status == STATUS_OK && response.replayed && response.value == session,
          $sformatf("copy of the OPEN: %s", text(response)));
    replays++;
    exchange(OP_READ, count, is_fault("open_sequence") ? 32'd1000 : 32'd1001, 32'(ADDR_STATUS), 32'd0, session, response);
    check("open", response.status == STATUS_OK && response.value[8] == 1'b1 && response.value[31:16] == count,
          $sformatf("STATUS read as the session's first request: %s", text(response)));

    // A SECOND OPEN OF THE SAME SESSION
    exchange(OP_OPEN, count, 32'd1002, 32'd0, session, 32'd0, response);
    check("open_again", response.status == STATUS_SEQUENCE && response.value == session,
          $sformatf("OPEN of the open session: %s", text(response)));
    exchange(OP_OPEN, count, 32'd1000, 32'd0, session, 32'd0, response);
    check("open_again", response.status == STATUS_SEQUENCE, $sformatf("late copy of the executed OPEN: %s", text(response)));
    refusals += 2;

    // CHECK ORDER
    exchange(OP_READ, count, 32'd1002, 32'(ADDR_STATUS), 32'd0, session + 32'd1, response);
    check("order", response.status == STATUS_NO_SESSION, $sformatf("another session number: %s", text(response)));
    exchange(OP_READ, count + 16'd1, 32'd1002, 32'(ADDR_STATUS), 32'd0, session + 32'd1, response);
    check("order", response.status == STATUS_NO_SESSION, $sformatf("another session and an old count: %s", text(response)));
    exchange(OP_READ, count + 16'd1, 32'd1002, 32'(ADDR_STATUS), 32'd0, session, response);
    check("order", response.status == STATUS_STALE, $sformatf("the session and another count: %s", text(response)));
    exchange(OP_READ, count, 32'd1005, 32'(ADDR_STATUS), 32'd0, session, response);
    check("order", response.status == STATUS_SEQUENCE, $sformatf("a skipped sequence number: %s", text(response)));
    exchange(OP_READ, count, 32'd1002, 32'(ADDR_STATUS), 32'd0, session, response, 1);
    check("order", response.status == STATUS_MALFORMED, $sformatf("version 1 in the session: %s", text(response)));
    refusals += 5;

    // DELAYED OLDER DUPLICATE
    // Requests 1002 and 1003 execute, then a copy of 1002 arrives.
    writes_before = bus_writes;
    exchange(OP_WRITE, count, 32'd1002, 32'(ADDR_WINDOW_LEN), 32'd5, session, response);
    check("older_duplicate", response.status == STATUS_OK, $sformatf("WRITE 1002: %s", text(response)));
    exchange(OP_WRITE, count, 32'd1003, 32'(ADDR_WINDOW_LEN), 32'd6, session, response);
    check("older_duplicate", response.status == STATUS_OK, $sformatf("WRITE 1003: %s", text(response)));
    exchange(OP_WRITE, count, is_fault("older_is_last") ? 32'd1003 : 32'd1002, 32'(ADDR_WINDOW_LEN),
             is_fault("older_is_last") ? 32'd6 : 32'd5, session, response);
    check("older_duplicate", response.status == STATUS_SEQUENCE && !response.replayed,
          $sformatf("copy of WRITE 1002 after 1003: %s", text(response)));
    refusals++;
    exchange(OP_READ, count, 32'd1004, 32'(ADDR_WINDOW_LEN), 32'd0, session, response);
    check("older_duplicate", response.status == STATUS_OK && response.value == 32'd6 && bus_writes == writes_before + 2,
          $sformatf("WINDOW_LEN %0d after %0d writes", response.value, bus_writes - writes_before));
    exchange(OP_READ, count, 32'd1004, 32'(ADDR_WINDOW_LEN), 32'd0, session, response);
    check("older_duplicate", response.status == STATUS_OK && response.replayed, $sformatf("copy of READ 1004: %s", text(response)));
    replays++;

    // TAKEOVER BY ANOTHER SESSION
    exchange(OP_OPEN, count, 32'd2000, 32'd0, session + 32'd1, 32'd0, response);
    check("takeover", response.status == STATUS_OK && response.value == session + 32'd1,
          $sformatf("OPEN of a second session: %s", text(response)));
    exchange(OP_READ, count, 32'd2001, 32'(ADDR_STATUS), 32'd0, is_fault("old_session_open") ? session + 32'd1 : session,
             response);
    check("takeover", response.status == STATUS_NO_SESSION, $sformatf("request of the first session: %s", text(response)));
    refusals++;
    session = session + 32'd1;
    exchange(OP_READ, count, 32'd2001, 32'(ADDR_HOST_COUNTS), 32'd0, session, response);
    check("counts", response.status == STATUS_OK && response.value == {16'(replays), 16'(refusals)},
          $sformatf("HOST_COUNTS %08h, %0d replays and %0d refusals sent", response.value, replays, refusals));

    // HOST-DOMAIN RESET
    // The session ends, so a request of the old session is refused as NO_SESSION before its
    // count is looked at, and an OPEN under the old count as STALE.
    host_domain_reset(1'b0);
    exchange(OP_READ, count, 32'd2002, 32'(ADDR_STATUS), 32'd0, session, response);
    check("reset", response.status == STATUS_NO_SESSION && response.device_count == count + 16'd1,
          $sformatf("request of the session after a reset: %s", text(response)));
    exchange(OP_QUERY, 16'd0, 32'h7B, 32'd0, 32'd0, 32'd0, response);
    check("reset", response.status == STATUS_OK && response.value == 32'd0 && response.device_count == count + 16'd1,
          $sformatf("query after a reset: %s", text(response)));

    // DUPLICATED STALE REFUSAL
    // Two copies of an OPEN under the old count are refused, and the second refusal is
    // still on its way when the host opens a session under the new count with the same
    // sequence number. Only the session echo tells the two responses apart.
    exchange(OP_OPEN, count, 32'd16, 32'd0, 32'h5E55_0200, 32'd0, response);
    check("stale_copy", response.status == STATUS_STALE && response.request_count == count
          && response.value == 32'h5E55_0200, $sformatf("OPEN under the count before the reset: %s", text(response)));
    host.send_request(OP_OPEN, count, 32'd16, 32'd0, 32'h5E55_0200, 32'd0);
    wait (host.ring_tail > host.ring_head);
    host_domain_reset(1'b1);
    host.count = count;
    host.next_sequence = 32'd16;
    host.session_base = 32'h5E55_0300;
    host.match_open_value = !is_fault("no_open_echo");
    late_before = host.late_copies;
    host.request(OP_OPEN, 32'd0, 32'h5E55_0301, response);
    check("stale_copy", response.status == STATUS_OK && response.value == 32'h5E55_0301
          && host.late_copies == late_before + 1, $sformatf("OPEN 5E550301 under count %0d: %s, %0d late copies",
                                                           count, text(response), host.late_copies - late_before));
    host.match_open_value = 1'b1;

    // OPEN COPIES ACROSS A CONFIGURATION
    // A copy of an OPEN still in flight after a configuration opens its session again and
    // lets a request of that session execute on registers at their defaults, which is why
    // the host waits the datagram lifetime after the OPEN. A request sent after that wait
    // finds no session.
    session = 32'h5E55_0301;
    exchange(OP_WRITE, count, 32'd17, 32'(ADDR_WINDOW_LEN), 32'd9, session, response);
    check("configuration", response.status == STATUS_OK, $sformatf("WRITE 17 in the session: %s", text(response)));
    host_domain_reset(1'b1);
    exchange(OP_READ, count, 32'd18, 32'(ADDR_WINDOW_LEN), 32'd0, session, response);
    check("configuration", response.status == STATUS_NO_SESSION && response.device_count == count,
          $sformatf("request after a configuration: %s", text(response)));
    exchange(OP_OPEN, count, 32'd16, 32'd0, session, 32'd0, copy);
    check("configuration", copy.status == STATUS_OK && !copy.replayed,
          $sformatf("late copy of the OPEN after a configuration: %s", text(copy)));
    exchange(OP_READ, count, 32'd17, 32'(ADDR_WINDOW_LEN), 32'd0, session, response);
    check("configuration", response.status == STATUS_OK && response.value == 32'd1,
          $sformatf("request 17 of the reopened session reads WINDOW_LEN %0d: %s", response.value, text(response)));

    // Opening with a new number ends the reopened session.
    host.count = count;
    host.session_base = 32'h5E55_0400;
    host.open_session(response);
    check("configuration", response.status == STATUS_OK && host.session != session,
          $sformatf("new session %08h: %s", host.session, text(response)));
    exchange(OP_READ, count, 32'd18, 32'(ADDR_WINDOW_LEN), 32'd0, session, response);
    check("configuration", response.status == STATUS_NO_SESSION, $sformatf("request of the reopened session: %s", text(response)));

    // RESULT
    check("host", host.errors == 0, $sformatf("%0d host model errors", host.errors));
    repeat (100) @(posedge eth_tx_clk);
    $display("tb_session: %0d checks, %0d failed", checks, errors);
    if (errors == 0) $display("tb_session PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout: simulation did not finish");
    $finish;
  end

endmodule
