# SRAM controller out-of-context timing

`make sram-ooc`: yosys `read_slang` and `synth_ecp5 -top sram_controller`, then
`nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1
--seed 1`, with sram_clk and sram_fb_clk constrained to 200 MHz and dsp_clk and
eth_clk to 167 MHz (a third above 150 and 125 MHz). The work tree was not
committed at the time of these runs.

## Result

The target is not met. sram_clk reaches 152.3 MHz against 200 MHz. That is above
the 150 MHz operating clock, but without the required margin. The other three
clocks pass.

```
Max frequency for clock 'sram_fb_clk': 593.12 MHz (PASS at 200.00 MHz)
Max frequency for clock    'sram_clk': 152.32 MHz (FAIL at 200.00 MHz)
Max frequency for clock     'eth_clk': 308.74 MHz (PASS at 167.00 MHz)
Max frequency for clock     'dsp_clk': 208.46 MHz (PASS at 167.00 MHz)
DP16KD:       0/    208     0%
MULT18X18D:       0/    156     0%
TRELLIS_FF:    3011/  83640     3%
TRELLIS_COMB:    3612/  83640     4%
TRELLIS_RAMW:      90/  10455     0%
```

The unit uses 3,612 LUTs against the plan's estimate of 2,200, and no block RAM
against the plan's 4.

## Attempts

Each row is one change of the RTL followed by one run on seed 1.

| Run | Change | sram_clk MHz | dsp_clk MHz |
|---|---|---|---|
| 1 | first version, 512-deep FIFOs in block RAM | 65.67 | 161.71 |
| 2 | FIFOs 32 deep in LUT RAM, set base by a case instead of a multiplier, sum in three stages | 100.05 | 172.68 |
| 3 | grant and operands registered before the command register, word select as the address LSB | 133.16 | 182.15 |
| 4 | drain word registered before decoding | 134.37 | 157.75 |
| 5 | control writes through a request register, FIFOs 16 deep | 122.09 | 181.42 |
| 6 | header match and frame-full flag precomputed | 158.58 | 193.05 |
| 7 | entry kind decoded at load, queue ready flags not cleared on write | 143.14 | 165.23 |
| 8 | trailer fields added one cycle after the trailer | 137.68 | 181.95 |
| 9 | bus direction as a register | 147.60 | 170.04 |
| 10 | two-word snapshot buffer, calibration flag as a register | 153.78 | 179.79 |
| 11 | clamp result registered before the queue write (final) | 152.32 | 208.46 |

From run 3 on, routing is 65 to 75 % of every failing sram_clk path, and the
figure moves by about 10 % between runs for changes that shorten the reported
path, so the remaining paths are spread over the drain sequencer rather than
concentrated in one.

## Cause

Run 1 failed on two things: the block RAM read of the drain FIFO has a 4.26 ns
clock-to-output, and the set base address was a multiply. Both were removed. The
final critical path starts at the queue tail pointer, decides whether a value is
taken from the drain register, and ends at the bin and value counters:

```
clk-to-q  0.40  0.40 Source u_engine.q_tail
routing   1.48  1.87 Net u_engine.q_tail[2] (59,11) -> (38,8)
...
setup     0.00  6.57 Source u_engine.value_index
1.60 ns logic, 4.96 ns routing
```

The other failing paths go from the arbiter's request flags through the grants to
the queue pointers, and from the sum stages into the record counters. Closing 200
MHz needs the value-take decision and the grants to be computed one cycle ahead
from registered requests, and a floorplan region for the engine. This is not
done.

## Clock crossings

nextpnr reports the worst routed path of every crossing between two flops:

| From | To | Delay |
|---|---|---|
| dsp_clk | eth_clk | 1.38 ns |
| dsp_clk | sram_clk | 0.98 ns |
| eth_clk | dsp_clk | 0.92 ns |
| eth_clk | sram_clk | 1.13 ns |
| sram_clk | dsp_clk | 0.98 ns |
| sram_clk | eth_clk | 1.21 ns |
| sram_fb_clk | sram_clk | 0.92 ns |

The read ring of `sram_phy` is written on sram_fb_clk and read on sram_clk
through LUT RAM. Its entries are read at least two cycles after they are written,
but the asynchronous read through LUT RAM is not reported as a crossing by
nextpnr, so its routed delay is not checked here.
