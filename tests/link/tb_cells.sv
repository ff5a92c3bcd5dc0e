// Cell model testbench: PLL ratios and lock, DDR input order, output register loopback.
`timescale 1ps / 1ps
module tb_cells;

  reg [8*16-1:0] fault;
  integer errors;

  task fail(input [8*16-1:0] check, input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("FAIL %0s: %0s (t=%0t)", check, message, $time);
    end
  endtask

  // PLL
  reg ref_clk;
  reg pll_rst;
  wire clkop, clkos, clkos2, clkos3, lock;
  wire intlock, refclk, clkintfb;

  initial ref_clk = 1'b0;
  always #20000 ref_clk = !ref_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(6), .CLKOS_DIV(5), .CLKOS2_DIV(6),
    .CLKOP_CPHASE(5), .CLKOS_CPHASE(4), .CLKOS2_CPHASE(5),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(clkos3), .LOCK(lock),
    .INTLOCK(intlock), .REFCLK(refclk), .CLKINTFB(clkintfb)
  );

  realtime op_first, os_first, os2_first;
  realtime op_last, os_last, os2_last;
  integer op_edges, os_edges, os2_edges;
  reg measuring;

  initial begin
    op_edges = 0;
    os_edges = 0;
    os2_edges = 0;
    measuring = 1'b0;
  end

  always @(posedge clkop) if (measuring) begin
    if (op_edges == 0) op_first = $realtime;
    op_last = $realtime;
    op_edges = op_edges + 1;
  end
  always @(posedge clkos) if (measuring) begin
    if (os_edges == 0) os_first = $realtime;
    os_last = $realtime;
    os_edges = os_edges + 1;
  end
  always @(posedge clkos2) if (measuring) begin
    if (os2_edges == 0) os2_first = $realtime;
    os2_last = $realtime;
    os2_edges = os2_edges + 1;
  end

  task check_period(input [8*8-1:0] name, input realtime first, input realtime last, input integer edges,
                    input real expected);
    real period;
    begin
      period = (last - first) / (edges - 1);
      $display("%0s period %0.2f ps over %0d edges", name, period, edges);
      if (period < expected - 1.0 || period > expected + 1.0)
        fail("pll_frequency", "output period off its ratio");
    end
  endtask

  // DDR INPUT
  reg eclk_in;
  reg serial;
  wire eclk, sclk;
  wire q0, q1, q2, q3;

  ECLKSYNCB u_eclksync (.ECLKI(eclk_in), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
  IDDRX2F u_iddr (.D(serial), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                  .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // 32-bit pattern sent oldest bit first, reconstructed from the nibbles
  reg [31:0] pattern;
  reg [63:0] received;
  integer nibbles;
  integer bit_index;

  initial begin
    eclk_in = 1'b0;
    serial = 1'b0;
    received = 64'd0;
    nibbles = 0;
    pattern = 32'hC0FF_EE17;
  end

  always @(posedge sclk) begin
    received = {received[59:0], q0, q1, q2, q3};
    nibbles = nibbles + 1;
  end

  // OUTPUT AND 1:2 INPUT REGISTERS
  reg oclk;
  reg d0, d1;
  wire oq, iq0, iq1;

  reg oclk_late;
  wire iclk;

  ODDRX1F u_oddr (.SCLK(oclk), .RST(1'b0), .D0(d0), .D1(d1), .Q(oq));
  IDDRX1F u_iddr1 (.D(oq), .SCLK(iclk), .RST(1'b0), .Q0(iq0), .Q1(iq1));

  // The capture clock lags by a quarter period, so every bit is sampled in its middle
  always @(oclk) oclk_late <= #1000 oclk;
  assign iclk = oclk_late;

  initial begin
    oclk = 1'b0;
    d0 = 1'b0;
    d1 = 1'b0;
  end

  // SEQUENCE
  integer found;
  integer i;
  reg [1:0] history [0:7];
  initial begin
    errors = 0;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    pll_rst = 1'b1;
    #(200000);
    pll_rst = fault == "pll_held";

    // Lock after some microseconds, not at once
    #(1000000);
    if (lock) fail("pll_lock", "LOCK high 1 us after reset");
    #(4000000);
    if (!lock) fail("pll_lock", "LOCK low 5 us after reset");

    measuring = 1'b1;
    #(2000000);
    measuring = 1'b0;
    check_period("CLKOP", op_first, op_last, op_edges, 8000.0);
    check_period("CLKOS", os_first, os_last, os_edges, fault == "pll_ratio" ? 8000.0 : 20000.0 / 3.0);
    check_period("CLKOS2", os2_first, os2_last, os2_edges, 8000.0);

    pll_rst = 1'b1;
    #(100000);
    if (lock) fail("pll_lock", "LOCK high in reset");

    // Serial pattern at 4 ns per bit with a centre-aligned clock
    for (i = 0; i < 96; i = i + 1) begin
      bit_index = 31 - (i % 32);
      serial = pattern[bit_index];
      if (fault == "iddr_order" && (i % 2 == 1)) serial = pattern[bit_index + 1];
      if (fault == "iddr_order" && (i % 2 == 0)) serial = pattern[bit_index - 1];
      #(1000);
      eclk_in = !eclk_in;
      #(1000);
    end
    #(4000);
    found = 0;
    for (i = 0; i < 32; i = i + 1) begin
      if (received[63 - i -: 32] == pattern) found = 1;
      if ({received[31 - i +: 32]} == pattern) found = 1;
    end
    if (found == 0) fail("iddr_order", "nibbles do not rebuild the serial pattern, Q0 first");

    // ODDRX1F to IDDRX1F loopback
    for (i = 0; i < 16; i = i + 1) begin
      d0 = i[0];
      d1 = !i[1];
      #(2000) oclk = 1'b1;
      #(2000) oclk = 1'b0;
      history[i % 8] = (fault == "oddr_swap") ? {d0, d1} : {d1, d0};
      if (i >= 2 && {iq1, iq0} !== history[(i - 1) % 8])
        fail("oddr_loop", "IDDRX1F did not return the ODDRX1F pair");
    end

    if (errors != 0) begin
      $display("tb_cells FAILED with %0d errors", errors);
      $fatal(1, "tb_cells FAILED");
    end
    $display("tb_cells PASSED");
    $finish;
  end

endmodule
