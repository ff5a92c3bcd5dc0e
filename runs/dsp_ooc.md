# DSP datapath units, out-of-context timing

We time the five dsp_clk units of rtl/dsp alone so that their margin is known
before the whole image is placed. dsp_clk is 125 MHz and every unit is
constrained a third above it, at 167 MHz. Each is synthesized with `synth_ecp5`
(yosys 0.69) and placed and routed with nextpnr-ecp5 0.11.1 on the working tree
(no commit exists yet) on 2026-12-20. The final figures below are from 15:07 to
15:15 UTC.

```
make dsp-ooc
yosys -p "read_slang rtl/gomera_pkg.sv rtl/dsp/<unit>.sv --top <unit>; synth_ecp5 -top <unit> -nowidelut -json build/dsp/ooc/<unit>.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 167 --seed 1 \
  --json build/dsp/ooc/<unit>.json --report build/dsp/ooc/<unit>.report.json --log build/dsp/ooc/<unit>.pnr.log
```

Seeds 2 and 3 were run by hand with the same command and netlist. pim_synth
reads rtl/gen/nco.hex, so yosys runs from the repository root.

## Results

| unit | Fmax MHz, seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| welch_accumulator (receive kind) | 172.21 | 170.82 | 168.61 | 550 | 162 | 1781 | 18 | 6 |
| segmenter | 191.28 | 191.20 | 194.36 | 56 | 15 | 445 | 12 | 0 |
| pim_synth | 171.53 | 171.88 | 169.18 | 535 | 317 | 2862 | 3 | 6 |
| frame_timing | 222.27 | 217.06 | 226.19 | 128 | 58 | 808 | 0 | 0 |
| drain_sequencer | 191.24 | 188.18 | 182.32 | 1134 | 39 | 1037 | 0 | 0 |

LUT4, CCU2C and FF are the yosys counts. The drain sequencer also uses 44
TRELLIS_DPR16X4 for its drain queue. The reference kind of the accumulator was
not timed separately; it is the receive kind with one value instead of three.

The accumulator and pim_synth are the tightest units. Their limits are the block
RAM clock-to-out into its fabric register, and the multipliers, which yosys maps
to MULT18X18D without the cell's own input or output registers:

```
welch_accumulator, seed 1
Info:   clk-to-q  4.26  4.26 Source g_half[0].g_value[2].memory.0.2.DOB12
Info:    routing  1.54  5.81 Net g_half[0].g_value[2].read_data[48] (53,22) -> (53,5)
pim_synth, seed 1
Info:   clk-to-q  0.40  0.40 Source cross_operand_im_TRELLIS_FF_Q_12.Q
Info:    routing  1.24  1.63 Net cross_operand_im[12] (52,6) -> (53,10)
Info:      logic  3.07  4.70 Source cross_operand_im_MULT18X18D_B9.P32
Info:    routing  1.13  5.83 Net cross_operand_im_MULT18X18D_B9_P9[32] (53,10) -> (53,5)
```

Neither path has logic left to pipeline, so their margin depends on the
registers being placed next to the RAM and multiplier columns. The read-add-write
loop itself is not critical: the 54-bit add is split into two 27-bit stages.
The accumulator also carries two transport stages on each input (TRANSPORT = 2)
for the run from the FFT engines.

## Fixes on the way

| unit | first run | cause | fix | after |
|---|---|---|---|---|
| welch_accumulator | 138.24 | block RAM clock-to-out (4.26 ns) into the half select | fabric register on every RAM output | 172.68 |
| welch_accumulator | 172.68 | multiplier path, unchanged | `no_rw_check` on the sum RAMs | 167.81 |
| segmenter | 165.56 | block RAM output into the flush zero select | fabric register on every RAM output | 180.38 |
| segmenter | 180.38 | read-during-write bypass LUT after the ring RAMs | `no_rw_check` on the ring RAMs | 191.28 |
| pim_synth | 146.18 | phase select in front of the multipliers | operands registered after the select | 162.97 |
| pim_synth | 162.97 | read-during-write bypass LUT after the delay line RAM | `no_rw_check` on the RAM | 171.53 |
| frame_timing | 111.06 | frame and window compares in front of the settings bank enable | registered end flags beside the counters | 164.77 |
| frame_timing | 164.77 | frame length mux and subtract in front of the sample counter | length less one kept in registers | 211.64 |
| drain_sequencer | 160.41 | 756-bit value shift register enable | value index into a 14:1 select | 131.87 |
| drain_sequencer | 131.87 | queue full compare feeding the owed counters | registered queue count and flags | 160.85 |
| drain_sequencer | 160.85 | overrun serial compare into the trailer word | registered compare | 183.96 |
| welch_accumulator | 167.81 | transport stages added, then read enable and address select into the spread RAM address pins (157.80) | read address registered, one more stage before the add | 172.21 |

yosys inserts a read-during-write bypass whenever a RAM read and write could
meet on one address. `no_rw_check` removes it on the three RAM groups where a
used read never meets a write. This is checked by assertions in the unit
testbenches: the segmenter checks that no unread ring address is written, the
accumulator that no bin is read while its sum is in flight, and pim_synth that
the delay line is not read and written in one cycle. After this change the
accumulator's seed 1 result moved from 172.68 to 167.81 MHz with the same
multiplier path, which we take as placement noise.

## Not checked

- Hold time was not checked.
- Only seeds 1 to 3 were run, and only at 167 MHz.
- Timing in the placed image, with the floorplan regions, is not covered by these runs.

## Register reduction in pim_synth and welch_accumulator

The whole image did not fit the device (94% of the flip-flops), so the two
largest DSP units were cut down with every output kept bit-exact. The runs below
are on the working tree on top of commit 868aa6f, with yosys 0.69 and
nextpnr-ecp5 0.11.1, seeds 1 and 2, static placer:

```
make dsp-ooc DSP_BUILD=build/dsp/final3 DSP_OOC_SEED=1
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/gomera_pkg.sv rtl/common/mult18_reg.sv \
  rtl/dsp/<unit>.sv --top <unit>; synth_ecp5 -top <unit> -nowidelut -json <unit>.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 167 --seed <1|2> --placer static \
  --json <unit>.json --report <unit>.report.json --log <unit>.pnr.log
```

The "before" figures are the same commands on the unchanged RTL of 868aa6f
(without the cell library and wrapper, which that RTL does not use). The
reference kind of the accumulator was synthesized only (`-G REFERENCE=1`).
`dsp-ooc` now places with `--placer static` and takes its seed from
DSP_OOC_SEED, so its figures match the full-image flow.

What changed:

- pim_synth delays the two receive streams and the low eight control bits in
  one 32-entry block RAM ring (72 bits, two DP16KD) instead of a 21-stage
  register pipe. Its pointers run free without a reset, so the delay is the
  same through a reset. The ring control bits are cleared for 21 cycles after
  a reset, matching the flags. Only the valid, frame, frame end and bank flags,
  and control bits above the eighth, stay in registers.
- All twelve multipliers use mult18_reg, so their operand and product
  registers are the MULT18X18D input, pipeline and output registers. In the
  accumulator the pipeline register replaces the pair-sum stage, and the sums
  are formed straight into the stage that meets the read data.
- The real and imaginary cross terms of pim_synth share one sum, rounding
  and saturation path, a cycle apart.
- The accumulator carries the reference valid, index and tag only for the
  checks, so synthesis drops them. The reference kind carries no reference
  values and builds only its two multipliers.

| unit | FF | LUT4 | CCU2C | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| pim_synth, before | 2862 | 535 | 317 | 3 | 6 | 151.63 (fail) | 171.23 |
| pim_synth, after | 1041 | 553 | 295 | 5 | 6 | 176.34 | 189.57 |
| welch_accumulator receive, before | 1811 | 550 | 162 | 18 | 6 | 173.13 | 168.98 |
| welch_accumulator receive, after | 1384 | 550 | 162 | 18 | 6 | 194.14 | 180.57 |
| welch_accumulator reference, before | 791 | 307 | 68 | 6 | 2 | not placed | not placed |
| welch_accumulator reference, after | 646 | 307 | 68 | 6 | 2 | not placed | not placed |

FF, LUT4 and CCU2C are the yosys counts. nextpnr reports 1267 TRELLIS_COMB for
pim_synth before and 1241 after, and 924 for the accumulator in both.
With two synthesizers, four receive and two reference accumulators, the image
should lose about 5,500 flip-flops and gain four DP16KD. The top level passes
nine control bits, so the ninth stays in a 21-stage register pipe in band A.

Seed 1 of the unchanged pim_synth failed at 151.63 MHz on the combinational
multiplier, which the earlier runs above did not see with the default placer:

```
Info:   clk-to-q  0.40  0.40 Source table_operand_1_TRELLIS_FF_Q_10.Q
Info:      logic  3.07  4.81 Source table_operand_1_MULT18X18D_B9.P24
Info:    routing  1.78  6.59 Net table_operand_1_MULT18X18D_B9_P9[24] (92,10) -> (92,24)
```

With the registers inside the multiplier, pim_synth is limited by the
rounding of the square, which now starts at the multiplier output register,
and the accumulator by the block RAM clock-to-out into its fabric register:

```
pim_synth, seed 1
Info:   clk-to-q  0.58  0.58 Source u_square_0.u_mult.P12
Info:    routing  1.02  1.59 Net square_0[12] (87,58) -> (87,59)
Info:      setup  0.00  5.67 Source square_im_q_TRELLIS_FF_Q_18.DI
welch_accumulator, seed 1
Info:      setup  0.00  5.15 Source g_half[0].g_value[2].read_hold_TRELLIS_FF_Q_51.M
```

The same seed-1 run of `dsp-ooc` gave segmenter 194.17, frame_timing 198.49
and drain_sequencer 176.96 MHz, all unchanged RTL. An earlier pim_synth netlist
of this round, which differed only in how the ring read pointer was started,
reached 188.57 and 182.55 MHz, so the pim_synth figures move by about 10 MHz
with placement.

Not checked in this round:

- Hold time, seeds other than 1 and 2, and the placed image.
- The reset clearing of the ring control bits is not reached by the unit
  testbench, which resets only at the start. It was compared against the
  previous RTL in a throwaway two-instance testbench with 143 mid-traffic
  resets, which is not part of the repository.

## Registered accumulator inputs in drain_sequencer

The full-size place and route of commit bc92198 reached 106 to 110 MHz on
dsp_clk on three seeds, and every seed failed through the same path. It started at the `finished_half` register of accumulator 0, ran
about 2 ns across the device to the drain sequencer, selected the finished
half of six FFT saturation counts, added them in a 14-cell carry chain and
ended at the write data of the drain queue (LUT RAM). On seed 4 of that run
the path took 9.13 ns, of which 6.63 ns was routing.

The sequencer now registers everything the accumulators send (`swap`,
`finished_half`, both segment counts, the twelve saturation counts and
`write_conflict`) in a first stage with only the reset gate in front. A second stage
selects the finished half, sums the saturation counts in pairs and ORs the
conflict flags. The queue entry takes the sum of the three registered pairs
and keeps it at 19 bits, and the trailer limits it to 16 bits as before.

- The close is pushed into the queue two cycles later than before, so the
  header, the trailer, an `overrun` pulse for a dropped frame and the rise
  and fall of `drain_owed` all move two cycles later. Port lists and the
  drain stream format are unchanged.
- `write_conflict` takes the same two stages as the close. A conflict
  therefore still spoils the owed frames queued before the close it arrives
  with and never the frame that close pushes. A new case in
  `run_drain_sequencer.py` (a conflict in the cycle of a close) checks this.
- The accumulators see `drain_owed` two cycles later than before. The
  sequencer takes a conflict only while the half is owed in its own count, and
  a half is never written in the three cycles after its own close, so the
  result is the same. An assertion in `welch_accumulator` checks the second
  point.

All runs below used the working tree on top of commit bc92198 on 2026-12-20.
`make dsp-suite DSP_BUILD=build/dsp/drainfix_suite` passed, its negative checks
included, with the drain case at 27 drains, 387,126 words and 6 overrun
pulses. `make dsp-lint` passed. The new conflict case also passes on the
bc92198 sequencer, and it fails (7 overrun pulses, one trailer flagged) on a
copy that gives the conflict flags one stage more than the close. The new
accumulator assertion fired ("half 1 written in its swap cycle") on a copy
whose write enable took the half of the bin one stage ahead.

Seed 1 was run with `make dsp-ooc DSP_BUILD=build/dsp/drainfix_ooc
DSP_OOC_UNITS=drain_sequencer DSP_OOC_SEED=1`. The "before" column is the
bc92198 file, put through the same yosys and nextpnr commands by hand.
Seed 2 reused the new netlist with the same nextpnr command.

| drain_sequencer | bc92198 | working tree |
|---|---|---|
| Fmax MHz, seed 1 | 176.96 | 208.29 |
| Fmax MHz, seed 2 | not run | 183.52 |
| LUT4 | 1151 | 1082 |
| CCU2C | 39 | 66 |
| TRELLIS_FF | 1039 | 1369 |
| TRELLIS_DPR16X4 | 44 | 45 |

```
seed 1, working tree
Info:   clk-to-q  0.40  0.40 Source value_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  4.80 Source fifo_data_TRELLIS_FF_Q_63.DI
Info: 1.29 ns logic, 3.51 ns routing
seed 2, working tree
Info:      setup  0.29  5.45 Source bin_sums_TRELLIS_FF_Q_213.LSR
```

The unit's inputs are ports out of context, so this run cannot show the
distance from the accumulators. On both seeds the worst path lies in the
value multiplexer, as it did before the change. The queue write is not
reported on its own.

Not checked in this round:

- The placed image and its seeds. The top-level testbench, which compares the
  drain stream with the model, was not run.
- Hold time.
- `drain_sum` still enters the zeroing multiplexer in front of `bin_sums` in
  the cycle it arrives. That multiplexer is a LUT or a register reset, with no
  carry chain, and it was left as it is.

## dsp_clk paths of run 10 outside the engines and detectors

Run 10 (full-size place and route of 9ece50c, four seeds) left late dsp_clk
endpoints in the link FIFO slices, the drain sequencer, the synthesizer's
saturation count, frame timing, the carrier squares and the segmenter. The
arrivals below include clock-to-q and are read against the 8.0 ns period:

```
seed 4  8.78  u_dsp.g_slice[0].u_rx.out_data_TRELLIS_FF_Q_9.M
seed 2  8.51  u_dsp.u_segmenter.read_address_TRELLIS_FF_Q_2.DI
seed 2  8.10  u_dsp.u_drain.fifo_data_TRELLIS_FF_Q_5.DI
seed 2  7.99  u_dsp.g_band[0].u_synth.count_TRELLIS_FF_Q_6.DI
seed 2  7.96  u_dsp.u_drain.drain_owed_TRELLIS_FF_Q_11.M
seed 3  7.93  u_dsp.u_frame_timing.formed_control_TRELLIS_FF_Q_1.DI
seed 4  7.78  u_dsp.u_carriers.g_carrier[0].u_re.in_range_if_TRELLIS_FF_Q_1.DI
```

The receive FIFO's memory is block RAM, and yosys folds the FIFO's read
register into the DP16KD, so its output left the block RAM (about 4.2 ns
clock-to-out out of context) and crossed to the first slice near the aligner
through the slice's data select. In the run 10 netlist `rx_word` goes from
`u_rx_link.u_fifo.mem.0.0.DOA9` through one LUT4 into `out_data`. The other
paths were 4 to 5 LUT levels deep in front of registers that the placer pulls
towards distant users.

### Changes

- `async_fifo` has a new parameter `OUTPUT_REGISTERED` (default 0, the old
  behaviour). When set, the RAM word moves into a fabric register whose only
  input is the RAM, `rd_data` is taken from there one cycle later, and the
  FIFO holds one word more. `link_receiver` sets it, so both link FIFOs have the stage and
  the receive and transmit words still reach the aligner with the same delay.
  The join rules therefore see the same sequence as before, and `dsp_core` is
  unchanged.
- `drain_sequencer`: `drain_owed` is decoded from registered flags of the owed
  counts (zero, one, fifteen), a registered close-per-half and a registered
  trailer-per-half, instead of from the next count. The value word sent in
  VALUES comes from two look-ahead registers (the value now and the one after
  it), so the 14-way select of the bin sums ends on a register of its own.
- `pim_synth`: the saturation count adds a registered addend, wraps, and keeps
  a sticky carry that saturates the count as it is taken. The frame-end clear
  and the limit no longer sit on the carry chain.
- `segmenter`: the segment start and end come from `read_armed`, formed in
  the cycle before a write (samples are at least two cycles apart), and `free`
  is a register. The late frame controls now pass one LUT before the start.
- `round_clip`: the range tests are kept as nets of their own (4-bit group
  tests, then the full test), so abc builds them as trees.
- `frame_timing` is unchanged. A look-ahead of the start decision was tried
  and left the `formed_control` depth at 4 levels and moved the record fields
  from 4 to 5, so it was dropped.

Every unit is cycle-exact at its ports except the link FIFO, whose words leave
one cycle later on both links. Assertions check each look-ahead register
against the expression it replaces, from the first reset on: the owed flags,
the trailer flags and the value look-ahead in `drain_sequencer`, and `free`,
`segment_ending` and `read_start` in `segmenter`.

### Runs

All runs are on the working tree after dda0442, yosys 0.69 and nextpnr-ecp5
0.11.1, on 2026-12-21. The "before" column is dda0442 itself (a `git archive`
copy) put through the same commands.

```
make dsp-ooc BUILD=build/dsp-timing
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/gomera_pkg.sv rtl/common/mult18_reg.sv \
  rtl/fft/fft_carry_chain.sv rtl/dsp/csd_sum.sv rtl/dsp/round_clip.sv rtl/dsp/<unit>.sv --top <unit>; \
  synth_ecp5 -top <unit> -nowidelut -json <unit>.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 167 --seed 1 --placer static \
  --json <unit>.json --report <unit>.report.json --detailed-timing-report --log <unit>.pnr.log
yosys -p "read_slang rtl/gomera_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
  rtl/link/link_receiver.sv -G STREAMS=4; synth_ecp5 -top link_receiver -json link_receiver.json"
```

The levels are LUT4 levels on the worst path into the named registers in the
yosys netlist of the same run, with a carry cell counted as a quarter. The
arrival is the worst endpoint of the group in nextpnr's detailed net timing,
seed 1, out of context, so a path that starts at a unit input starts at 0 ns.

| path | run 10, ns | levels before | levels after | OOC before, ns | OOC after, ns |
|---|---|---|---|---|---|
| receive FIFO word to first register | 8.78 | DP16KD, 1 LUT4 | DP16KD, 0 (131 of 131 bits) | not timed (port) | 5.75, 5.60 (seeds 2, 3) |
| drain `fifo_data` (D pin) | 8.10 | 5 | 2 | 4.87 | 3.30 (reset pin) |
| drain `drain_owed` | 7.96 | 5 | 4 | 4.03 | 2.87 |
| drain `value_following` (new) | | | 5 | | 5.14 |
| synthesizer `count` | 7.99 | 4.75 | 3.25 | 5.03 | 3.22 |
| segmenter `read_address` | 8.51 (9ece50c) | 4 | 3 | 3.32 | 3.14 |
| segmenter `emit_count` (reset pin) | 7.30 | 5 | 3 | 4.31 | 3.29 |
| carrier `in_range_if` | 7.78 | 5 | 4 | 4.44 | 4.15 |
| frame timing `formed_control` | 7.93 | 4 | 4 (unchanged) | 3.60 | 3.60 |

| unit, seed 1 | Fmax MHz before | after |
|---|---|---|
| drain_sequencer | 205.21 | 194.70 |
| pim_synth | 192.79 | 191.61 |
| segmenter | 187.72 | 194.10 |
| pim_carriers | 203.33 | 199.72 |
| frame_timing | 236.13 | 236.13 |

The link receiver was timed with `make link-ooc BUILD=build/dsp-timing` (its
wrapper, 4 streams, sclk at 164 and dsp_clk at 167 MHz). Before the change
the FIFO word left through an output port and was not timed. It now ends on
`rd_data` inside the FIFO, and on seeds 2 and 3 that is the worst dsp_clk path:

```
seed 2
Info:   clk-to-q  4.26  4.26 Source u_receiver.u_fifo.mem.0.2.DOB14
Info:    routing  1.49  5.75 Net u_receiver.u_fifo.read_word[104] (53,22) -> (53,6)
Info:      setup  0.00  5.75 Source u_receiver.u_fifo.rd_data_TRELLIS_FF_Q_103.M
```

| link_receiver_ooc | dsp_clk MHz | sclk MHz |
|---|---|---|
| dda0442, seed 1 | 207.99 | 187.06 |
| working tree, seed 1 | 164.50 (fail) | 152.21 (fail) |
| working tree, seed 2 | 173.88 | 186.32 |
| working tree, seed 3 | 178.67 | 181.49 |

Seed 1 fails both clocks on paths into the block RAM that the change does not
touch: the read enable (`fetch` to `mem.0.3.CEB`, 6.08 ns, 2.02 ns of it one
route) and the write data (`lock_next` to `mem.0.3.DIB3`, 6.57 ns, 2.55 ns one
route). Out of context the control logic sits at rows 2 to 7 and the RAM at
row 22, and on seed 1 the RAM at the end of the path went to column 69
against 28 at dda0442. On seeds 2 and 3 the new register is placed at row 6
or 7 and not beside the RAM, because only wirelength pulls it there. The DP16KD's own output register would remove
the 4.1 to 4.3 ns clock-to-out, but yosys does not map a register into it, and
a hand-instantiated DP16KD was not tried.

The drain sequencer's worst path is now the new 14-way select, from
`value_ahead` through five LUTs into `value_following` (5.14 ns, 3.84 ns of
it routing). Its unit Fmax fell for that reason, although the paths that run
10 reported are shorter. The segmenter and the synthesizer are limited by
their block RAM clock-to-out, as before.

Tests, all with `BUILD=build/dsp-timing`:

- `make dsp-lint` and `make link-lint` pass.
- `make dsp-test` passes: the drain case at 27 drains, 387,126 words and 6
  overrun pulses as before, pim_synth configuration c at 70,546 clip events a
  frame (the count saturates), and the DSP chain with 129,042 words compared.
  `make dsp-test-negative` fails every check on its bad input, as it must.
- `make link-test` passes (9 bench runs, 3 Icarus runs, 50 planted faults
  caught), so `tb_link` and `tb_link_pair` run with the registered FIFO.
- `tb_fifo` has a parameter `OUTPUT_REGISTERED`, and the registered FIFO was
  built with `-GOUTPUT_REGISTERED=1` by hand (no make target): seeds 1 to 4,
  two of them with other read clocks, pass, and the faults `drop_word`,
  `read_in_reset` and `slow_writer` fail their checks. Icarus seed 3 passes.
  Commit cda0b9f added this build to `make link-test` as `tb_fifo_reg`
  (seeds 1 and 2 and the three faults).
- `make tb-run BUILD=build/dsp-timing TB_JOBS=4` passes all 12 runs (basic1,
  basic3, rxdrop, txdrop, regwrite and the seven domain resets, seed 1),
  bit-exact with the model, 2,388 s with the build. The bench was built from
  the whole working tree at about 13:05 UTC, so it also holds the other units'
  changes of that time. The comment in `async_fifo` was reworded after it.

### Not checked

- No full-size place and route was run on this tree, so the run 10 endpoints
  are not shown to have moved in the placed image.
- The DSP units were placed on seed 1 only, the link receiver on seeds 1 to
  3. Hold time was not checked.
- The `read_address` paths start at the segmenter's inputs, which come from
  the synthesizers' registers across the device. Out of context they start at
  0 ns, so the level count is the only evidence for them.
- The FIFO register is not held beside the block RAM by any constraint, and
  out of context it was placed 15 and 16 rows from it (seeds 2 and 3). In the
  placed image it may be pulled towards the slices in the same way, so the
  run 10 path is shorter by the select LUT but not shown to be under 6 ns.
- `make link-ooc` fails on its default seed 1 (above). It passed on
  dda0442 with the same seed, and it passes on seeds 2 and 3.

## Drain queue of 64 entries

The drain sequencer's queue grew from 16 to 64 entries (runs/drain_burst.md).
`make build/dsp/ooc/drain_sequencer.pnr.log`, seed 1, against 167 MHz:

| queue | memory | Fmax | TRELLIS_COMB | TRELLIS_RAMW |
|---|---|---|---|---|
| 64, inferred | one DP16KD, current entry in its read latch | 122.80 MHz | | |
| 64, `ram_style = "distributed"` (cf1751e) | LUT RAM | 186.57 MHz | 2,610 | 132 |

With the block RAM the worst path ran from the RAM's DOB (4.26 ns clock to
output) through the spoiled compare's carry chain into `entry_spoiled`, 8.14
ns. With LUT RAM the current entry is a register again. Only seed 1 was run.
