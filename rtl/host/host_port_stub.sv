// Idle register-bus master standing in for the Ethernet host port.
module host_port_stub (
  input  logic        clk,
  input  logic        rst,
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

`ifdef GOMERA_SIM
  logic        sim_req = 1'b0;
  logic        sim_we = 1'b0;
  logic [11:0] sim_addr = '0;
  logic [31:0] sim_wdata = '0;

  assign bus_req = sim_req;
  assign bus_we = sim_we;
  assign bus_addr = sim_addr;
  assign bus_wdata = sim_wdata;

  // TESTBENCH ACCESS
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int cycles;
    @(posedge clk);
    sim_we <= write;
    sim_addr <= addr;
    sim_wdata <= wdata;
    sim_req <= 1'b1;
    @(posedge clk);
    sim_req <= 1'b0;
    cycles = 0;
    while (!bus_ack && cycles < 4096) begin
      @(posedge clk);
      cycles++;
    end
    rdata = bus_rdata;
    err = bus_err | ~bus_ack;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, err);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic err);
    reg_access(1'b0, addr, '0, data, err);
  endtask

  logic unused_inputs;
  assign unused_inputs = rst;
`else
  assign bus_req = 1'b0;
  assign bus_we = 1'b0;
  assign bus_addr = '0;
  assign bus_wdata = '0;

  logic unused_inputs;
  assign unused_inputs = ^{clk, rst, bus_ack, bus_rdata, bus_err};
`endif

endmodule
