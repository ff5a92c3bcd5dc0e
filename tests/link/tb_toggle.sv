// Toggle synchronizer testbench: every pulse arrives once, resets add none.
`timescale 1ps / 1ps
module tb_toggle;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  int   dst_half = 10000;
  always #4000 src_clk = !src_clk;
  always #(dst_half) dst_clk = !dst_clk;

  logic src_rst = 1'b0;
  logic dst_rst = 1'b0;
  logic src_pulse = 1'b0;
  logic dst_pulse;

  toggle_sync dut (.src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
                   .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse));

  string fault = "none";
  int    errors = 0;
  int    sent = 0;
  int    received = 0;

  task automatic fail(input string check, input string message);
    errors++;
    $display("FAIL %s: %s (t=%0t)", check, message, $time);
  endtask

  always @(posedge dst_clk) if (dst_pulse) received++;

  task automatic send_pulses(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(negedge src_clk) src_pulse = 1'b1;
      @(negedge src_clk) src_pulse = 1'b0;
      sent++;
      repeat (gap) @(negedge src_clk);
    end
    repeat (10) @(posedge dst_clk);
  endtask

  initial begin
    int gap;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    $display("tb_toggle: fault %s", fault);

    // Slow destination: pulses three destination cycles apart
    gap = fault == "close_pulses" ? 0 : 3 * (2 * dst_half) / 8000 + 1;
    send_pulses(50, gap);
    if (received != sent) fail("pulse_count", $sformatf("%0d pulses received of %0d sent", received, sent));

    // Fast destination
    dst_half = 3300;
    repeat (4) @(posedge dst_clk);
    send_pulses(50, 2);
    if (received != sent) fail("pulse_count", $sformatf("%0d pulses received of %0d sent", received, sent));

    // Resets on either side add no pulse
    for (int r = 0; r < 10; r++) begin
      send_pulses(1, 3);
      @(negedge src_clk) src_rst = 1'b1;
      repeat (3) @(negedge src_clk);
      src_rst = 1'b0;
      @(negedge dst_clk) dst_rst = 1'b1;
      repeat (3) @(negedge dst_clk);
      dst_rst = 1'b0;
      repeat (10) @(posedge dst_clk);
    end
    if (fault == "pulse_in_reset") begin
      @(negedge dst_clk) dst_rst = 1'b1;
      send_pulses(1, 3);
      dst_rst = 1'b0;
    end
    if (received != sent) fail("reset_pulse", $sformatf("%0d pulses received of %0d sent", received, sent));

    $display("tb_toggle: %0d pulses sent, %0d received, %0d errors", sent, received, errors);
    if (errors != 0) $fatal(1, "tb_toggle FAILED");
    $display("tb_toggle PASSED");
    $finish;
  end

endmodule
