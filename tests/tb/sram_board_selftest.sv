`timescale 1ns / 1ps

module sram_board_selftest;

  localparam real HALF = 10.0 / 3.0;

  logic        sram_clk = 1'b0;
  logic [19:0] sram_a = '0;
  logic [3:0]  sram_bw_n = '1;
  logic        sram_we_n = 1'b1;
  logic        sram_ce_n = 1'b1;
  logic        sram_oe_n = 1'b1;
  logic        sram_adv_n = 1'b0;
  logic        sram_cke_n = 1'b1;
  logic        sram_fb_clk;
  logic [35:0] drive_value = '0;
  logic [35:0] drive_enable = '0;
  wire  [35:0] sram_dq;

  assign sram_dq = drive_enable[0] ? drive_value : 36'bz;

  sram_board u_board (
    .sram_a(sram_a), .sram_bw_n(sram_bw_n), .sram_dq(sram_dq), .sram_clk(sram_clk),
    .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n),
    .sram_cke_n(sram_cke_n), .sram_fb_clk(sram_fb_clk), .fpga_dq_oe(drive_enable)
  );

  // EDGE TIMES
  real clock_rise = 0.0;
  real memory_rise = 0.0;
  real feedback_rise = 0.0;
  real address_sent = 0.0;
  real address_seen = 0.0;
  real data_seen = 0.0;

  always @(posedge sram_clk) clock_rise = $realtime;
  always @(posedge u_board.memory_clk) memory_rise = $realtime;
  always @(posedge sram_fb_clk) feedback_rise = $realtime;

  always begin
    @(u_board.memory_a);
    address_seen = $realtime;
  end

  always begin
    @(u_board.memory_dq);
    data_seen = $realtime;
  end

  int passed = 0;
  int failed = 0;
  real expected_clock;
  string fault;

  task automatic check(input string name, input bit ok, input string detail);
    $display("%s %s %s", ok ? "PASS" : "FAIL", name, detail);
    if (ok) passed++;
    else failed++;
  endtask

  function automatic bit near(input real value, input real target);
    return value > target - 0.002 && value < target + 0.002;
  endfunction

  initial begin
    expected_clock = 4.8;
    if ($value$plusargs("fault=%s", fault) && fault == "clock") expected_clock = 4.0;

    fork
      repeat (200) begin
        #(HALF) sram_clk = !sram_clk;
      end
    join_none

    repeat (10) @(posedge sram_clk);
    #1.0;
    address_sent = $realtime;
    sram_a = 20'h12345;
    #0 sram_we_n = 1'b0;
    #0 sram_ce_n = 1'b0;
    #0 sram_cke_n = 1'b0;
    drive_value = 36'h9ABCDEF01;
    drive_enable = '1;
    #12.0;

    check("forwarded clock delay", near(memory_rise - clock_rise, expected_clock) ||
          near(memory_rise - clock_rise + 2.0 * HALF, expected_clock),
          $sformatf("(%.3f ns)", memory_rise - clock_rise));
    check("feedback clock delay", near(feedback_rise - clock_rise, 6.4) ||
          near(feedback_rise - clock_rise + 2.0 * HALF, 6.4),
          $sformatf("(%.3f ns)", feedback_rise - clock_rise));
    check("control delay", near(address_seen - address_sent, 4.8),
          $sformatf("(%.3f ns)", address_seen - address_sent));
    check("changes in one time slot all arrive", u_board.memory_a == 20'h12345 && u_board.memory_we_n == 1'b0
          && u_board.memory_ce_n == 1'b0 && u_board.memory_cke_n == 1'b0, "");
    check("write data reaches the SRAM pins", u_board.memory_dq == 36'h9ABCDEF01 && near(data_seen - address_sent, 4.8),
          $sformatf("(%h after %.3f ns)", u_board.memory_dq, data_seen - address_sent));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sram_board_selftest failed");
    $finish;
  end

endmodule
