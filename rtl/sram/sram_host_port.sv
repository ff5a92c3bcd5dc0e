// Host side of the SRAM read port and the window and snapshot status registers.
module sram_host_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        sram_in_reset,            // synchronized
  input  logic        dsp_in_reset,             // synchronized

  // HOST READ
  input  logic        host_req,
  input  logic [19:0] host_addr,
  output logic        host_ack,
  output logic [35:0] host_rdata,
  output logic        host_err,

  // TO AND FROM THE SRAM DOMAIN
  output logic        read_request,
  output logic [19:0] read_address,
  input  logic        read_done,                // synchronized
  input  logic [35:0] read_data,                // stable while read_done

  // REGISTERS 0x200-0x2FF
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // STATUS COPIES
  input  logic [68:0] sram_status,
  input  logic [52:0] dsp_status,
  output logic        snapshot_held
);

  // HOST READ HANDSHAKE
  typedef enum logic [1:0] { H_IDLE, H_WAIT, H_DROP } host_t;

  host_t       host_state;
  logic        pending;
  logic [19:0] pending_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_state <= H_IDLE;
      pending <= 1'b0;
      read_request <= 1'b0;
      host_ack <= 1'b0;
      host_err <= 1'b0;
    end else begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
      if (host_req) begin
        pending <= 1'b1;
        pending_addr <= host_addr;
      end

      case (host_state)
        H_IDLE: if ((pending || host_req) && !read_done) begin
          pending <= 1'b0;
          if (sram_in_reset) begin
            host_ack <= 1'b1;
            host_err <= 1'b1;
          end else begin
            read_request <= 1'b1;
            read_address <= host_req ? host_addr : pending_addr;
            host_state <= H_WAIT;
          end
        end
        H_WAIT: begin
          if (read_done) begin
            host_rdata <= read_data;
            host_ack <= 1'b1;
            read_request <= 1'b0;
            host_state <= H_DROP;
          end else if (sram_in_reset) begin
            host_ack <= 1'b1;
            host_err <= 1'b1;
            read_request <= 1'b0;
            host_state <= H_DROP;
          end
        end
        H_DROP: if (!read_done) host_state <= H_IDLE;
        default: host_state <= H_IDLE;
      endcase
    end
  end

  // STATUS FIELDS
  logic [1:0]  newest_set, locked_set, summing_set;
  logic        lock_failed, calibrated, totals_dropped, held;
  logic [2:0]  set_valid;
  logic [3:0]  read_latency;
  logic [15:0] windows_valid, windows_invalid;
  logic [19:0] snap_words;
  logic        armed, waiting, capturing, done, overrun;
  logic [15:0] ignored;
  logic [31:0] frame_number;

  assign {newest_set, locked_set, lock_failed, set_valid, summing_set, calibrated, read_latency,
          totals_dropped, windows_valid, windows_invalid, held, snap_words} = sram_status;
  assign {armed, waiting, capturing, done, overrun, ignored, frame_number} = dsp_status;
  assign snapshot_held = held && !sram_in_reset;

  // SRAM RESET COUNT
  logic        sram_reset_last;
  logic [15:0] sram_resets;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_reset_last <= 1'b0;
      sram_resets <= '0;
    end else begin
      sram_reset_last <= sram_in_reset;
      if (sram_in_reset && !sram_reset_last) sram_resets <= sram_resets + 16'd1;
    end
  end

  // REGISTER READS
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      if (reg_req) begin
        case (reg_addr)
          12'h200: begin
            reg_rdata <= {sram_resets, totals_dropped, read_latency, calibrated, summing_set,
                          set_valid, lock_failed, locked_set, newest_set};
            reg_err <= reg_we || sram_in_reset;
          end
          12'h204: begin
            reg_rdata <= {windows_invalid, windows_valid};
            reg_err <= reg_we || sram_in_reset;
          end
          12'h208: begin
            reg_rdata <= {ignored, 10'd0, overrun, held, done, capturing, waiting, armed};
            reg_err <= reg_we || sram_in_reset || dsp_in_reset;
          end
          12'h20C: begin
            reg_rdata <= frame_number;
            reg_err <= reg_we || dsp_in_reset;
          end
          12'h210: begin
            reg_rdata <= {12'd0, snap_words};
            reg_err <= reg_we || sram_in_reset;
          end
          default: reg_err <= 1'b1;
        endcase
      end
    end
  end

endmodule
