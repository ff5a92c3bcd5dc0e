// Sample patterns shared by the link drivers and checkers.
package link_test_pkg;

  localparam logic [7:0] SYNC = 8'h17;
  localparam logic [7:0] START = 8'hE8;

  // Stream 0 carries the sample index, so a checker can find its place again
  // after an outage. The other streams carry a hash of the index.
  function automatic logic [31:0] sample_value(input int unsigned n, input int stream);
    logic [31:0] h;
    if (stream == 0) return n;
    h = n * 32'h9E37_79B1 + 32'(stream) * 32'h85EB_CA6B;
    h = h ^ (h >> 15);
    return h * 32'h2C1B_3C6D;
  endfunction

endpackage
