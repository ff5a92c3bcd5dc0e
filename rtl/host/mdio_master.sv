// PHY management master: one clause 22 frame per command on MDC and MDIO.
module mdio_master (
  input  logic        clk,                      // eth_tx_clk
  input  logic        rst,
  input  logic        start,                    // pulse, ignored while busy
  input  logic [26:0] command,                  // {read, PHY address, register, write data}
  output logic        busy,
  output logic [15:0] read_data,                // last completed read
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in                   // pin, asynchronous
);

  // MDC is eth_tx_clk / 64: each frame bit is driven for 32 cycles with MDC
  // low and held for 32 cycles with MDC high.
  localparam logic [5:0] RISE = 6'd31;
  localparam logic [5:0] SAMPLE = 6'd33;
  localparam logic [5:0] LAST = 6'd63;
  localparam logic [5:0] PREAMBLE_END = 6'd31;
  localparam logic [5:0] TURNAROUND = 6'd46;
  localparam logic [5:0] DATA = 6'd48;

  logic [5:0]  phase;                           // cycle within the bit
  logic [5:0]  bit_index;
  logic [31:0] frame;                           // frame after the preamble, next bit at the top
  logic        read_access;
  logic [15:0] read_shift;
  logic        mdio_sync;

  sync_bits #(.WIDTH(1)) u_mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      // FRAME START
      // 32 preamble ones, then start 01, opcode (10 read, 01 write), PHY
      // address, register, turnaround and data
      if (start) begin
        busy <= 1'b1;
        phase <= '0;
        bit_index <= '0;
        read_access <= command[26];
        frame <= {2'b01, command[26] ? 2'b10 : 2'b01, command[25:21], command[20:16], 2'b10, command[15:0]};
        mdio_out <= 1'b1;
        mdio_oe <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;
      if (phase == RISE) mdc <= 1'b1;

      // The sample taken two cycles after the rising edge is the pin as it
      // was at that edge, before the edge can reach the PHY.
      if (phase == SAMPLE && read_access && bit_index >= DATA) read_shift <= {read_shift[14:0], mdio_sync};

      // NEXT BIT ON THE FALLING EDGE
      if (phase == LAST) begin
        mdc <= 1'b0;
        if (bit_index == LAST) begin
          busy <= 1'b0;
          mdio_out <= 1'b1;
          mdio_oe <= 1'b0;
          if (read_access) read_data <= read_shift;
        end else begin
          bit_index <= bit_index + 1'b1;
          if (bit_index > PREAMBLE_END) frame <= frame << 1;
          mdio_out <= bit_index < PREAMBLE_END ? 1'b1 : bit_index == PREAMBLE_END ? frame[31] : frame[30];
          mdio_oe <= !(read_access && bit_index + 1'b1 >= TURNAROUND);
        end
      end
    end
  end

endmodule
