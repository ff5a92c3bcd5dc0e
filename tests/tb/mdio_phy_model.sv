`timescale 1ns / 1ps

// Clause 22 management interface of the PHY: 32 registers behind MDC and MDIO, with frame and timing checks.
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter real        SETUP_NS = 10.0,        // MDIO to MDC rising edge, clause 22 minimum
  parameter real        HOLD_NS = 10.0,
  parameter real        MIN_PERIOD_NS = 400.0,
  parameter real        MIN_PULSE_NS = 160.0,
  parameter real        DRIVE_DELAY_NS = 150.0, // PHY output delay after MDC rises, 0 to 300 ns
  parameter int         MAX_MESSAGES = 10
) (
  input  logic mdc,
  inout  wire  mdio
);

  // REGISTERS
  logic [15:0] registers [32];

  initial begin
    for (int i = 0; i < 32; i++) registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h4D50;                    // identifier of this model
    registers[3] = 16'h5C11;
    registers[4] = 16'h01E1;
  end

  // RESULTS
  int unsigned errors = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned frames_for_others = 0;
  logic [4:0]  last_register = '0;
  logic [15:0] last_write = '0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= MAX_MESSAGES) $display("%t phy: ERROR %s", $realtime, text);
  endtask

  // DRIVER
  logic drive = 1'b0;
  logic drive_value = 1'b0;

  assign mdio = drive ? drive_value : 1'bz;

  // TIMING
  real last_rise = -1.0e9;
  real last_fall = -1.0e9;
  real last_change = -1.0e9;
  bit  checking = 1'b1;                          // the station drives MDIO in this bit

  always @(mdio) begin
    if (checking && $realtime - last_rise < HOLD_NS)
      report_error($sformatf("MDIO changed %.1f ns after MDC rose", $realtime - last_rise));
    last_change = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < MIN_PULSE_NS)
      report_error($sformatf("MDC high for %.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // FRAME
  typedef enum logic [2:0] { PREAMBLE, START, OPERATION, ADDRESSES, TURNAROUND, DATA } state_t;

  state_t      state = PREAMBLE;
  int          ones = 0;
  int          bits = 0;
  logic [1:0]  operation;
  logic [9:0]  addresses;
  logic [15:0] data;
  bit          ours;
  bit          reading;

  always @(posedge mdc) begin
    logic value;
    if ($realtime - last_rise < MIN_PERIOD_NS && last_rise > 0.0)
      report_error($sformatf("MDC period of %.1f ns", $realtime - last_rise));
    if ($realtime - last_fall < MIN_PULSE_NS)
      report_error($sformatf("MDC low for %.1f ns", $realtime - last_fall));
    if (checking && $realtime - last_change < SETUP_NS)
      report_error($sformatf("MDIO changed %.1f ns before MDC rose", $realtime - last_change));
    last_rise = $realtime;
    value = mdio;
    if (checking && $isunknown(value)) report_error("MDIO unknown when sampled");

    case (state)
      PREAMBLE: begin
        if (value === 1'b1) begin
          ones++;
        end else begin
          if (ones >= 32) state = START;
          else if (ones > 0) report_error($sformatf("frame after a preamble of %0d ones", ones));
          ones = 0;
        end
      end

      START: begin
        if (value !== 1'b1) report_error("start field is not 01");
        state = OPERATION;
        bits = 0;
      end

      OPERATION: begin
        operation = {operation[0], value};
        bits++;
        if (bits == 2) begin
          if (operation != 2'b10 && operation != 2'b01) report_error($sformatf("operation %b", operation));
          state = ADDRESSES;
          bits = 0;
        end
      end

      ADDRESSES: begin
        addresses = {addresses[8:0], value};
        bits++;
        if (bits == 10) begin
          ours = addresses[9:5] == ADDRESS;
          reading = operation == 2'b10;
          if (!ours) frames_for_others++;
          state = TURNAROUND;
          bits = 0;
          // A read turns the line around: the station has released MDIO, and the PHY
          // drives the second turnaround bit low.
          if (reading) checking = 1'b0;
        end
      end

      TURNAROUND: begin
        bits++;
        if (!reading && bits == 1 && value !== 1'b1) report_error("write turnaround is not 10");
        if (!reading && bits == 2 && value !== 1'b0) report_error("write turnaround is not 10");
        if (reading && ours && bits == 1) begin
          #(DRIVE_DELAY_NS);
          drive = 1'b1;
          drive_value = 1'b0;
          data = registers[addresses[4:0]];
        end
        if (bits == 2) begin
          state = DATA;
          bits = 0;
          if (reading && ours) begin
            #(DRIVE_DELAY_NS);
            drive_value = data[15];
          end
        end
      end

      DATA: begin
        bits++;
        if (!reading) data = {data[14:0], value};
        if (bits == 16) begin
          if (ours && reading) begin
            reads++;
            last_register = addresses[4:0];
            #(DRIVE_DELAY_NS);
            drive = 1'b0;
          end else if (ours) begin
            writes++;
            last_register = addresses[4:0];
            last_write = data;
            registers[addresses[4:0]] = data;
          end
          state = PREAMBLE;
          checking = 1'b1;
          ones = 0;
        end else if (ours && reading) begin
          #(DRIVE_DELAY_NS);
          drive_value = data[15 - bits];
        end
      end

      default: state = PREAMBLE;
    endcase
  end

endmodule
