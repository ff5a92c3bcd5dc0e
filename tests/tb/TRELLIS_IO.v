// Gate-level model of the ECP5 I/O cell for Verilator, which cannot take the test for an undriven T in the yosys model.
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,                                   // high leaves the pad undriven
  output O
);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : g_input
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
