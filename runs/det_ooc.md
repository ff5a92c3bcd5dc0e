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

# Area reduction

The whole image does not fit (94% of the flip-flops), and the detectors stood
at three times their LUT estimate. We cut them without changing how the totals are
taken: every bin is still processed as it arrives, because a 1-frame window
delivers a bin of one band every 23.3 dsp_clk cycles and two exact 114-bit
divisions per bin leave no room for a narrower divider. Buffering the totals
of a window instead would take about 22 block RAMs per band. The changes are:

- The lane splits each 56-bit operand into a 2-bit bottom and three 18-bit
  limbs of bits 55:2. The bottom terms use the limbs that the multiplier takes
  in the same step, so the 60-bit top-product sums, their 8-way select and the
  three column-term stages are gone.
- The lane's multiplier is a MULT18X18D in unsigned mode with its own input and
  product registers (`mult18_reg` is signed only, so the cell is instantiated
  in the lane).
- The coherence divider takes one division at a time and does a non-restoring
  step of 114 bits per cycle (17 cycles a division), with a carry-select upper
  half, in place of two interleaved divisions over two half steps. The lane no
  longer stages N, and D's low columns shift straight into the denominator.
- The band has one arrival stage, holds Q once for both lanes, drives the
  decision outputs from the window registers, and reads the settings through
  the bank select, with only the ranges copied.

The decision latency did not change: at most 1,306 cycles after the end beat in
the testbench (`make det-test`, seed 2), and about 1,340 cycles worst case
(flush 50, scan of 1,024 tracked floors, two tail divisions of 68 and four
multiplications of 28). That is 10.7 µs, far inside the 10 ms frame.

Synthesis of `detectors` (both bands) with `yosys -p "read_slang -v
$(yosys-config --datdir)/ecp5/cells_bb.v rtl/gomera_pkg.sv rtl/det/coherence_divider.sv
rtl/det/coherence_lane.sv rtl/det/band_detector.sv rtl/det/detectors.sv --top detectors;
synth_ecp5 -top detectors -nowidelut; stat"`, before on commit 868aa6f (without
the cell library, which it does not need) and after on the working tree on top
of it:

| cell | 868aa6f | working tree |
|---|---|---|
| TRELLIS_FF | 9,665 | 6,301 |
| LUT4 | 8,884 | 6,226 |
| CCU2C | 1,382 | 1,362 |
| DP16KD | 8 | 8 |
| MULT18X18D | 4 | 4 |

Per band that is 3,099 LUT4 and 695 CCU2C (4,693 TRELLIS_COMB in nextpnr)
against the plan's 2,000 LUTs, so the estimate is still not met. Each lane
divider alone is 294 LUT4, 90 CCU2C and 271 flip-flops (521 flip-flops before).

## Timing

The unit was placed and routed with the command below, on seeds 1 and 2 (the
make target now passes `--placer static` as well):

```
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --freq 167 \
  --placer static --seed 1 --json band_detector.json --pre-pack clocks.py \
  --report report_1.json -l pnr_1.log
```

| tree | seed | Fmax clk, MHz | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 868aa6f | 1 | 156.86 | 6,073 | 4,918 |
| 868aa6f | 2 | 164.47 | 6,073 | 4,918 |
| working tree | 1 | 158.43 | 4,693 | 3,152 |
| working tree | 2 | 162.81 | 4,693 | 3,152 |

The 167 MHz target is missed on every run, before as after. With the static
placer the old divider's entry (`enter` into the low-half adder) limited
868aa6f. The new limit is one divider step: the 57-bit upper chain, the select
that decides the sign and the inversion of the addend.

```
seed 2
Info:   clk-to-q  0.40  0.40 Source u_lane1.u_divider.remainder_TRELLIS_FF_Q_23.Q
Info:    routing  1.05  1.45 Net u_lane1.u_divider.operand[59]
Info:    routing  0.89  4.47 Net u_lane1.u_divider.high_sum[56]
Info:    routing  1.19  5.84 Net u_lane1.u_divider.subtract_LUT4_A_Z[3]
Info:      setup  0.00  6.14 Source u_lane1.u_divider.addend_TRELLIS_FF_Q_113.DI
```

With the default heap placer (seed 1 only) 868aa6f reaches 170.71 MHz and the
working tree 165.62 MHz, so the new divider costs about 3% there. The runs that
led to the kept netlist, on seeds 1 and 2 with the static placer:

| change | seeds 1, 2, MHz |
|---|---|
| first reduced netlist (old divider, bottom terms summed in one stage) | 134.6 (seed 1 only) |
| bottom terms over two stages, divider of one 113-bit step a cycle, carry select folded back into one chain by synthesis | 141.1, 140.6 |
| carry select kept, sign in four registers ahead of the adders, MULT18X18D registers | 149.8, 141.1 |
| addend inverted behind the adders | 152.2, 158.3 |
| as above, carry in from the addend's bit 0, tail multiplier bit taken by index | 123.8, 131.0 (tail multiplier) |
| as above, tail multiplier shift register restored | 158.4, 162.8 (kept) |
| kept netlist with the inversion split into four selects | 154.4, 158.6 |

`make det-ooc` on the kept tree (seed 1) gives the same netlist and 158.43 MHz,
and the target fails as it should:

```
ERROR: Max frequency for clock 'clk': 158.43 MHz (FAIL at 167.00 MHz)
make: *** [mk/det.mk:93: build/det/ooc/band_detector.pnr.log] Error 1
```

Not checked here: seed 3, the heap placer on seed 2, the wrapper `detectors`
placed as a whole, and the whole image, which was not synthesized again.

# Divider step and tail control

The working tree on top of 365c468 was placed and routed with the static
placer on seeds 1 to 4 (`make det-ooc DET_SEED=1`, seeds 2 to 4 with the same
nextpnr command on the same netlist), on 2026-12-21 between 00:10 and 01:58
UTC. HEAD was run the same way on all four seeds for the table below. Every
change is in the RTL and was checked with `make det-test` before its run.

## Causes and fixes

At HEAD three of four seeds ended in one coherence divider step: the remainder
into the 57-bit carry-select chain, then the LUT that decides the sign, the
inversion of all 114 addend bits on a 114-load net, and the addend register.
Seed 3 ended in the noise-rise range decision, which drove the enable of the
67-bit band power accumulator through three LUT levels.

```
HEAD, seed 1, 158.43 MHz
Info:    routing  1.06  1.46 Net u_lane1.u_divider.operand[57] (60,71) -> (59,68)
Info:    routing  1.00  4.66 Net u_lane1.u_divider.high_sum_carry[57] (66,68) -> (60,71)
Info:    routing  1.18  6.01 Net u_lane1.u_divider.subtract_LUT4_A_Z[3] (60,71) -> (67,68)
Info:      setup  0.00  6.31 Source u_lane1.u_divider.addend_TRELLIS_FF_Q_100.DI
```

- The divider keeps 2D fixed and folds the add-or-subtract into the carry
  chains: each CCU2C half takes the remainder bit on two inputs, the divisor
  bit and the subtract flag (`fft_carry_chain`, INIT 0xA55A), so the XOR in
  front of the addend register and its 114-load net are gone. The flag is
  one register with a load of 171 chain inputs: six copies were tried, and
  synthesis merged them back into one.
- The band power takes its addend a cycle after the range decision, and the
  value roles are decoded at arrival.
- The magnitude of a cross sum is (x ^ s) + s in one chain (INIT 0x0FF0)
  instead of a negation and a select.
- The divider then ended in the select of the numerator load behind the
  chains (two LUT levels). The numerator now enters through the adder: in the
  cycle after start the chains add N, placed on the divisor input, to a
  cleared remainder, and the divisor takes 2D a cycle later. The lane holds D
  until then; the existing assertion on its denominator covers that cycle.
  A division takes one cycle more than before and the divider is free again
  20 cycles after its start, inside the 21 cycles of a lane's program.
- The tail then ended in its sequencer (a sub-step counter decoded into the
  divider loads) and in the tracked-floor minimum (compare into the set and
  load of the minimum). Every wait and one-cycle step now has a state of its
  own, and the scan takes its first entry without a compare.

The longest decision latency in `make det-test` is 1,315 cycles after the end
beat (seed 1), against 1,306 at HEAD on the earlier stimulus. The worst case
stays about 1,340 cycles, because only the lanes' flush gained a cycle.

| change | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| HEAD 365c468 | 158.43 | 162.81 | 163.24 | 161.39 |
| subtract folded into the chains | 164.93 | | | |
| band power addend registered, magnitude chain | 164.77 | | | |
| numerator through the adder | 178.35 | 158.68 | 163.77 | |
| tail states split, scan minimum without set | 182.45 | 188.29 | 176.37 | 188.96 |
| one subtract register in the source (kept, same logic) | 173.94 | 178.44 | 181.13 | 176.21 |

Fmax of clk in MHz against 167. The last two rows differ only in the source
of the subtract flag. Synthesis gave 2,756 LUT4 instead of 2,758, and the
placements moved. The kept netlist meets the target on every seed, with 4.2%
to spare on seed 1. Its limits are now spread: the tracked-floor memory's
output over a long route (seed 1), the bank select of the settings into the
scan count (seed 2), a divider step through the low chain into the remainder
(seed 3) and a lane's program step into its control register (seed 4).

```
kept netlist, seed 1, 173.94 MHz
Info:   clk-to-q  4.26  4.26 Source track_memory.0.0.DOB17
Info:    routing  1.49  5.75 Net track_read_data[17] (69,70) -> (69,54)
Info:      setup  0.00  5.75 Source track_read_held_TRELLIS_FF_Q_9.M
Info: 4.26 ns logic, 1.49 ns routing
```

`make det-ooc` (seed 1) on the kept tree reports:

```
band_detector: Max frequency for clock 'clk': 173.94 MHz (PASS at 167.00 MHz)
band_detector: TRELLIS_FF:    3206/  83640     3%
band_detector: TRELLIS_COMB:    4354/  83640     5%
band_detector yosys: 698   CCU2C
band_detector yosys: 2756   LUT4
```

## Unit test on the kept tree

`make det-test BUILD=build/det` (3 min 18 s) passes. Each seed compares 3,450
decisions and the 2,048 history entries of each of three dumps with the
model, the history now read through `block_reader` on a separate clock, plus
three history reads that meet a DSP reset and must answer RESET. No mismatch.
The negative checks, the event and totals-path benches and the carry-chain
proofs pass as listed in mk/det.mk. The runner's own check that a fixed case
depends on its rule was seen to fail once: FLOOR_TRACK 16 with mode-0
windows over 30 windows gave "FAIL stimulus: case track 16, mode 0 between
gives the same decisions with FLOOR_TRACK 15", so that case runs 50 windows.

## Size

| unit, synthesis (yosys, `synth_ecp5 -nowidelut`) | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| band_detector, HEAD | 3,099 | 695 | 4,489 | 3,152 | 4 | 2 |
| band_detector, kept | 2,756 | 698 | 4,152 | 3,206 | 4 | 2 |
| coherence_divider, HEAD | 294 | 90 | 474 | 271 | | |
| coherence_divider, kept | 182 | 91 | 364 | 271 | | |
| detectors (both bands and the history read port), HEAD | 6,226 | 1,362 | 8,950 | 6,301 | 8 | 4 |
| detectors, kept | 5,552 | 1,396 | 8,344 | 6,463 | 8 | 4 |

The detectors are 7% smaller and still twice the plan's 4,000 LUTs, so the
estimate stays not met. What was cut costs nothing elsewhere: the addend
inversion, the numerator select and the negation. The rest of a lane (533
LUT4) is mostly the selection of 18-bit limbs from three operands in column
order, and the band's tail (about 1,330 LUT4) holds the serial multiplier,
the serial divider, the range compares and the bank select of the settings.
Neither has a cheap cut left that we could find; both were last reworked in
061534b. The flip-flops grew by 162, for the registered band power addend and
the history read registers.

## History read port

The `detectors` wrapper now registers the history address, the memory output
and the band select on the host clock, so the entry leaves three edges after
its address and no path of the port is left untimed inside the host logic.
The wrapper was not placed on its own, so these registers have no figure
here; the host clock has no interior path in the `band_detector` run, as
before.

## Whole design

`make synth BUILD=build/det` ran once on the working tree at 01:36 UTC, with
other units' uncommitted changes in it and the divider's subtract flag still
written as six copies (merged by synthesis, as above). It gave 30,211 LUT4,
12,118 CCU2C (54,447 LUTs), 62,549 FF, 189 DP16KD and 150 MULT18X18D. The
cells named under `u_detectors` are 5,323 LUT4, 1,396 CCU2C (8,115 LUTs),
6,461 FF, 8 DP16KD and 4 MULT18X18D, the history memories now kept because
their read port is used. The block reader is 154 LUT4 and 20 CCU2C.

## Not checked here

- The heap placer, and the wrapper `detectors` placed as a whole.
- The whole image was not placed or routed with these changes, so the routed
  delay of the history ready crossing is not measured.
- The CCU2C functions of the divider and the magnitude stage are proved equal
  to their ripple descriptions (`make det-test-carry`), and the simulations
  run those ripple descriptions. No gate-level simulation covers them. The
  proof was seen to fail once on a copy of `fft_carry_chain.sv` whose carry
  feed INIT was changed from 0x00AA to 0x00A8 ("carry chain 58 bits, INIT
  A55A: not equal").

# Detector paths of the full-size run 10

Run 10 (commit 9ece50c, four seeds) placed detector endpoints among the late
dsp_clk paths of every seed: `a_above_low` at 8.54 ns, the lane accumulators
at 7.8 to 8.1 ns, the history write address and data, the scan count and
minimum, `divide_for_ratio`, the divider's subtract flag and `pim_flags`,
all against 8.0 ns. Out of context the band detector ran at 187.58 MHz (seed 1)
and 158.98 MHz (seed 2) on dda0442, both limited by the sequencer's state
register decoded through five and six LUT levels:

```
dda0442, seed 2, 158.98 MHz
Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_2.Q
Info:    routing  0.95  5.10 Net divide_load_TRELLIS_FF_Q_LSR_LUT4_D_Z_LUT4_D_1_Z[1] (61,48) -> (70,48)
Info:    routing  0.72  6.00 Net divide_for_ratio_TRELLIS_FF_Q_LSR (70,48) -> (70,43)
Info:      setup  0.29  6.29 Source divide_for_ratio_TRELLIS_FF_Q.LSR
```

We took each path at its cause and aimed at 190 MHz out of context on seeds 1
and 2, above the unit's 167 MHz target, because the full device took back the
earlier margin. The kept tree is cycle-exact at the detector's ports (see the
checks below).

- Arrival. The range compares read `totals_bin` straight from the SRAM
  controller's register. Every totals input now lands in a register with at
  most one LUT in front of it. The bin and the copied bounds are held offset
  by 512, so the compares are unsigned, and only the trigger waits for the
  REF_RANGE compare (one LUT behind the two chains). Values are captured by
  role whatever their bin, which the drain order allows (see the
  specification's detector section). The band power, which only the tail
  reads at least nine cycles after the end beat, runs two cycles behind the
  capture from registered noise-rise compares.
- Cross magnitude. The sign for the magnitude chain came from a LUT on the
  chain's carry input. Cross sums now take one more register stage, so the
  sign leaves a flip-flop. A band's last cross sum comes at least two values
  before its reference value, and a simulation assertion checks that no cross
  sum is captured in the cycle the lanes start.
- Lane accumulator. Two adders with a three-way select behind them became one
  AND-OR level ahead of one adder, with the selects decoded a stage early.
  The lane's control word is a register decoded from the present step, in
  place of the step increment feeding the program decode.
- Divider. The start pulse clears the remainder and the subtract flag as
  their synchronous reset, and a registered `stepping` enable replaces the
  start, loading and busy select, so the step's sign reaches the flag through
  one LUT. The carry-select split moved from 57/57 to 51/63, because the low
  carry still has to reach the 63 selects of the high half.
- Tail. `divide_for_ratio`, `pim_allowed`, `window_counted`, `floor_exists`
  and the scan length are registered ahead of their use from the window record
  and the settings (per-bank zero tests of FLOOR and FLOOR_TRACK). The history
  takes its address and data every cycle from a `clearing` flag, so only its
  write strobe depends on the state. The scan counts from its length less one
  down to -1 and stops on the sign, and its minimum starts at all ones. The
  serial multiplier's product is cleared by the go pulse instead of a
  first-step select.
- Tracked-floor memory. Its output left the block RAM 4.26 ns after the clock.
  It is now two DP16KD with the output register, as `readout_buffer` has them,
  and `mk/det.mk` reads that file for the DP16KD declaration.

## Results

`make det-ooc BUILD=build/det-timing` and the same with `DET_SEED=2`, working
tree after dda0442, 2026-12-21 between 13:23 and 13:31 UTC. The target now
keeps one log and report per seed. The dda0442 rows are the same command on the
unchanged tree at 12:38 UTC (seed 2 by hand on its netlist).

| tree | seed | Fmax clk, MHz | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| dda0442 | 1 | 187.58 | 2,755 | 698 | 4,355 | 3,208 | 4 | 2 |
| dda0442 | 2 | 158.98 | 2,755 | 698 | 4,355 | 3,208 | 4 | 2 |
| working tree after dda0442 | 1 | 194.10 | 2,765 | 666 | 4,287 | 3,304 | 4 | 2 |
| working tree after dda0442 | 2 | 197.63 | 2,765 | 666 | 4,287 | 3,304 | 4 | 2 |

The runs that led there, each with the nextpnr command of the make target on
the netlist of that step (a dash where a seed was not run):

| change | seed 1 | seed 2 | next limit |
|---|---|---|---|
| dda0442 | 187.58 | 158.98 | state decode into the history data and into `divide_for_ratio` |
| arrival registers, captures by role, tail terms registered, scan and multiplier without first-step cases, divider start as reset, accumulator operand select | 180.70 | - | signed REF_RANGE compares, three LUTs into the trigger |
| offset (unsigned) compares, trigger with a synchronous reset | 178.64 | - | lane step increment into the program decode |
| lane control decoded from the present step | 186.36 | 179.57 | memory output (seed 1), magnitude carry input behind a LUT (seed 2) |
| cross magnitude a stage later | 193.72 | 189.86 | memory output (seed 1), divider low chain and its carry fanout (seed 2) |
| memory output register, divider split 45/69 | 170.39 | 194.40 | bank select and 32-bit zero test into `floor_exists` (seed 1), divider high chain (seed 2) |
| per-bank zero tests | 199.92 | 188.50 | the 69-bit high chain of the divider on both |
| divider split 51/63 (kept) | 194.10 | 197.63 | see below |

The kept netlist ends in the divider's low chain and its carry fanout
(seed 1) and in the REF_RANGE width into the tail multiplier's operand
(seed 2), neither with more than one LUT behind a chain:

```
working tree, seed 1, 194.10 MHz
Info:   clk-to-q  0.40  0.40 Source u_lane1.u_divider.subtract_TRELLIS_FF_Q.Q
Info:    routing  1.10  1.50 Net u_lane1.u_divider.subtract (55,68) -> (50,66)
Info:    routing  1.27  4.85 Net u_lane1.u_divider.u_high.g_cell[0].u_cell_S1[1] (56,66) -> (60,71)
Info:      setup  0.00  5.15 Source u_lane1.u_divider.remainder_TRELLIS_FF_Q_91.DI
```

## Checks on the same tree

- `make det-test BUILD=build/det-timing` (4 min 29 s) passes: both seeds with
  no mismatch in 3,450 decisions and 6,147 history words each, the three
  negative checks caught, the event and totals-path benches and their faults,
  and the carry-chain proofs for the new widths (52 and 63 bits, INIT A55A).
  The longest decision latency is 1,315 cycles after the end beat (seed 1) and
  1,307 (seed 2).
- Cycle-exactness was checked with a testbench that is not kept in the
  repository: the dda0442 `detectors` (modules renamed) and the working tree
  side by side in `tb_detectors`, on the stimulus of `make det-test`, comparing
  every output in every dsp_clk cycle and every history read. Seeds 1 and 2 gave
  no difference over 2,898,653 and 3,046,427 cycles. The bench was seen to
  fail on a copy whose flush lasts one cycle longer (32 strobe and value
  differences with `--quick`, seed 1), which the comparison of `make
  det-test` passes, because it checks values and not cycles.
- `make tb-run BUILD=build/det-timing TB_JOBS=4` (35 min, with other units'
  uncommitted changes in the tree) passes all 12 top-level cases.
- The DP16KD pair was simulated against the inferred memory with
  `tests/tb/DP16KD.v` (Icarus, 19,995 random reads with writes): no mismatch.
  The same bench with the data bits shifted by two in the write port failed
  on every read. This bench is not kept either.

The scan minimum's load enable still has one LUT behind its 32-bit compare,
as before (the first-entry term is gone, not the level), so its run-10 figure
of 7.88 ns on seed 1 may remain. Not checked here: seeds 3 and 4, the heap placer, the wrapper `detectors`
placed as a whole, a gate-level run of the detector benches, and the full
device, which was not placed with these changes. The 190 MHz figure is read
from the reports: `make det-ooc` still fails only below the unit's 167 MHz
target.

## A start beat while streaming (cf1751e)

A band that streams now takes a start beat as it does in S_IDLE. `make
det-ooc` on the working tree committed as cf1751e, seed 1: 200.48 MHz against
167, 4,161 TRELLIS_COMB, 3,304 TRELLIS_FF, 4 DP16KD and 2 MULT18X18D (yosys
2,639 LUT4 and 666 CCU2C). Seeds 2 to 4 were not run.
