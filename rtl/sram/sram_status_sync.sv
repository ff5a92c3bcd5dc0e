// Multi-bit status word carried to another clock domain by a toggle handshake.
module sram_status_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_data
);

  // Nothing here is reset. The word is held from the toggle of request until
  // the destination has copied it and answered, so a reset on either side only
  // delays the next copy.
  /* verilator lint_off PROCASSINIT */
  logic             request = 1'b0;
  logic             answer = 1'b0;
  logic [WIDTH-1:0] hold = '0;
  logic [WIDTH-1:0] copy = '0;
  /* verilator lint_on PROCASSINIT */
  logic             answer_at_src;
  logic             request_at_dst;

  sync_bits #(.WIDTH(1)) u_answer (.clk(src_clk), .d(answer), .q(answer_at_src));
  sync_bits #(.WIDTH(1)) u_request (.clk(dst_clk), .d(request), .q(request_at_dst));

  always_ff @(posedge src_clk) begin
    if (answer_at_src == request) begin
      hold <= src_data;
      request <= !request;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (request_at_dst != answer) begin
      copy <= hold;
      answer <= request_at_dst;
    end
  end

  assign dst_data = copy;

endmodule
