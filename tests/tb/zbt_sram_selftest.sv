`timescale 1ns / 1ps

module zbt_sram_selftest;

  localparam real PERIOD = 6.667;
  localparam real LAUNCH = 2.0;               // input change after the rising edge
  // Write data must start after the SRAM releases dq (T_CHZ) and end before it drives again (T_CLZ).
  localparam real DATA_RELEASE = 1.0;
  localparam real DATA_LAUNCH = 4.0;

  // CLOCK
  logic clk = 1'b0;
  real  half_period = PERIOD / 2.0;

  initial forever begin
    #(half_period) clk = ~clk;
  end

  // PINS
  logic        cke_n = 1'b1;
  logic        ce_n = 1'b1;
  logic        we_n = 1'b1;
  logic        adv_n = 1'b0;
  logic        oe_n = 1'b0;
  logic [3:0]  bw_n = 4'hF;
  logic [19:0] a = '0;
  logic [35:0] drive_data = '0;
  logic        drive_on = 1'b0;
  wire  [35:0] dq;

  assign dq = drive_on ? drive_data : 36'bz;

  zbt_sram_model #(.NAME("sram_selftest")) u_sram (
    .clk(clk), .cke_n(cke_n), .ce_n(ce_n), .we_n(we_n), .adv_n(adv_n), .oe_n(oe_n),
    .bw_n(bw_n), .a(a), .dq(dq), .other_drive({36{drive_on}})
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  // COMMAND DRIVER
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        checked;
    logic [19:0] address;
    logic [35:0] data;
    logic [3:0]  bw_n;
  } command_t;

  function automatic command_t make_command(input logic valid, input logic write, input logic [19:0] address,
                                            input logic [35:0] data, input logic [3:0] byte_enable_n);
    command_t result;
    result.valid = valid;
    result.write = write;
    result.checked = valid;
    result.address = address;
    result.data = data;
    result.bw_n = byte_enable_n;
    return result;
  endfunction

  localparam command_t IDLE = {1'b0, 1'b0, 1'b0, 20'h0, 36'h0, 4'hF};

  command_t pending = IDLE;
  command_t history0 = IDLE;                  // command at the last enabled edge
  command_t history1 = IDLE;                  // command at the enabled edge before
  logic     pending_enabled = 1'b0;
  logic [35:0] reference [65536];
  bit          reference_valid [65536];
  int          reference_count = 0;

  function automatic logic [35:0] merge(input logic [35:0] old, input logic [35:0] data,
                                        input logic [3:0] byte_enable_n);
    logic [35:0] result = old;
    for (int b = 0; b < 4; b++)
      if (!byte_enable_n[b]) result[9*b +: 9] = data[9*b +: 9];
    return result;
  endfunction

  task automatic step(input command_t command, input bit stall = 1'b0, input bit output_off = 1'b0);
    logic [35:0] expected;
    @(posedge clk);
    if (pending_enabled) begin
      if (history1.valid && !history1.write && history1.checked) begin
        expected = reference[history1.address[15:0]];
        if (reference_valid[history1.address[15:0]] && (dq !== expected || !u_sram.drive_enable)) begin
          mismatches++;
          if (mismatches < 10)
            $display("%t read %h: got %h (driven %b), expected %h", $realtime, history1.address, dq,
                     u_sram.drive_enable, expected);
        end
      end
      if (history1.valid && history1.write && history1.bw_n != 4'hF) begin
        if (!reference_valid[history1.address[15:0]]) reference_count++;
        reference[history1.address[15:0]] = merge(reference[history1.address[15:0]], history1.data,
                                                  history1.bw_n);
        reference_valid[history1.address[15:0]] = 1'b1;
      end
      history1 = history0;
      history0 = pending;
    end

    #(DATA_RELEASE);
    if (!(history1.valid && history1.write)) drive_on = 1'b0;

    #(LAUNCH - DATA_RELEASE);
    pending = stall ? pending : command;
    pending.checked = command.checked && !output_off;
    pending_enabled = !stall;
    cke_n = stall;
    if (!stall) begin
      ce_n = !command.valid;
      we_n = !command.write;
      a = command.valid ? command.address : 20'hAAAAA;
      bw_n = command.bw_n;
    end
    oe_n = output_off;

    #(DATA_LAUNCH - LAUNCH);
    drive_on = history1.valid && history1.write;
    drive_data = history1.data;
  endtask

  function automatic command_t read_of(input logic [19:0] address);
    return make_command(1'b1, 1'b0, address, 36'h0, 4'hF);
  endfunction

  function automatic command_t write_of(input logic [19:0] address, input logic [35:0] data,
                                        input logic [3:0] byte_enable_n = 4'h0);
    return make_command(1'b1, 1'b1, address, data, byte_enable_n);
  endfunction

  task automatic drain();
    repeat (4) step(IDLE);
  endtask

  function automatic logic [35:0] pattern(input int i);
    return {i[3:0], i[15:0] ^ 16'h5A5A, ~i[15:0]};
  endfunction

  // TESTS
  int unsigned errors_before;
  int unsigned count_before;
  logic        driven_while_off;
  command_t    command;

  initial begin
    for (int i = 0; i < 65536; i++) begin
      reference[i] = 36'h0;
      reference_valid[i] = 1'b0;
    end
    step(IDLE);
    step(IDLE);

    // writes then reads
    mismatches = 0;
    for (int i = 0; i < 16; i++) step(write_of(20'h00100 + i, pattern(i)));
    for (int i = 0; i < 16; i++) step(read_of(20'h00100 + i));
    drain();
    check("write then read, 16 words", mismatches == 0 && reference_count == 16);

    // alternating, no turnaround cycle, read right after write to the same word
    mismatches = 0;
    for (int i = 0; i < 32; i++) begin
      step(write_of(20'h00200 + i, pattern(100 + i)));
      step(read_of(20'h00200 + i));
      step(read_of(20'h00100 + (i % 16)));
    end
    for (int i = 0; i < 16; i++) begin
      step(write_of(20'h00300 + i, pattern(200 + i)));
      step(IDLE);
      step(read_of(20'h00300 + i));
    end
    drain();
    check("alternating read and write with forwarding", mismatches == 0);

    // byte writes
    mismatches = 0;
    for (int i = 0; i < 4; i++) step(write_of(20'h00400 + i, 36'hFFFFFFFFF));
    step(write_of(20'h00400, 36'h123456789, 4'b1110));
    step(write_of(20'h00401, 36'h123456789, 4'b0101));
    step(write_of(20'h00402, 36'h123456789, 4'b1111));
    step(write_of(20'h00403, 36'h123456789, 4'b0111));
    for (int i = 0; i < 4; i++) step(read_of(20'h00400 + i));
    drain();
    check("byte writes", mismatches == 0 && u_sram.peek(20'h00400) == 36'hFFFFFFF89
          && u_sram.peek(20'h00402) == 36'hFFFFFFFFF && u_sram.peek(20'h00403) == 36'h127FFFFFF);

    // clock enable stalls inside a read and write sequence
    mismatches = 0;
    for (int i = 0; i < 24; i++) begin
      step(write_of(20'h00500 + i, pattern(300 + i)));
      if (i % 3 == 0) step(IDLE, 1'b1);
      step(read_of(20'h00500 + i));
      if (i % 4 == 1) begin
        step(IDLE, 1'b1);
        step(IDLE, 1'b1);
      end
      step(read_of(20'h00100 + (i % 16)));
    end
    drain();
    check("clock enable stalls", mismatches == 0 && u_sram.stalled_edges > 0);

    // output enable and contents access
    mismatches = 0;
    u_sram.poke(20'h0F001, 36'hCAFEF00D5);
    step(read_of(20'h0F001), 1'b0, 1'b1);
    step(IDLE, 1'b0, 1'b1);
    step(IDLE, 1'b0, 1'b1);
    driven_while_off = u_sram.drive_enable;
    step(IDLE);
    reference[16'hF001] = 36'hCAFEF00D5;
    reference_valid[16'hF001] = 1'b1;
    step(read_of(20'h0F001));
    drain();
    check("output enable off keeps dq released", !driven_while_off);
    check("poke then read over the pins", mismatches == 0 && u_sram.peek(20'h00205) == pattern(105));
    check("no error in legal traffic", u_sram.errors == 0);

    // BAD INPUTS
    // Each must raise its own error counter.
    errors_before = u_sram.errors;
    count_before = u_sram.setup_errors;
    @(posedge clk);
    #(PERIOD - 0.5);
    cke_n = 1'b0;
    ce_n = 1'b0;
    we_n = 1'b1;
    a = 20'h00042;
    @(posedge clk);
    #(LAUNCH);
    ce_n = 1'b1;
    drain();
    check("late address is a setup error", u_sram.setup_errors > count_before);

    count_before = u_sram.hold_errors;
    step(read_of(20'h00001));
    @(posedge clk);
    #0.2;
    a = 20'h00002;
    drain();
    check("early address change is a hold error", u_sram.hold_errors > count_before);

    count_before = u_sram.setup_errors;
    step(write_of(20'h00010, 36'h1));
    step(IDLE);
    @(posedge clk);
    #(PERIOD - 0.7);
    drive_on = 1'b1;
    drive_data = 36'h2;
    @(posedge clk);
    #(LAUNCH);
    drive_on = 1'b0;
    drain();
    check("late write data is a setup error", u_sram.setup_errors > count_before);

    count_before = u_sram.contention_errors;
    step(read_of(20'h00100));
    step(IDLE);
    step(IDLE);
    drive_on = 1'b1;
    drive_data = 36'h0;
    #2.0;
    drive_on = 1'b0;
    drain();
    check("driving dq during read data is contention", u_sram.contention_errors > count_before);

    mismatches = 0;
    u_sram.poke(20'h00107, 36'h0);
    step(read_of(20'h00107));
    drain();
    u_sram.poke(20'h00107, reference[16'h0107]);
    check("corrupted word is a read mismatch", mismatches == 1);

    count_before = u_sram.protocol_errors;
    command = read_of(20'h00100);
    command.checked = 1'b0;
    step(command);
    @(posedge clk);
    #(LAUNCH);
    adv_n = 1'b1;
    ce_n = 1'b0;
    @(posedge clk);
    #(LAUNCH);
    adv_n = 1'b0;
    ce_n = 1'b1;
    drain();
    check("burst continue is flagged", u_sram.protocol_errors > count_before);

    count_before = u_sram.clock_errors;
    @(posedge clk);
    half_period = 2.0;
    @(posedge clk);
    @(posedge clk);
    half_period = PERIOD / 2.0;
    drain();
    check("short clock period is flagged", u_sram.clock_errors > count_before);
    check("error total counts every bad input", u_sram.errors >= errors_before + 6);

`ifndef VERILATOR
    count_before = u_sram.unknown_errors;
    @(posedge clk);
    #(LAUNCH);
    we_n = 1'bx;
    @(posedge clk);
    #(LAUNCH);
    we_n = 1'b1;
    drain();
    check("unknown control is flagged", u_sram.unknown_errors > count_before);
`endif

    u_sram.summary();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "zbt_sram_selftest failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("zbt_sram_selftest: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
