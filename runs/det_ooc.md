# Band detector, out-of-context timing

We time one `band_detector` alone: the arrival stage, both coherence lanes with
their multipliers and dividers, the decision tail, the tracked-floor memory and
the history memory. dsp_clk is 125 MHz and the unit is constrained a third above
it, at 167 MHz. The history read port runs on the host clock, constrained to
167 MHz as well. The netlist is synthesized with `synth_ecp5` (yosys 0.69) and
placed and routed with nextpnr-ecp5 0.11.1 on the working tree on top of commit
e009558, on 2026-12-20 between 16:54 and 17:02 UTC.

```
make det-ooc
yosys -p "read_slang rtl/gomera_pkg.sv rtl/det/coherence_divider.sv rtl/det/coherence_lane.sv \
  rtl/det/band_detector.sv --top band_detector; synth_ecp5 -top band_detector -nowidelut \
  -json build/det/ooc/band_detector.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --seed 1 \
  --json build/det/ooc/band_detector.json --pre-pack build/det/ooc/clocks.py \
  --report build/det/ooc/band_detector.report.json -l build/det/ooc/band_detector.pnr.log
```

Seeds 2 and 3 were run by hand with the same command and netlist.

## Results

| seed | Fmax clk, MHz | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 170.71 | 4467 | 705 | 6073 | 4918 | 4 | 2 |
| 2 | 174.73 | 4467 | 705 | 6073 | 4918 | 4 | 2 |
| 3 | 178.70 | 4467 | 705 | 6073 | 4918 | 4 | 2 |

LUT4 and CCU2C are the yosys counts, TRELLIS_COMB the nextpnr count (LUT4 plus
both halves of every CCU2C). nextpnr reports "Clock 'history_clk' has no
interior paths": the history memory drives its read data straight to the port,
so that clock is not timed inside the unit and the host side must register the
data next to the memory.

The critical path of every seed is the multiplier itself, from the operand
register through MULT18X18D to the product register, with no logic on either
side:

```
seed 1
Info:   clk-to-q  0.40  0.40 Source u_lane0.a_operand_TRELLIS_FF_Q_16.Q
Info:    routing  1.21  1.60 Net u_lane0.a_operand[16] (35,5) -> (35,10)
Info:      logic  3.07  4.67 Source u_lane0.b_operand_MULT18X18D_B9.P28
Info:    routing  1.19  5.86 Net u_lane0.b_operand_MULT18X18D_B9_P9[28] (35,10) -> (34,7)
```

## Closure

The first netlist ran at 95.6 MHz. Each row below is one seed-1 run after the
fix named, with the path that then limited it.

| change | Fmax, MHz | next limit |
|---|---|---|
| first netlist | 95.6 | tracked-floor memory output (4.3 ns) into the minimum compare |
| memory output registered | 100.8 | sign of the 61-bit tail subtract fanning out to the tail registers |
| tail division decided from registered flags | 110.5 | 8-to-1 correction select into a 60-bit adder |
| correction term registered, tail division two cycles a step | 163.2 | 59-bit PIM compare into the alarm flag |
| compares registered ahead of their use | 161.1 | coherence divider sign into the far quotient register |
| quotient taken a cycle later | 160.4 | tail count decode into the divider loads |
| count ends registered | 155.4 | tracked-floor read address subtract into the memory |
| scan address held in a register, division entry before the low half | 144.2 | two signed range compares and their OR in one cycle |
| range compares moved into the input stage | 155.9 | division entry select reaching every divider bit |
| entry decided a cycle ahead | 164.7 | multiplier path; seeds 2 and 3 (157.4, 154.5): tail control |
| tail split into multiplier, divider and scan units under a sequencer | 169.0 | tail control into the scan start; seeds 2 and 3: 170.6, 170.1 |
| lanes' idle registered, a register stage before the multiplier | 174.3 | multiplier path; seeds 2 and 3: 175.1, 179.0 |
| rewrites for Icarus (no change of function) | 172.9 | multiplier path; seeds 2 and 3: 176.3 (tracked-floor memory output through a collision LUT), 173.9 (range compares) |
| no read-write collision logic on the tracked-floor memory | 170.7 | multiplier path, the results above |

## Budget

The drain writes at most one value per two sram_clk cycles, so the 14 values of
a bin take at least 23.3 dsp_clk cycles. Each lane needs 21 cycles per bin of
the reference range (9 products for P·Q and 12 for Cr² + Ci²), and both lanes of
a band run in parallel, so the detector keeps pace without a buffer at any range
width. A bin's coherence is summed about 65 cycles after its last value. After
the window's end beat the decision takes at most 1,324 cycles in the testbench
(`make det-test`, seed 2), of which about 1,030 are the scan of 1,024 tracked
floors. That is 10.6 µs, well inside the shortest frame.

| quantity | plan per band | this run |
|---|---|---|
| LUTs | about 2,000 | 4,467 LUT4 and 705 CCU2C (6,073 TRELLIS_COMB): not met |
| block RAM | 2 (history) | 4: history 1,024 x 36 and tracked floors 1,024 x 32 |
| multipliers | 2 | 2 |

Each lane takes 1,327 LUT4, 193 CCU2C and one multiplier when synthesized alone
(yosys, same options), of which its divider is 347 LUT4 and 61 CCU2C. The rest
of a lane is the selection of 18-bit limbs from four 56-bit operands, the
serial sum of the products with the 2-bit operand tops and the column
accumulator. The exact 112-bit numerator and denominator at the drain rate need
one divider per branch, and the divider must be split over two cycles a step to
close at 167 MHz. The tracked floor needs the last 1,024 per-segment band powers,
which the plan did not count.

## Not checked here

- The history memory crosses from dsp_clk to the host clock. Its routed delay
  is not checked, like the other crossings of the design.
- The register file with the detector registers was not timed again
  (`make link-ooc` was not run).
- The wrapper `detectors` (two bands) was synthesized for lint only, not placed.

## Unit test on the same tree

`make det-test` (16:53 UTC) lints the detector, builds `tests/det/tb_detectors.sv`
under Verilator and runs `tests/det/run_detectors.py` for seeds 1 and 2. Each
seed feeds 1,146 windows per band (the two bands share the stream) with settings
in both banks, compares 2,292 decisions and 6,144 history words with
`model/detectors.py`, and found no mismatch. The windows include saturated and
near-saturated sums (operand tops set), zero P or Q, coherence above 1 that must
clamp, full ranges, both noise-rise ranges disabled, ranges across DC, overlapping
noise-rise ranges, tracked floors across invalid windows and over more than 1,024 windows,
a window whose end comes without a start, DSP resets, and values at the fastest
drain rate over the full reference range.

`make det-test-negative` runs three bad inputs, and each made the check fail:

```
CAUGHT stimulus: FAIL mismatch:        one sum bit flipped, coherence0 0071a320 against 0071a321
CAUGHT expected: FAIL mismatch:        one expected ratio bit flipped
CAUGHT burst: FAIL sim: simulator exited with 1
  %Error: band_detector.sv:154: ... band_detector: bin arrived while a lane was busy
```
