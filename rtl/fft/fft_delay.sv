// Delay line of DEPTH clock enables in registers, distributed RAM or block RAM.
module fft_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 4,
  parameter string STYLE = "register"       // register, distributed or block
) (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst,                         // pointers only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ce,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (STYLE == "register") begin : g_register

    logic [WIDTH-1:0] taps [DEPTH];

    always_ff @(posedge clk) begin
      if (ce) begin
        taps[0] <= din;
        for (int i = 1; i < DEPTH; i++) taps[i] <= taps[i-1];
      end
    end

    assign dout = taps[DEPTH-1];

  end else begin : g_memory

    // The read address runs one ahead of the write address, so a word is read
    // in the cycle before it is overwritten and the ports never collide. The
    // memories are therefore built without collision logic (no_rw_check), and
    // simulation asserts the distance. Block RAM gets one fabric register
    // after its output, which takes one word of the delay.
    localparam int WORDS = (STYLE == "block") ? DEPTH - 1 : DEPTH;
    localparam int AW = $clog2(WORDS);

    logic [AW-1:0] write_address, read_address;
    logic [WIDTH-1:0] read_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        read_address <= AW'(1);
      end else if (ce) begin
        write_address <= read_address;
        read_address <= (read_address == AW'(WORDS - 1)) ? '0 : read_address + 1'b1;
      end
    end

`ifdef VERILATOR
    always_ff @(posedge clk) begin
      if (!rst && ce) assert (read_address != write_address) else $error("fft_delay port collision");
    end
`endif

    if (STYLE == "block") begin : g_block
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [WORDS];
      always_ff @(posedge clk) begin
        if (ce) begin
          memory[write_address] <= din;
          read_data <= memory[read_address];
          dout <= read_data;
        end
      end
    end else begin : g_distributed
      (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [WORDS];
      always_ff @(posedge clk) begin
        if (ce) begin
          memory[write_address] <= din;
          read_data <= memory[read_address];
        end
      end
      assign dout = read_data;
    end

  end

endmodule
