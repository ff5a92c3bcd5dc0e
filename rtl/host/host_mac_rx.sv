// RGMII receive framing: preamble and SFD, FCS check, bytes into the frame FIFO.
module host_mac_rx #(
  parameter int MAX_FRAME = 1522                // bytes from destination address to FCS
) (
  input  logic       clk,                       // eth_rx_clk
  input  logic       rst,
  input  logic [4:0] rgmii_rise,                // {RX_CTL, RXD[3:0]} sampled on the rising edge
  input  logic [4:0] rgmii_fall,                // same, on the following falling edge
  output logic       fifo_write,
  output logic [9:0] fifo_data,                 // {kind[1:0], byte}
  input  logic       fifo_ready
);

  // FIFO word kinds
  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_BYTE = 2'd1;
  localparam logic [1:0] KIND_GOOD = 2'd2;
  localparam logic [1:0] KIND_BAD = 2'd3;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int MIN_FRAME = 64;

  // BYTE ASSEMBLY
  logic       data_valid;
  logic       data_error;
  logic [7:0] data_byte;

  always_ff @(posedge clk) begin
    data_valid <= rgmii_rise[4];
    data_error <= rgmii_rise[4] ^ rgmii_fall[4];
    data_byte <= {rgmii_fall[3:0], rgmii_rise[3:0]};
  end

  // FRAMING
  typedef enum logic [1:0] { WAIT_IDLE, IDLE, PREAMBLE, FRAME } state_t;
  state_t      state;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [10:0] length;
  logic        damaged;                         // receive error, FIFO refusal or overlength
  logic        first;

  host_crc32 u_crc (.crc_in(crc), .data(data_byte), .crc_out(crc_next));

  // A reset leaves the receiver waiting for the line to go idle, so the tail
  // of a frame cut by the reset is never taken for a new frame.
  always_ff @(posedge clk) begin
    fifo_write <= 1'b0;
    if (fifo_write && !fifo_ready) damaged <= 1'b1;

    if (rst) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        WAIT_IDLE: if (!data_valid) state <= IDLE;

        IDLE: if (data_valid) state <= data_byte == 8'h55 ? PREAMBLE : WAIT_IDLE;

        PREAMBLE: begin
          crc <= '1;
          length <= '0;
          damaged <= 1'b0;
          first <= 1'b1;
          if (!data_valid)                 state <= IDLE;
          else if (data_error)             state <= WAIT_IDLE;
          else if (data_byte == 8'hD5)     state <= FRAME;
          else if (data_byte != 8'h55)     state <= WAIT_IDLE;
        end

        FRAME: begin
          if (data_valid) begin
            crc <= crc_next;
            first <= 1'b0;
            if (length != 11'(MAX_FRAME + 1)) length <= length + 1'b1;
            if (data_error || length == 11'(MAX_FRAME)) damaged <= 1'b1;
            fifo_write <= !damaged;
            fifo_data <= {first ? KIND_FIRST : KIND_BYTE, data_byte};
          end else begin
            fifo_write <= 1'b1;
            fifo_data <= {(damaged || (fifo_write && !fifo_ready) || crc != CRC_RESIDUE || length < 11'(MIN_FRAME)) ? KIND_BAD : KIND_GOOD,
                          8'h00};
            state <= IDLE;
          end
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
