`timescale 1ns / 1ps

module link_driver_selftest;

  localparam int STREAMS = 4;
  localparam int LANES = 4 * STREAMS;
  localparam int SLOTS = 400;
  localparam real UI_NS = 1000.0 / 491.52;

  string case_path;
  string bad_path;
  string fault;

  // STIMULUS FILE
  logic [7:0]  sent_byte [SLOTS];
  logic [31:0] sent_word [SLOTS][STREAMS];
  bit          sent_stopped [SLOTS];
  int          slot_index [$];

  task automatic write_case();
    int file;
    file = $fopen(case_path, "w");
    for (int n = 0; n < SLOTS; n++) begin
      sent_stopped[n] = (n >= 200 && n < 230);
      if (!sent_stopped[n]) slot_index.push_back(n);
      sent_byte[n] = (n % 100 == 0) ? 8'hE8 : (n == 150 ? 8'h5A : 8'h17);
      for (int s = 0; s < STREAMS; s++) sent_word[n][s] = $urandom;
      $fwrite(file, "%s %02x %08x %08x %08x %08x\n", sent_stopped[n] ? "X" : (n == 150 ? "G" : "S"),
              sent_byte[n], sent_word[n][0], sent_word[n][1], sent_word[n][2], sent_word[n][3]);
    end
    $fclose(file);
    file = $fopen(bad_path, "w");
    $fwrite(file, "S 17 00000000 00000000 00000000 00000000\n");
    $fwrite(file, "S 17 00000000 00000000\n");
    $fclose(file);
  endtask

  // DRIVERS
  real ppm = 80.0;
  logic clk_pin;
  logic [LANES-1:0] data_pin;
  logic frame_pin;
  logic bad_clk;
  logic [LANES-1:0] bad_data;
  logic bad_frame;

  link_driver #(.NAME("selftest"), .STREAMS(STREAMS)) u_driver (
    .ppm(ppm), .clk_pin(clk_pin), .data_pin(data_pin), .frame_pin(frame_pin)
  );

  link_driver #(.NAME("bad_file"), .STREAMS(STREAMS)) u_bad (
    .ppm(ppm), .clk_pin(bad_clk), .data_pin(bad_data), .frame_pin(bad_frame)
  );

  // RECEIVER
  // Bits are taken on both clock edges, eight per delivered slot, MSB first.
  int unsigned edges = 0;
  int unsigned delivered = 0;
  int unsigned bit_errors = 0;
  int unsigned margin_errors = 0;
  real last_edge = -1.0e9;
  real last_change = -1.0e9;
  real first_edge = 0.0;
  real edge_at_slot_100 = 0.0;
  real edge_at_slot_200 = 0.0;
  logic [LANES:0][7:0] shift;

  always begin
    @(data_pin or frame_pin);
    if ($realtime - last_edge < 0.35 * UI_NS) margin_errors++;
    last_change = $realtime;
  end

  always begin
    @(clk_pin);
    if (edges == 0) first_edge = $realtime;
    if ($realtime - last_change < 0.35 * UI_NS) margin_errors++;
    last_edge = $realtime;
    for (int i = 0; i < LANES; i++) shift[i] = {shift[i][6:0], data_pin[i]};
    shift[LANES] = {shift[LANES][6:0], frame_pin};
    edges++;
    if (edges % 8 == 0) begin
      int n;
      n = slot_index[delivered];
      if (n == 100) edge_at_slot_100 = $realtime;
      if (n == 199) edge_at_slot_200 = $realtime;
      if (shift[LANES] !== sent_byte[n]) bit_errors++;
      for (int s = 0; s < STREAMS; s++)
        if ({shift[4*s], shift[4*s+1], shift[4*s+2], shift[4*s+3]} !== sent_word[n][s]) bit_errors++;
      delivered++;
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    $display("%s %s", ok ? "PASS" : "FAIL", name);
    if (ok) passed++;
    else failed++;
  endtask

  int  stopped;
  real measured_ui;
  real expected_ui;

  initial begin
    if (!$value$plusargs("work=%s", case_path)) case_path = ".";
    bad_path = {case_path, "/bad.txt"};
    case_path = {case_path, "/rx.txt"};
    write_case();

    // Bad inputs for the checks themselves
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "flip") sent_word[57][2][13] = !sent_word[57][2][13];
      else if (fault == "ppm") ppm = 0.0;
      else if (fault == "stop") sent_stopped[201] = 1'b0;
      else $fatal(1, "unknown fault %s", fault);
      $display("fault %s", fault);
    end

    fork
      u_driver.play(case_path, 10.0);
      u_bad.play(bad_path, 5.0);
    join

    measured_ui = (edge_at_slot_200 - edge_at_slot_100) / (8.0 * 99.0);
    expected_ui = UI_NS / (1.0 + 80.0e-6);
    check("every delivered slot decoded, START and corrupted frame bytes included",
          delivered == SLOTS - 30 && bit_errors == 0 && u_driver.errors == 0);
    check("bit period follows the ppm offset",
          measured_ui > expected_ui * (1.0 - 2.0e-6) && measured_ui < expected_ui * (1.0 + 2.0e-6));
    stopped = 0;
    foreach (sent_stopped[n]) stopped += sent_stopped[n];
    check("clock stopped for the X slots", edges == 8 * (SLOTS - stopped) && u_driver.slots_stopped == stopped);
    check("data edges stay 0.35 UI from clock edges", margin_errors == 0);
    check("markers recorded", u_driver.markers_sent == 3 && u_driver.time_of_marker(300) > 0.0
          && u_driver.marker_after(u_driver.time_of_marker(100)) == u_driver.time_of_marker(300));
    check("short line is refused", u_bad.errors == 1 && u_bad.slots_sent == 1);
    $display("measured UI %.6f ns, expected %.6f ns", measured_ui, expected_ui);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link_driver_selftest failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("link_driver_selftest: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
