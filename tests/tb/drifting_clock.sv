`timescale 1ns / 1ps

// Free-running clock whose frequency offset wanders slowly around a centre value.
module drifting_clock #(
  parameter real FREQUENCY_MHZ = 25.0,
  parameter real START_NS = 0.0
) (
  input  real  ppm_centre,
  input  real  ppm_swing,
  input  real  drift_period_us,
  output logic clk,
  output real  ppm
);

  localparam real TWO_PI = 6.283185307179586;

  real next_edge;

  function automatic real offset_at(input real now);
    return ppm_centre + ppm_swing * $sin(TWO_PI * now / (drift_period_us * 1000.0));
  endfunction

  // The next edge is placed from the absolute time of the last one, so rounding to the
  // time precision does not accumulate into a frequency error.
  initial begin
    clk = 1'b0;
    ppm = 0.0;
    #(START_NS);
    next_edge = $realtime;
    forever begin
      ppm = offset_at($realtime);
      next_edge = next_edge + 500.0 / (FREQUENCY_MHZ * (1.0 + ppm * 1.0e-6));
      #(next_edge - $realtime);
      clk = !clk;
    end
  end

endmodule
