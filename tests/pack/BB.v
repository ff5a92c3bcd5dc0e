// Black box of the ECP5 bidirectional pad, which yosys maps to TRELLIS_IO.
(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
