// Pin registers of the pipelined SRAM and the read path from the feedback clock.
module sram_phy #(
  parameter logic [35:0] MATCH_PATTERN = '0
) (
  input  logic        clk,
  input  logic        rst,

  // COMMAND FROM THE ENGINE
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [19:0] cmd_addr,
  input  logic [35:0] cmd_wdata,

  // READ DATA, ONE BUS SAMPLE PER CYCLE
  output logic [35:0] rd_data,
  output logic        rd_match,                 // rd_data equals MATCH_PATTERN
  output logic        rd_ready,                 // read pointer placed

  // PINS
  output logic [19:0] sram_addr,
  output logic [35:0] sram_dq_out,
  output logic [35:0] sram_dq_oe,
  output logic        sram_we_n,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_adv_n,
  output logic        sram_cke_n,
  output logic        sram_oe_n,
  input  logic        sram_fb_clk,
  input  logic [35:0] sram_dq_in
);

  // ADDRESS AND CONTROL STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_bw_n <= 4'hF;
      sram_adv_n <= 1'b0;
      sram_cke_n <= 1'b0;
      sram_oe_n <= 1'b1;
      sram_addr <= '0;
    end else begin
      sram_ce_n <= !cmd_valid;
      sram_we_n <= !(cmd_valid && cmd_write);
      sram_bw_n <= (cmd_valid && cmd_write) ? 4'h0 : 4'hF;
      sram_adv_n <= 1'b0;
      sram_cke_n <= 1'b0;
      sram_oe_n <= 1'b0;
      sram_addr <= cmd_addr;
    end
  end

  // WRITE DATA STAGES
  // These flops have no reset: a write whose address is already at the pins
  // still gets its data two cycles later, so a reset never leaves bus garbage in
  // the SRAM.
  /* verilator lint_off PROCASSINIT */
  logic        write_1 = 1'b0;
  logic        write_2 = 1'b0;
  logic [35:0] wdata_1 = '0;
  logic [35:0] wdata_2 = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    write_1 <= cmd_valid && cmd_write && !rst;
    wdata_1 <= cmd_wdata;
    write_2 <= write_1;
    wdata_2 <= wdata_1;
    sram_dq_out <= wdata_2;
    sram_dq_oe <= {36{write_2}};
  end

  // CAPTURE ON THE FEEDBACK CLOCK
  // The feedback clock has the frequency of clk and a board-dependent phase, so
  // every bus sample goes through an eight-entry ring. The write pointer runs
  // free and the read pointer follows it at a fixed distance once placed; the
  // engine measures the resulting latency after each reset.
  /* verilator lint_off PROCASSINIT */
  logic [35:0] capture = '0;
  logic [2:0]  fb_pointer = '0;
  logic [2:0]  fb_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [36:0] ring [8];                        // {matches MATCH_PATTERN, bus sample}

  // The pattern compare is made here, where the feedback clock has a wide margin,
  // and travels through the ring beside its sample.
  always_ff @(posedge sram_fb_clk) begin
    capture <= sram_dq_in;
    ring[fb_pointer] <= {capture == MATCH_PATTERN, capture};
    fb_pointer <= fb_pointer + 3'd1;
    fb_gray <= (fb_pointer + 3'd1) ^ ((fb_pointer + 3'd1) >> 1);
  end

  // READ POINTER
  logic [2:0] gray_sync;
  logic [2:0] fb_at_clk;
  logic [2:0] read_pointer;
  logic [3:0] settle;

  sync_bits #(.WIDTH(3)) u_pointer_sync (.clk(clk), .d(fb_gray), .q(gray_sync));

  always_comb begin
    fb_at_clk[2] = gray_sync[2];
    fb_at_clk[1] = gray_sync[2] ^ gray_sync[1];
    fb_at_clk[0] = gray_sync[2] ^ gray_sync[1] ^ gray_sync[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
      rd_ready <= 1'b0;
      read_pointer <= '0;
    end else if (!rd_ready) begin
      settle <= settle + 4'd1;
      if (settle == 4'd15) begin
        rd_ready <= 1'b1;
        read_pointer <= fb_at_clk - 3'd2;
      end
    end else begin
      read_pointer <= read_pointer + 3'd1;
    end
    {rd_match, rd_data} <= ring[read_pointer];
  end

endmodule
