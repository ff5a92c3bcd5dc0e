// Simulation model of the ECP5 PLL, frequency and lock behaviour only.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Only the CLKOP feedback path is modelled. The input period is measured on
  // every rising edge, so drift of the reference carries through to every
  // output. LOCK rises after LOCK_EDGES input cycles with no reset (4 us at 25 MHz).
  localparam int LOCK_EDGES = 100;

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
  end

  // INPUT PERIOD AND LOCK
  realtime last_edge = 0.0;
  realtime in_period = 0.0;
  int      edges = 0;
  logic    running = 1'b0;
  logic    locked = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      running = 1'b0;
      locked = 1'b0;
    end else begin
      if (edges > 0) in_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < LOCK_EDGES) edges = edges + 1;
      running = edges > 2;
      locked = edges >= LOCK_EDGES;
    end
  end

  function automatic real vco_period();
    return in_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  // Phase offset in VCO cycles, where CPHASE = DIV - 1 is zero phase.
  function automatic real phase_offset(input int div, input int cphase, input int fphase);
    int steps;
    steps = ((cphase - (div - 1)) % div + div) % div;
    return (steps + fphase / 8.0) * vco_period();
  endfunction

  // OUTPUT DIVIDERS
  function automatic int out_div(input int k);
    case (k)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int out_cphase(input int k);
    case (k)
      0: return CLKOP_CPHASE;
      1: return CLKOS_CPHASE;
      2: return CLKOS2_CPHASE;
      default: return CLKOS3_CPHASE;
    endcase
  endfunction

  function automatic int out_fphase(input int k);
    case (k)
      0: return CLKOP_FPHASE;
      1: return CLKOS_FPHASE;
      2: return CLKOS2_FPHASE;
      default: return CLKOS3_FPHASE;
    endcase
  endfunction

  logic [3:0] clk_out = '0;

  for (genvar k = 0; k < 4; k++) begin : g_out
    realtime next_edge;
    realtime step;
    initial begin
      forever begin
        clk_out[k] = 1'b0;
        wait (running);
        next_edge = $realtime + phase_offset(out_div(k), out_cphase(k), out_fphase(k));
        while (running) begin
          step = next_edge - $realtime;
          if (step > 0) #(step);
          if (running) clk_out[k] = !clk_out[k];
          next_edge = next_edge + vco_period() * out_div(k) / 2.0;
        end
      end
    end
  end

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clk_out;

  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  logic unused;
  assign unused = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                    PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
