`timescale 1ns / 1ps

// Board between the FPGA's SRAM pins and the SRAM: trace and buffer delays and the feedback clock.
module sram_board (
  input  logic [19:0] sram_a,
  input  logic [3:0]  sram_bw_n,
  inout  wire  [35:0] sram_dq,
  input  logic        sram_clk,
  input  logic        sram_we_n,
  input  logic        sram_ce_n,
  input  logic        sram_oe_n,
  input  logic        sram_adv_n,
  input  logic        sram_cke_n,
  output logic        sram_fb_clk,
  input  logic [35:0] fpga_dq_oe              // output enable of the FPGA's dq buffers, per bit
);

  // DELAYS
  // Assumed figures, set by plusargs: FPGA output buffer, traces and the FPGA input buffer.
  real fpga_out_ns = 4.0;
  real fpga_clock_out_ns = 4.0;
  real trace_control_ns = 0.8;
  real trace_clock_ns = 0.8;
  real trace_feedback_ns = 1.6;
  real trace_dq_ns = 0.8;

  initial begin
    void'($value$plusargs("fpga_out_ns=%f", fpga_out_ns));
    void'($value$plusargs("fpga_clock_out_ns=%f", fpga_clock_out_ns));
    void'($value$plusargs("trace_control_ns=%f", trace_control_ns));
    void'($value$plusargs("trace_clock_ns=%f", trace_clock_ns));
    void'($value$plusargs("trace_feedback_ns=%f", trace_feedback_ns));
    void'($value$plusargs("trace_dq_ns=%f", trace_dq_ns));
  end

  // FPGA TO SRAM
  logic [19:0] memory_a;
  logic [3:0]  memory_bw_n;
  logic        memory_clk = 1'b0;
  logic        memory_we_n;
  logic        memory_ce_n;
  logic        memory_oe_n;
  logic        memory_adv_n;
  logic        memory_cke_n;
  logic [35:0] memory_dq_value;
  logic [35:0] far_drive = '0;                // FPGA drive as seen at the SRAM
  wire  [35:0] memory_dq;
  logic [35:0] return_drive = '0;
  logic [35:0] return_value;

  initial begin
    memory_a = 'x;
    memory_bw_n = 'x;
    memory_we_n = 1'bx;
    memory_ce_n = 1'bx;
    memory_oe_n = 1'bx;
    memory_adv_n = 1'bx;
    memory_cke_n = 1'bx;
    memory_dq_value = 'x;
  end

  // Every change is carried by its own process, so the delays are transport delays of any
  // length. An intra-assignment delay would not do: Verilator 5.046 takes the right-hand
  // side when the delay ends, which breaks a delay longer than half a clock period.
  // Signals of a group can change in several steps of one time slot, and processes that
  // wake in the same slot run in no fixed order, so each carries a sequence number and
  // only a newer one is applied.
  int unsigned control_sent = 0;
  int unsigned control_applied = 0;
  int unsigned far_sent = 0;
  int unsigned far_applied = 0;
  int unsigned return_sent = 0;
  int unsigned return_applied = 0;
  task automatic carry_control(input logic [19:0] a, input logic [3:0] bw_n, input logic we_n,
                               input logic ce_n, input logic oe_n, input logic adv_n, input logic cke_n,
                               input real delay, input int unsigned number);
    #(delay);
    if (number <= control_applied) return;
    control_applied = number;
    memory_a = a;
    memory_bw_n = bw_n;
    memory_we_n = we_n;
    memory_ce_n = ce_n;
    memory_oe_n = oe_n;
    memory_adv_n = adv_n;
    memory_cke_n = cke_n;
  endtask

  task automatic carry_clock(input logic value, input real delay);
    #(delay);
    memory_clk = value;
  endtask

  task automatic carry_feedback(input logic value, input real delay);
    #(delay);
    sram_fb_clk = value;
  endtask

  task automatic carry_far(input logic [35:0] drive, input logic [35:0] value, input real delay,
                           input int unsigned number);
    #(delay);
    if (number <= far_applied) return;
    far_applied = number;
    far_drive = drive;
    memory_dq_value = value;
  endtask

  task automatic carry_return(input logic [35:0] drive, input logic [35:0] value, input real delay,
                              input int unsigned number);
    #(delay);
    if (number <= return_applied) return;
    return_applied = number;
    return_drive = drive;
    return_value = value;
  endtask

  // The pins are also carried once at the start, so that a pin that never changes arrives.
  logic start = 1'b0;

  initial #0.001 start = 1'b1;

  always begin
    @(sram_a or sram_bw_n or sram_we_n or sram_ce_n or sram_oe_n or sram_adv_n or sram_cke_n or start);
    control_sent++;
    fork
      carry_control(sram_a, sram_bw_n, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n,
                    fpga_out_ns + trace_control_ns, control_sent);
    join_none
  end

  always begin
    @(sram_clk);
    fork
      carry_clock(sram_clk, fpga_clock_out_ns + trace_clock_ns);
      carry_feedback(sram_clk, fpga_clock_out_ns + trace_clock_ns + trace_feedback_ns);
    join_none
  end

  always begin
    @(sram_dq or fpga_dq_oe or start);
    far_sent++;
    fork
      carry_far(fpga_dq_oe, sram_dq, fpga_out_ns + trace_dq_ns, far_sent);
    join_none
  end

  for (genvar i = 0; i < 36; i++) begin : g_dq
    assign memory_dq[i] = far_drive[i] ? memory_dq_value[i] : 1'bz;
  end

  // SRAM TO FPGA
  always begin
    @(u_sram.drive_enable or u_sram.drive_value or start);
    return_sent++;
    fork
      carry_return({36{u_sram.drive_enable}}, u_sram.drive_value, trace_dq_ns, return_sent);
    join_none
  end

  for (genvar i = 0; i < 36; i++) begin : g_return
    assign sram_dq[i] = return_drive[i] ? return_value[i] : 1'bz;
  end

  // SRAM
  zbt_sram_model #(.NAME("sram")) u_sram (
    .clk(memory_clk), .cke_n(memory_cke_n), .ce_n(memory_ce_n), .we_n(memory_we_n), .adv_n(memory_adv_n),
    .oe_n(memory_oe_n), .bw_n(memory_bw_n), .a(memory_a), .dq(memory_dq), .other_drive(far_drive)
  );

endmodule
