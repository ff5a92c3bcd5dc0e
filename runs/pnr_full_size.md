# Full-size place and route

All runs: nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static`,
constraints/gomera.lpf, no allow-fail or allow-unconstrained option, yosys 0.69
`synth_ecp5 -nowidelut`. Runs 1 to 3 were made from the working tree before the
commits named, with parts of the design still missing, so they are trial runs
on the way to the first committed full-size run.

## Run 1: one enable net for all six FFT engines

Working tree before cc57562, seed 1. The SRAM controller, host port and
detectors were not built yet and their pins were tied off.

The placer's estimate for dsp_clk was 67.2 MHz against 125 MHz. The netlist
showed why: every register of an FFT engine is enabled by the registered
`in_valid`, and synthesis merged the six identical enable registers and the
segmenter's six valid copies into one flip-flop.

    34426 u_dsp.g_engine[0].u_fft.ce      (fanout of one CE net)

The run was stopped during routing. Fix (cc57562, de5130e): each engine keeps
sixteen copies of its enable register under `keep`, one per stage group, and
each stream reaches its engine through two kept register stages of its own.

## Run 2: the aligner between the two link FIFOs

Working tree at de5130e, seed 1, same tie-offs. Routed.

| clock | run 2 | target |
|---|---|---|
| dsp_clk | 80.11 MHz | 125 MHz |
| rx_sclk | 162.23 MHz | 122.88 MHz |
| tx_sclk | 232.29 MHz | 122.88 MHz |
| eth_tx_clk | 654.88 MHz | 125 MHz |

Utilization was 53,814 TRELLIS_COMB, 58,028 FF, 162 DP16KD and 148 MULT18X18D.
The worst dsp_clk path started at the DSP reset, ran through the receive FIFO's
read side at tile (9,32) on the left edge, the aligner's pop logic, and the
transmit FIFO's read side at (106,25) on the right edge:

    routing  3.51  Net dsp_rst (52,6) -> (9,32)
    routing  4.21  Net tx_joined_LUT4_B_Z_LUT4_Z_1_C[1] (9,32) -> (106,25)
    1.76 ns logic, 10.72 ns routing

Only a few hundred endpoints had negative slack (slack histogram, worst bin
-4.5 ns to -2.3 ns). The routed crossings were all inside their bounds
(scripts/flow/cdc_check.py, worst rx_sclk to dsp_clk 4.61 ns against 8 ns).

Fix (73daf57): two register slices on each link FIFO's read port before the
aligner, a reset register of its own for each unit of the DSP core, a copy of
the scaling schedules per engine and a drain-address register per accumulator.

![placement, run 2 seed 1](img/pnr_run2_seed1.png)

Each colour is one block of the hierarchy; the six large regions are the FFT
engines.

## Run 3: the whole image without detectors, seeds 1 and 2

Working tree at 73daf57 (SRAM controller and host port in, the register
file's detector ports in progress and unconnected, detectors not built),
seeds 1 and 2 side by side. Both routed; placement took 1,026 s and 847 s,
routing 4,320 s and 3,144 s.

| clock | seed 1 | seed 2 | target |
|---|---|---|---|
| dsp_clk | 71.83 MHz | 69.24 MHz | 125 MHz |
| sram_pll_clk | 109.47 MHz | 117.86 MHz | 150 MHz |
| eth_tx_clk | 74.02 MHz | 83.33 MHz | 125 MHz |
| eth_rxc | 167.20 MHz | 170.85 MHz | 125 MHz |
| rx_sclk | 192.01 MHz | 141.46 MHz | 122.88 MHz |
| tx_sclk | 164.96 MHz | 209.38 MHz | 122.88 MHz |
| sram_fb_clk | 625.78 MHz | 315.86 MHz | 150 MHz |
| ref_clk | 295.77 MHz | 311.62 MHz | 25 MHz |

Utilization (seed 1): 61,751 of 83,640 TRELLIS_COMB (73%), 65,958 FF (78%),
165 of 208 DP16KD, 148 of 156 MULT18X18D (94%), 116 I/O. nextpnr reports no
hold figures for this architecture, so hold is not checked here. Every routed
clock crossing is inside its bound (`scripts/flow/cdc_check.py`, seed 2:
worst dsp_clk to sram_pll_clk 5.33 ns against 6.67 ns, rx_sclk to dsp_clk
4.81 ns against 8 ns).

What limits each missed clock (seed 1):

- dsp_clk: a twiddle multiplier of engine 1, stage 1 was placed at (69,10)
  while its operand register sat at (5,67) and its result register at
  (22,57). With 94% of the multipliers in use the placer takes any free
  multiplier, and 10.5 of the 13.9 ns are routing.

      routing  5.98  Net ...g_stage[1].u_twiddle.im_for_sin[7] (5,67) -> (69,10)
      logic    3.07  ...sin_for_im_MULT18X18D_B9.P14
      routing  4.48  (69,10) -> (22,57)

- sram_pll_clk: the SRAM domain's reset net runs 5.76 ns from (73,15) to the
  snapshot FIFO at (5,78) and then through four LUTs of its read side.
- eth_tx_clk: the host transmitter's cells were spread from (110,72) to
  (23,23); one path leaves and returns across the device (12.3 ns routing).

![placement, run 3 seed 1](img/pnr_run3_seed1.png)

Fixes taken after this run: the register bus and the SRAM host read port are
registered once each way (d8ef2e7). Not yet done, and needed: floorplan
regions that hold each FFT engine and its accumulator beside one multiplier
and block RAM row, as the plan asks, reset copies in the SRAM and host
domains like those of the DSP core, and fewer flip-flops (the FFT engines
register every product twice, 730 flip-flops each, to pass out of context on
four seeds).

## Run 4: the whole image, four seeds

Commit d8ef2e7, `make full-pnr SEEDS="1 2 3 4"`, started 17:29 UTC. With the
detectors in, synthesis gives 44,744 LUT4, 11,091 CCU2C, 78,902 FF (94% of
the device), 169 DP16KD and 152 MULT18X18D (97%). The static placer had not
finished strict legalisation of 94,604 cells on any seed after 45 minutes.
A fifth run of seed 1 with the default HeAP placer was started at 18:01 UTC.
None of the five finished placement. The static placer's log stopped at
"Strict legalising 94604 cells..." at 17:35 UTC on all four seeds, and the
HeAP run's log stopped at the start of its main analytical placer at
18:01 UTC; all five were stopped at 18:40 UTC with no further output.

A count of the netlist (build/flow/gomera.json of this run) explains it. The
78,902 flip-flops fall into 1,088 control sets (clock, LSR, CE), and an ECP5
slice holds two flip-flops of one control set, so they need at least 39,728
of the device's 41,820 slices before any LUT is placed; the 73,736 LUT cells
need another 36,868 slice halves' worth of room in the same slices. Run 3 had
65,958 flip-flops and placed in 17 minutes.

So the whole image does not fit as built. The flip-flop count has to come
down first, by about 10,000, before floorplan regions can be tried:

| unit | flip-flops (d8ef2e7) | where they go |
|---|---|---|
| FFT engines, 6 | 6 x 6,800 | a second register on every twiddle product (730 each), pipeline registers of short delays |
| detectors, 2 | 2 x 4,918 | operand and divider registers of the 114-bit coherence path |
| PIM synthesizers, 2 | 2 x 2,800 | the receive streams' matching delay in registers |

The fix (061534b) moved the multiplier registers into the MULT18X18D cells
and cut the FFT, PIM and detector logic, as listed in runs/fft_ooc.md,
runs/dsp_ooc.md and runs/det_ooc.md.

## Run 5: trial placements of the smaller image

Working tree at 061534b without its detector change, seeds side by side,
started at 19:39 UTC. Synthesis gave 58,770 FF (70%), 66,794 TRELLIS_COMB
(80%), 179 DP16KD and 152 MULT18X18D. None of the placements finished:

| seed | placer | floorplan | outcome |
|---|---|---|---|
| 1 | static | none | still in "Strict legalising 69540 cells" after 55 minutes, stopped |
| 3 | static | every engine and accumulator cell in a box | the same, stopped |
| 2 | HeAP | every engine and accumulator cell in a box | "Unable to find legal placement for cell ... after 10001 attempts" |
| 2 | HeAP | multipliers only | the same error, on a cell without a region |
| 2, 4 | HeAP, no attempt limit | multipliers only, none | no output after 25 minutes in the main analytical placer, stopped |

HeAP's limit of tries per cell is the square of the cell count over a
divisor, computed in a 32-bit int. Above 46,341 cells it overflows and falls
back to 10,000 tries, so `--placer-heap-cell-placement-timeout 0` (no limit)
is now passed with HeAP.

The static placer's legaliser places each LUT and flip-flop pair at a random
free spot near its solved position and keeps it only where the slice and
tile rules hold. In nextpnr-ecp5 all flip-flops of a tile (eight) share one
clock and one LSR net, and the two of a slice share one clock enable. A
count of the netlist showed 679 distinct (clock, LSR) pairs against 349 in
the netlist of run 3, which placed. 354 of them came from the FFT
butterflies, whose clip loaded -LIMIT through the output register's
synchronous reset, so each 18-bit word had an LSR net of its own and 4,542
flip-flops sat in groups of 32 or fewer. Every such group claims whole tiles
and leaves the rest of their flip-flop places to nobody.

Fix: the butterflies form -LIMIT inside the carry chain that already halves
and clips (fft_halve_clip), which costs no LUT per bit, and the unchained
limit tests the scaled case first so that no branch loads a constant. An
engine now has 37 LSR nets instead of about 70.

## Run 6: the whole image placed and routed, four seeds

Commit bc92198, `make full-pnr SEEDS="1 2 3 4"`: static placer, the
multiplier floorplan of scripts/flow/floorplan.py, router1, started at
20:52 UTC. Every seed placed and routed. Seeds 2 to 4 finished after about
38 minutes, seed 1 after 56 (its router took 2,371 s).

Utilization (every seed): 57,427 of 83,640 TRELLIS_COMB (69%), 54,890 FF
(66%), 420 TRELLIS_RAMW, 178 of 208 DP16KD, 152 of 156 MULT18X18D, 116 I/O.
The netlist has 465 distinct (clock, LSR) pairs.

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target |
|---|---|---|---|---|---|
| dsp_clk | 99.53 | 106.26 | 107.42 | 109.57 | 125 |
| eth_tx_clk | 92.13 | 80.33 | 74.95 | 92.15 | 125 |
| sram_pll_clk | 145.33 | 141.44 | 129.62 | 157.23 | 150 |
| eth_rxc | 200.00 | 202.80 | 202.06 | 174.09 | 125 |
| rx_sclk | 177.37 | 175.93 | 168.69 | 162.23 | 122.88 |
| tx_sclk | 222.57 | 202.51 | 208.46 | 177.43 | 122.88 |
| sram_fb_clk | 250.88 | 248.26 | 246.43 | 281.77 | 150 |
| ref_clk | 303.58 | 283.29 | 299.49 | 326.16 | 25 |

All figures in MHz. dsp_clk misses by 12% to 20%, eth_tx_clk by 26% to 40%
and sram_pll_clk by 3% to 14% (met on seed 4). nextpnr reports no hold
figures for this architecture, so hold is not checked. Every routed clock
crossing is inside its bound on every seed (scripts/flow/cdc_check.py; the
worst is rx_sclk to dsp_clk, 3.94 ns against 8 ns on seed 4).

What limits each missed clock:

- dsp_clk, seeds 2 to 4: a closing accumulator's finished_half flag runs
  straight into the drain sequencer's queue write through five LUTs and a
  carry chain. Seed 4, 9.13 ns with 6.63 ns routing:

      clk-to-q  0.40  u_dsp.g_accumulator[0].u_accumulator.finished_half
      routing   2.06  u_dsp.finished_half[0] (65,20) -> (69,37)
      ...       u_dsp.u_drain.queue_memory (LUT RAM write data)

- dsp_clk, seed 1: the window start decision in frame timing, taken from
  the aligner's output, loads a whole settings bank whose registers sit next
  to their users (10.05 ns, 9.11 ns routing; new_window alone 3.75 ns from
  (93,65) to (32,44)).
- eth_tx_clk, every seed: the registered bus write data runs through the
  register file's write decode (access_error, the read mux) into the pending
  settings and transfer registers, which are spread as widely as the bank
  registers (seed 3, 13.34 ns with 10.28 ns routing).
- sram_pll_clk: the snapshot request loop from snap_pending or snap_start
  through the synchronized arm's logic back into snap_pending, three to four
  LUTs across 20 tiles (seed 3, 7.72 ns with 5.88 ns routing).

![placement, run 6 seed 1](img/pnr_run6_seed1.png)

Each colour is one block of the hierarchy. The six engines sit in the
halves of their multiplier rows (purple, green and orange on the left,
yellow, red and blue on the right) and the detectors on the right.

Fixes taken after this run: the drain sequencer registers every signal from
the accumulators and builds its queue entry from registers, the register
file passes each access through request, check and write stages (ack five
cycles after req at the host port), the SRAM engine decides the snapshot
request from registered terms, and frame timing gets its aligner input and
link status through one register stage of its own.

## Run 7: the registered paths, four seeds

Commit c76d89d, `make full-pnr SEEDS="1 2 3 4"` with the same options as
run 6, started at 21:59 UTC. Synthesis gave 29,892 LUT4, 10,344 CCU2C,
55,694 FF, 178 DP16KD and 152 MULT18X18D; after packing 57,442
TRELLIS_COMB (69%) and 55,694 FF (67%). Seeds 1 to 3 placed and routed
(placement 12 to 14 minutes, router1 1,911 to 2,090 s). Seed 4 placed, and
its router was still working on its last 12 arcs after 40 minutes, with
930 s per batch, when this record was written.

| clock | seed 1 | seed 2 | seed 3 | target |
|---|---|---|---|---|
| dsp_clk | 103.51 | 104.20 | 107.41 | 125 |
| eth_tx_clk | 126.65 | 128.77 | 119.92 | 125 |
| sram_pll_clk | 184.81 | 184.74 | 181.23 | 150 |
| eth_rxc | 221.19 | 223.91 | 241.90 | 125 |
| rx_sclk | 172.89 | 192.86 | 158.81 | 122.88 |
| tx_sclk | 190.51 | 194.36 | 207.04 | 122.88 |
| sram_fb_clk | 286.20 | 235.79 | 214.92 | 150 |
| ref_clk | 277.16 | 308.45 | 335.68 | 25 |

Against run 6, sram_pll_clk now passes on every seed with 21% or more to
spare, and eth_tx_clk passes on seeds 1 and 2 and misses by 4% on seed 3.
dsp_clk still misses by 14% to 17%. Every routed clock crossing is inside
its bound (scripts/flow/cdc_check.py; worst rx_sclk to dsp_clk, 4.46 ns
against 8 ns on seed 3). nextpnr reports no hold figures.

The worst dsp_clk path differs on each seed now:

- seed 1: a detector lane's multiplier was placed at (63,10), on a free
  multiplier site of the top row, while its adder sits at (102,93). The
  product crosses the device (6.34 ns of 9.66 ns). The floorplan binds only
  the engines' and accumulators' multipliers, so the PIM synthesizers' and
  detectors' 16 take whichever of the 20 free sites are left.
- seed 2: the SRAM drain FIFO's full flag (its write side sits beside the
  FIFO memory at the bottom left) gates the drain sequencer's output
  register near the middle (3.00 ns of 9.60 ns in one net).
- seed 3: the window start in frame timing still loads a whole settings
  bank, 952 enables spread over the device (new_window, 4.03 ns of 9.31
  ns), although the decision now starts from registers.

The worst eth_tx_clk path of seed 3 runs from the host reset through the
transmitter's frame pick (eth_tx_rst 2.30 ns, 7.90 ns in all).

![placement, run 7 seed 1](img/pnr_run7_seed1.png)

The engines again sit in the halves of their multiplier rows (purple, red
and orange on the left, green, yellow and blue on the right).

Next steps, not taken: bind the PIM synthesizers' multipliers to the free
sites of the middle row and the detectors' to the bottom row in the
floorplan script, put a register slice between the drain sequencer and the
SRAM drain FIFO, and load a settings bank from a registered strobe with
frame timing's outputs delayed by one cycle to match.

The floorplan script's own check was seen to fail on a netlist without
engines: nextpnr stopped with "RuntimeError: floorplan: a region holds no
multiplier" (a one-multiplier test design, build/scratch/multtest).

## Run 8: the FFT's read-ahead Hann ROM and carry chains off the minimum test, four seeds

Commit 365c468 (RTL of c13447d), `make full-pnr SEEDS="1 2 3 4"` with the
options of run 7, started at 00:10 UTC on a machine loaded by unit runs
(load average 15 to 25), so router1 took 1,956 to 3,074 s. All four seeds
placed and routed. Packing gave 57,623 TRELLIS_COMB (69%) and 55,796
TRELLIS_FF (67%), 178 DP16KD and 152 MULT18X18D.

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target |
|---|---|---|---|---|---|
| dsp_clk | 100.70 | 113.75 | 118.16 | 102.56 | 125 |
| eth_tx_clk | 106.32 | 133.23 | 123.89 | 127.19 | 125 |
| sram_pll_clk | 170.50 | 185.98 | 187.16 | 175.44 | 150 |

The link, Ethernet receive, SRAM feedback and reference clocks pass on every
seed. Every routed crossing is inside its bound (scripts/flow/cdc_check.py;
worst dsp_clk to sram_pll_clk, 4.08 ns against 6.67 ns on seed 1). nextpnr
printed no hold lines.

The worst dsp_clk path is the same on all four seeds: the window start in
frame timing (new_window) loads the settings bank, whose clock enables are
spread over the device. On seed 2 it is 8.79 ns, of which 2.37 ns and
3.77 ns are the two routed legs of new_window:

    routing 2.37 u_frame_timing.new_window_LUT4_Z.F [55, 54] -> new_window_LUT4_D_1.D [98, 63]
    routing 3.77 u_frame_timing.new_window_LUT4_D_1.F [98, 63] -> bank_settings_TRELLIS_FF_Q_408.CE [28, 52]

The worst eth_tx_clk path of seed 1 is again the host reset into the
transmitter's frame pick (eth_tx_rst 3.75 ns, 9.41 ns in all). On seeds 2
and 3 it is the register file's check stage.

![placement, run 8 seed 1](img/pnr_run8_seed1.png)

The FFT change of c13447d did not move the limit, because the settings-bank
load now limits every seed. Fix taken next: the bank is loaded from a
registered strobe with frame timing's outputs delayed one cycle, and the host
transmitter's reset copy is registered near its user.

## Run 9: the PIM reference at 122.88 MS/s, the window in the segmenter, every multiplier bound

Working tree of 02:25 UTC, `make full-pnr SEEDS="1 2 3 4"` with the options
of run 8 and the rewritten floorplan script, which binds all 150
multipliers to their row halves. Its RTL differs from commit 5dda4e2 only in
the register file's snapshot arming check, the PHY reset counter's load
value and comments. Synthesis gave 30,152 LUT4, 12,132 CCU2C, 62,615 FF,
189 DP16KD and 150 MULT18X18D; after packing 62,023 TRELLIS_COMB (74%),
62,516 TRELLIS_FF (74%) and 101 I/O logic cells. The machine was loaded by
unit runs throughout. Placement legalised with every multiplier bound, on
all four seeds. The four seeds routed in 5,366, 8,047, 9,456 and 10,757 s
of router1.

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target |
|---|---|---|---|---|---|
| dsp_clk | 99.47 | 96.12 | 102.50 | 97.35 | 125 |
| eth_tx_clk | 135.37 | 121.88 | 132.64 | 119.67 | 125 |
| sram_pll_clk | 139.57 | 150.26 | 129.48 | 144.82 | 150 |
| eth_rxc | 225.38 | 189.54 | 210.93 | 214.13 | 125 |
| rx_sclk | 196.23 | 217.91 | 197.75 | 201.45 | 122.88 |
| tx_sclk | 190.26 | 190.08 | 169.41 | 197.01 | 122.88 |
| sram_fb_clk | 260.48 | 268.02 | 271.96 | 286.78 | 150 |
| ref_clk | 306.94 | 301.84 | 337.84 | 316.96 | 25 |

Every routed crossing is inside its bound (scripts/flow/cdc_check.py;
worst dsp_clk to sram_pll_clk, 4.08 ns against 6.67 ns on seed 1). nextpnr
printed no hold lines.

The worst dsp_clk path is the same on all four seeds: the window start in
frame timing (new_window) loads the settings bank, whose clock enables are
spread over the device. On seed 2 it is 8.79 ns, of which 2.37 ns and
3.77 ns are the two routed legs of new_window:

    routing 2.37 u_frame_timing.new_window_LUT4_Z.F [55, 54] -> new_window_LUT4_D_1.D [98, 63]
    routing 3.77 u_frame_timing.new_window_LUT4_D_1.F [98, 63] -> bank_settings_TRELLIS_FF_Q_408.CE [28, 52]

The worst eth_tx_clk path of seed 1 is again the host reset into the
transmitter's frame pick (eth_tx_rst 3.75 ns, 9.41 ns in all). On seeds 2
and 3 it is the register file's check stage.

![placement, run 8 seed 1](img/pnr_run8_seed1.png)

The FFT change of c13447d did not move the limit, because the settings-bank
load now limits every seed. Fix taken next: the bank is loaded from a
registered strobe with frame timing's outputs delayed one cycle, and the host
transmitter's reset copy is registered near its user.

## Run 9: the PIM reference at 122.88 MS/s, the window in the segmenter, every multiplier bound

Working tree of 02:25 UTC, `make full-pnr SEEDS="1 2 3 4"` with the options
of run 8 and the rewritten floorplan script, which binds all 150
multipliers to their row halves. Its RTL differs from commit 5dda4e2 only in
the register file's snapshot arming check, the PHY reset counter's load
value and comments. Synthesis gave 30,152 LUT4, 12,132 CCU2C, 62,615 FF,
189 DP16KD and 150 MULT18X18D; after packing 62,023 TRELLIS_COMB (74%),
62,516 TRELLIS_FF (74%) and 101 I/O logic cells. The machine was loaded by
unit runs throughout. Placement legalised with every multiplier bound, on
all four seeds. Seeds 1 and 2 routed in 5,366 s and 8,047 s of router1.
Seeds 3 and 4 were still routing after 8,100 s with about 20,000 arcs left
when this record was written.

| clock | seed 1 | seed 2 | target |
|---|---|---|---|
| dsp_clk | 99.47 | 96.12 | 125 |
| eth_tx_clk | 135.37 | 121.88 | 125 |
| sram_pll_clk | 139.57 | 150.26 | 150 |
| eth_rxc | 225.38 | 189.54 | 125 |
| rx_sclk | 196.23 | 217.91 | 122.88 |
| tx_sclk | 190.26 | 190.08 | 122.88 |
| sram_fb_clk | 260.48 | 268.02 | 150 |
| ref_clk | 306.94 | 301.84 | 25 |

Every routed crossing is inside its bound on all four seeds (worst
sram_pll_clk to dsp_clk, 5.09 ns against 6.67 ns on seed 1). The timing summary reads "hold: no violation
reported (8 clocks, all on global networks and timed without clock skew)",
which is not a hold check of the clock network (runs/hold_check.md).

The settings-bank load no longer appears. The worst dsp_clk path now runs
from the segmenter's reset copy through one stream's first-write flag into
the next stream's copy, which yosys merged with it:

    routing 3.29 u_segmenter.rst [22, 17] -> g_stream[0].write_first_re ... LUT4.C [94, 17]
    routing 6.19 g_stream[0].write_first_re ... LUT4.F [94, 17] -> g_stream[1].write_first_re.M [22, 83]

The window multipliers are now bound beside their engines on both sides of
the device, so every control signal that the segmenter shares between
streams crosses it. The worst sram_pll_clk path ends on one register of the
SRAM engine (operand_old) that was placed at (61,38), far from the rest of
the engine at the bottom left, through its LSR input (3.56 ns of 7.17 ns).
On seed 2 the worst dsp_clk path is new: the aligner's zero-feed count
(flush_left) decides the pop, which reaches the transmit link's register
slice on the far side of the device through its ready (3.42 ns in one net,
10.40 ns in all). eth_tx_clk passes on seed 1 with 8% to spare and misses
on seed 2 (121.88 MHz) in the host transmitter's item count.

Seed 3's worst dsp_clk path is a register of an FFT stage-3 rotator placed
at (80,18), 70 columns and 70 rows from the LUT that drives its LSR (5.01 ns
of 9.76 ns). Seed 4 repeats seed 1's segmenter path (6.10 ns in one net).
The SRAM misses of seeds 3 and 4 are the snapshot FIFO's read-open flag
reaching the fetch sequencer (4.47 ns in one net) and seed 1's operand
register again. Three of the four worst dsp_clk paths and two of the SRAM
ones end on an LSR driven by logic. The synthesized netlist has 5,369
flip-flops on 396 such LSR nets, the largest being the drain sequencer's
cross-sum clear (540 flip-flops) and the register file's DSP-side reset
(380).

![placement, run 9 seed 1](img/pnr_run9_seed1.png)

The engines sit in their row halves (blue, yellow and green on the left for
band A, orange, red and purple on the right for band B). The band
synthesizers (lavender and teal), the detectors (magenta and cyan) and the
SRAM engine (pink) fill the space between them.

Next steps, not taken: register the aligner's pop decision before it
reaches the transmit slice (the ready path of review A4's spacing and the
zero feed); give each segmenter stream its own registered copy of
the segment controls, kept apart from the other streams, so that only
pipeline registers cross the device; find why the SRAM engine's operand
register leaves its unit (its reset-like clear drives an LSR) and write that
clear as data logic.

## Run 10: every cross-device control from flip-flop to flip-flop, four seeds

A clean clone of 9ece50c, `make full-pnr SEEDS="1 2 3 4"` with the options of
run 9 and nextpnr's detailed net timing, which the new
`scripts/flow/failing_endpoints.py` reads to list every same-clock endpoint
over its period less 0.3 ns, by unit (`build/flow/endpoints.txt`). The RTL
keeps each control that crosses between the band halves, the link FIFOs or
the SRAM controller on a flip-flop at both ends, adds a third link slice,
drives the large clears from registers, and gives the register file a
registered one-hot read select. Synthesis gave 30,268 LUT4, 12,133 CCU2C and
62,733 FF; after packing 62,153 TRELLIS_COMB and 62,634 TRELLIS_FF (74%).
Flip-flops on an LSR driven by logic fell from 5,369 on 396 nets to 2,588
on 308. The machine was loaded by simulations throughout. Placement took
548 to 789 s and router1 6,343 to 8,611 s.

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target | run 9, best |
|---|---|---|---|---|---|---|
| dsp_clk | 114.25 | 105.44 | 110.88 | 113.88 | 125 | 102.50 |
| eth_tx_clk | 100.26 | 141.36 | 135.14 | 138.83 | 125 | 135.37 |
| sram_pll_clk | 156.96 | 156.13 | 157.70 | 169.61 | 150 | 150.26 |
| eth_rxc | 228.68 | 217.20 | 226.30 | 220.75 | 125 | |
| rx_sclk | 170.07 | 166.97 | 159.62 | 135.70 | 122.88 | |
| tx_sclk | 160.21 | 140.19 | 145.05 | 160.62 | 122.88 | |
| sram_fb_clk | 267.74 | 220.51 | 290.28 | 198.22 | 150 | |
| ref_clk | 264.48 | 315.96 | 322.48 | 267.38 | 25 | |

sram_pll_clk now meets on all four seeds, and eth_tx_clk on seeds 2 to 4.
dsp_clk gained 8 to 15% and still misses on every seed. Every routed
crossing is inside its bound on all four seeds, and the timing summary
reads "hold: no violation reported (8 clocks, all on global networks and
timed without clock skew)", which is not a hold check of the clock network
(runs/hold_check.md).

The endpoint lists show one dominant cause. Of the 152 to 222 dsp_clk
endpoints over 7.7 ns per seed, 135 to 192 are the aligner, the last transmit
slice and tx_joined:

    seed 2      dsp_clk  u_dsp.g_slice[2].u_tx   67   9.48
                dsp_clk  tx_joined_TRELLIS_FF_Q   1   9.22
                dsp_clk  u_dsp.u_aligner         67   9.18
                dsp_clk  u_detectors.g_band[1]    2   8.54
                dsp_clk  u_dsp.u_segmenter       10   8.51

    routing 0.66 u_aligner.flush_left [9, 45] -> g_slice[2].u_rx.advance ... [10, 45]
    routing 1.91 g_slice[2].u_rx.advance ... [29, 47] -> g_slice[2].u_tx.out_valid ... [73, 47]
    routing 2.14 g_slice[2].u_tx.out_valid ... [73, 47] -> g_slice[2].u_tx.advance [107, 42]

The aligner sits beside the receive FIFO at the left edge, and its pop
decision still reaches the transmit link's last slice, which the placer puts
beside the transmit FIFO at the right edge. A third slice does not help,
because nothing draws the last one towards the aligner. The rest are a few
endpoints each in the detectors, the segmenter's central read address, one
FFT engine's first delay line, the drain and a band synthesizer, at 7.8 to
8.5 ns. On seed 4 the first receive slice's data mux adds 58 endpoints at
8.78 ns. eth_tx_clk misses on seed 1 only, in the register file's write
path: a field check reaches the done_field flip-flops through an LSR driven
by logic (2.43 ns in one net, 9.97 ns in all).

The bitstream of seed 1 packs: `ecppack --compress` on its configuration
gave a 1,848,158-byte file in 6 s. It was not loaded on any device.

![placement, run 10 seed 1](img/pnr_run10_seed1.png)

Next steps, not taken in this run: pop the transmit link from a buffer
beside the aligner whose ready towards the far slice is a flip-flop, so that
no logic of the pop decision crosses the device; register the receive FIFO's
read data before the first slice; take the register file's write checks and
the segmenter's read address one stage earlier.

## Run 12: detectors, FFT delay lines, register file, DSP core, link FIFO register and SRAM grant

A clean clone of 1f6f2ed, `make full-pnr SEEDS="1 2 3 4"` with the options of
run 10, started at 14:26 UTC on 21 December. The RTL differs from run 10's
(9ece50c) by the transmit buffer beside the aligner (5e43402), the detectors'
registered totals and tracked-floor RAM register (7685445), the FFT delay
lines leaving their block RAMs from the output register (a54c29f), the
register file's single-flop write checks (bf56c03), the DSP core's shorter
paths (19f49f4), the link FIFOs' fabric output register (cda0b9f) and the
SRAM controller's queue grant and capture flags (1f6f2ed). Synthesis gave
31,201 LUT4, 12,069 CCU2C, 63,128 FF, 201 DP16KD and 150 MULT18X18D; after
packing 64,228 TRELLIS_COMB and 63,029 TRELLIS_FF (77% and 75%). The machine
was loaded by simulations and unit timing runs throughout. Placement took
971 s on seed 2 and router1 9,269 s.

Seed 2 finished at about 17:50 UTC and seed 1 at about 19:10 (placement
1,130 s, router1 14,436 s). Seeds 3 and 4 were still routing at 17:50, with
about 98,000 and 78,000 overused wires left, where seed 2 had 10,065 twenty
minutes before it finished. Seeds 3 and 4 were stopped at
18:35 UTC, after 12,140 and 12,269 s of router1 with 74,853 and 68,789
overused wires, because they could not finish in the time available and their
cores were needed for the release cases and the sign-off runs. Why these
seeds congest so much more than seed 2 was not analysed.

| clock | seed 1 | seed 2 | target | run 10, seed 1 | run 10, seed 2 |
|---|---|---|---|---|---|
| dsp_clk | 104.72 | 117.98 | 125 | 114.25 | 105.44 |
| eth_tx_clk | 134.90 | 146.22 | 125 | 100.26 | 141.36 |
| sram_pll_clk | 159.29 | 157.73 | 150 | 156.96 | 156.13 |
| eth_rxc | 209.86 | 197.71 | 125 | 228.68 | 217.20 |
| rx_sclk | 158.43 | 152.23 | 122.88 | 170.07 | 166.97 |
| tx_sclk | 154.97 | 167.36 | 122.88 | 160.21 | 140.19 |
| sram_fb_clk | 253.04 | 253.55 | 150 | 267.74 | 220.51 |
| ref_clk | 309.31 | 266.52 | 25 | 264.48 | 315.96 |

dsp_clk is the only clock that misses. It gained 12% on seed 2 and lost 8%
on seed 1 against run 10, so the changes since run 10 did not move the
limiter (below). eth_tx_clk now meets on both seeds, seed 1 included, where
run 10 missed in the register file. Every routed crossing of seeds 1 and 2
is inside its bound (`scripts/flow/cdc_check.py`), and the
timing summary reads "hold: no violation reported (8 clocks, all on global
networks and timed without clock skew)", which is not a hold check of the
clock network (runs/hold_check.md).

The late endpoints of seed 2 (`scripts/flow/failing_endpoints.py`, over
7.70 ns):

    dsp_clk  u_dsp.u_aligner                      75   8.48
    dsp_clk  u_dsp.u_drain                         3   8.33
    dsp_clk  tx_joined_TRELLIS_FF_Q                1   8.29
    dsp_clk  u_detectors.g_band[1].u_band         30   8.24
    dsp_clk  u_dsp.u_segmenter.g_stream[2]         4   8.07
    dsp_clk  u_dsp.g_accumulator[2].u_accumulator  4   7.93
    dsp_clk  u_dsp.g_engine[3].u_fft               1   7.73

Seed 1 has 193 late dsp_clk endpoints, 76 of them the aligner's at up to
9.55 ns, then both detector bands (33 and 32, up to 8.87 ns), FFT engine 0
(20, 8.42 ns), accumulator 2 (23, 8.36 ns) and the drain (4, 8.57 ns).

The aligner is still the limiter, now through its own output register. Its
pop decision starts at `flush_left` beside the receive FIFO and reaches the
output vector at the right edge through the receive slice's advance and the
join decision:

    clk-to-q 0.40 u_aligner.flush_left[3]                        (15,50)
    routing  2.10 g_slice[2].u_rx.advance ... (16,50) -> (60,48)
    routing  1.89 tx_joined_LUT4_A_D[2]      (60,48) -> (100,48)
    routing  1.24 tx_joined_LUT4_A_1_Z[1]    (101,48) -> (117,49)
    setup    8.48 ns at u_aligner.out_vector_TRELLIS_FF_Q_145.DI

The transmit buffer of 5e43402 removed the path into the transmit slice,
but the aligner's output register is placed beside the transmit link and
the join decision, and the pop and the join are decided in the same cycle
as the output word is selected. The detectors' 30 endpoints are in band 1
only, at 8.24 ns or less. eth_tx_clk now meets, and its worst path is the
register file's commit decision into the four `done_commit_copy` flip-flops
(6.84 ns against 8).

![placement, run 12 seed 2](img/pnr_run12_seed2.png)

Next steps, not taken in this run: register the aligner's pop and join
decisions one cycle ahead of the output word, so that the output register
takes a word from flip-flops only; place the aligner's output register by
the receive FIFO with the rest of the aligner.

## Run 13: receive outage join, kept accumulator half, set rotation and arm during a DSP reset

A clean clone of 8de8d75, `make full-pnr` (seeds 1 to 4, the options of run
10), started at 16:52 UTC on 22 December. The RTL is that of 7e99afc: the
aligner leaves HOLD and JOIN once the receive link is down and its words have
stopped, an rx-invalid frame keeps its accumulator half and drains zeros, the
SRAM engine's rotation skips the locked and the newest valid set, and the
register file refuses a snapshot arm or trigger during a DSP reset. It also
holds every commit after run 12's 1f6f2ed that had not been placed (frame
timing's close at a link loss, the SRAM grant, the link FIFOs' block RAM
output register, the FFT delay lines in one 512 × 36 block each). Synthesis
gave 31,118 LUT4, 12,063 CCU2C, 62,998 FF, 189 DP16KD and 150 MULT18X18D;
after packing 64,127 TRELLIS_COMB and 62,899 TRELLIS_FF. The machine also ran
the full-length top-level run, the model runs and simulations.

All four seeds routed this time, where run 12's seeds 3 and 4 were stopped in
router1. The whole target took 7,511 s; placement 413 to 564 s, router1
3,738 s (seed 1), 5,874 s (seed 2), 5,219 s (seed 3) and 6,427 s (seed 4).

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target | run 12, seed 2 |
|---|---|---|---|---|---|---|
| dsp_clk | 106.29 | 117.01 | 100.78 | 104.76 | 125 | 117.98 |
| eth_tx_clk | 97.58 | 145.90 | 146.89 | 140.94 | 125 | 146.22 |
| sram_pll_clk | 156.45 | 178.35 | 144.49 | 146.48 | 150 | 157.73 |
| eth_rxc | 204.58 | 200.44 | 212.18 | 212.77 | 125 | 197.71 |
| rx_sclk | 151.65 | 144.26 | 152.25 | 152.00 | 122.88 | 152.23 |
| tx_sclk | 154.97 | 141.06 | 158.70 | 170.21 | 122.88 | 167.36 |
| sram_fb_clk | 273.82 | 271.00 | 246.55 | 229.52 | 150 | 253.55 |
| ref_clk | 328.95 | 300.66 | 280.66 | 286.53 | 25 | 266.52 |

dsp_clk misses on every seed. eth_tx_clk misses on seed 1 and sram_pll_clk on
seeds 3 and 4. Every routed crossing of the four seeds is inside its bound
(80 of 80 rows ok, `scripts/flow/cdc_check.py`), and each summary reads
"hold: no violation reported (8 clocks, all on global networks and timed
without clock skew)", which does not cover the clock network
(runs/hold_check.md). The release check of 8de8d75 reads every summary and
fails, as it must:

    seed 1 (committed): NOT MET, missed $glbnet$dsp_clk, $glbnet$eth_tx_clk; 2 ERROR lines
    seed 2 (other): NOT MET, missed $glbnet$dsp_clk; 1 ERROR lines
    seed 3 (other): NOT MET, missed $glbnet$dsp_clk, $glbnet$sram_pll_clk; 2 ERROR lines
    seed 4 (other): NOT MET, missed $glbnet$dsp_clk, $glbnet$sram_pll_clk; 2 ERROR lines
    release_check: the committed seed and at least one other must meet every clock and hold

The late endpoints (`scripts/flow/failing_endpoints.py`, over 7.70 ns for
dsp_clk):

| unit | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| u_dsp.u_aligner and tx_joined | 66, 9.41 ns | 66, 8.55 | 68, 9.92 | 66, 9.55 |
| detector bands | 48, 8.29 | 52, 8.55 | 56, 8.62 | 5, 8.06 |
| FFT engine 0 | | | | 21, 8.12 |
| rest of the DSP core (top, accumulator 0, drain, segmenter, totals FIFO) | 7, 8.81 | 7, 7.96 | 7, 7.97 | 2, 7.72 |
| all dsp_clk | 121 | 125 | 131 | 94 |

The aligner is the limiter on every seed, through the same path as run 12,
from `flush_left` beside the receive FIFO through the receive slice's advance
to the join decision at the right edge (seed 1):

    clk-to-q 0.40 u_aligner.flush_left[3]                       (9,47)
    routing  1.01 g_slice[2].u_rx.advance ...                   (21,47)
    routing  2.10 tx_joined_LUT4_A_Z_LUT4_Z_D_LUT4_Z_1          (65,45)
    routing  2.32 tx_joined_LUT4_A_Z_LUT4_Z_D_LUT4_D            (111,44)
    routing  1.69 tx_joined_TRELLIS_FF_Q_DI_LUT4_Z_2            (74,44)
    setup    9.41 ns at tx_joined_TRELLIS_FF_Q

The aligner change of 7e99afc adds one term (`rx_stopped`, from two
registers) to the state decision and did not move this path. The seed 1
eth_tx_clk miss is one control bit of the host transmitter placed 51 columns
from its load logic (`u_host.u_tx.next_valid` at (87,39), its LUTs at
(36,84), 4.39 and 4.45 ns of routing each way), where seeds 2 to 4 and both
seeds of run 12 meet. The sram_pll_clk misses of seeds 3 and 4 are the SRAM
engine's write-stage decode into the byte-write command flip-flops placed by
their pins (4.33 ns of routing from (15,79) to (97,93) on seed 4); seeds 1
and 2 meet.

The bitstream of seed 1 packs: `ecppack --compress` on its configuration,
2.75 s, 1,877,455 bytes. `make bitstream SEED=1` itself stops at its timing
summary, which exits 1 on a missed clock.

![placement, run 13 seed 2](img/pnr_run13_seed2.png)

No fix was made to the timing in this run: the aligner's pop and join are
still decided in the cycle that selects the output word, and the host
transmitter and the SRAM byte-write commands have no placement constraint.

## Run 15: drain of rx-invalid frames, registered aligner ready, SRAM strobe flags, host next_valid

A clean clone of ae63b00, `make full-pnr` (seeds 1 to 4, the options of run
10), started at 23:50 UTC on 22 December and finished at 02:13 UTC on 23
December (8,585 s). Against run 13's RTL it changes three paths that run 13
named and the drain:

- aligner: the ready is a register loaded a cycle ahead (`pop_allowed`), so
  the pop and the join decision start from flip-flops instead of from
  flush_left through three LUTs beside the receive FIFO;
- SRAM engine: the any-stage and write-stage flags are registers loaded from
  the grants, so every strobe register by the pins takes one flop;
- host transmitter: next_valid's clears are data terms, so the flop no longer
  has a reset of its own and a slice to itself;
- drain: an rx-invalid frame drains as header and trailer, with a pause after
  each window (runs/drain_burst.md).

Synthesis gave 31,335 LUT4, 12,078 CCU2C, 63,016 FF, 189 DP16KD and 150
MULT18X18D; after packing 64,384 TRELLIS_COMB and 62,917 TRELLIS_FF.
Placement took 547 to 774 s and router1 5,248 s (seed 1), 6,231 s (seed 2),
5,278 s (seed 3) and 6,924 s (seed 4). The machine also ran the
full-length, gate-level and four-state runs of the same commit, the release
cases, the coverage runs, the model runs and a CI dry run. A run of 50d8145
was stopped in router1 when the drain changed again in ae63b00 and is not
reported.

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target | run 13, seeds 1-4 |
|---|---|---|---|---|---|---|
| dsp_clk | 110.58 | 118.75 | 109.04 | 114.71 | 125 | 106.29, 117.01, 100.78, 104.76 |
| eth_tx_clk | 141.50 | 136.05 | 128.70 | 144.84 | 125 | 97.58, 145.90, 146.89, 140.94 |
| sram_pll_clk | 174.19 | 163.88 | 175.84 | 166.44 | 150 | 156.45, 178.35, 144.49, 146.48 |
| eth_rxc | 220.85 | 245.58 | 218.48 | 244.14 | 125 | |
| rx_sclk | 157.78 | 142.73 | 164.15 | 142.51 | 122.88 | |
| tx_sclk | 133.80 | 171.06 | 159.87 | 162.47 | 122.88 | |
| sram_fb_clk | 224.42 | 247.52 | 258.26 | 270.64 | 150 | |
| ref_clk | 303.40 | 311.72 | 287.44 | 295.25 | 25 | |

Every clock but dsp_clk meets on every seed, eth_tx_clk and sram_pll_clk
included, and dsp_clk gained on every seed, to a best of 118.75 MHz against
run 12's 117.98 and run 13's 117.01. Every routed crossing is inside its
bound (80 of 80 rows ok), and each summary reads "hold: no violation reported
(8 clocks, all on global networks and timed without clock skew)", which does
not cover the clock network (runs/hold_check.md). The release check fails on
dsp_clk alone:

    seed 1 (committed): NOT MET, missed $glbnet$dsp_clk; 1 ERROR lines
    seed 2 (other): NOT MET, missed $glbnet$dsp_clk; 1 ERROR lines
    seed 3 (other): NOT MET, missed $glbnet$dsp_clk; 1 ERROR lines
    seed 4 (other): NOT MET, missed $glbnet$dsp_clk; 1 ERROR lines

The paths that run 13 named are gone. The worst eth_tx_clk path of seed 1 is
now the host-domain reset into the engine's buffer address enable (141.50
MHz), and the worst sram_pll_clk path of seed 3 the write stage into the
command address select (175.84 MHz).

Late dsp_clk endpoints (`scripts/flow/failing_endpoints.py`, over 7.70 ns):

| unit | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| u_dsp.u_aligner | 65, 9.00 ns | 42, 8.42 | 66, 9.17 | 66, 8.72 |
| detector bands | 11, 9.04 | 31, 8.27 | 32, 8.08 | 35, 8.04 |
| all dsp_clk | 90 | 114 | 129 | 109 |

The aligner is still the limiter on three seeds, but its path now starts at
the registered ready beside the receive slice and crosses the device once to
the join decision, which also reads the transmit buffer's head at the right
edge (seed 4):

    clk-to-q 0.40 u_aligner.pop_allowed                      (13,43)
    routing  2.70 rx_pop ...                                  (14,47) -> (67,48)
    routing  1.89 state decision                              (67,48) -> (101,49)
    routing  1.63 transmit head flags                         (101,49) -> (68,49)
    setup    8.72 ns at u_aligner.state

The transmit buffer and its slices sit at the right edge on every seed, so
the join decision reads its head from there. Seed 2's worst path is the
segmenter's second-half read into its hold register (8.42 ns, 4.16 ns of
routing), and seed 1's a detector band's floor scan compare (9.04 ns).

The bitstream of seed 1 packs: `ecppack --compress` on its configuration,
2.56 s, 1,872,618 bytes. `make bitstream SEED=1` itself stops at its timing
summary, which exits 1 on a missed clock.

![placement, run 15 seed 1](img/pnr_run15_seed1.png)

Next step for dsp_clk, not taken: place the transmit buffer and the aligner
by the receive slice, or give the join decision the transmit head flags from
registers, so that the decision does not cross the device twice.

## Run 16: drain queue of 64 entries, detector restart

A clean clone of cf1751e, `make full-pnr` (seeds 1 to 4, the options of run
10), started at 05:47 UTC on 23 December. Against run 15's RTL it changes
the drain sequencer's queue from 16 to 64 entries, in LUT RAM, and lets a
detector band take a start beat while it streams (runs/drain_burst.md).

Synthesis gave 31,468 LUT4, 12,084 CCU2C, 63,028 FF, 757 TRELLIS_DPR16X4,
189 DP16KD and 150 MULT18X18D; after packing 65,049 TRELLIS_COMB, 62,929
TRELLIS_FF and 757 TRELLIS_RAMW. Placement took 1,224 to 1,956 s, beside a
second run of four seeds (run 16b below) and the sign-off simulations.

Router1 was much slower than in run 15: seed 1 spent about 35 minutes on two
batches of 1,000 arcs (583.74 s and 1,143.06 s) near 382,000 iterations, and
the seeds finished routing between about 09:45 and 11:40 UTC, with run 16b
and the sign-off simulations beside them until 08:47.

| clock | seed 1 | seed 2 | seed 3 | seed 4 | target | run 15, seeds 1-4 |
|---|---|---|---|---|---|---|
| dsp_clk | 116.13 | 118.22 | 94.54 | 115.37 | 125 | 110.58, 118.75, 109.04, 114.71 |
| eth_tx_clk | 136.76 | 124.69 | 144.91 | 145.90 | 125 | 141.50, 136.05, 128.70, 144.84 |
| sram_pll_clk | 173.73 | 166.36 | 170.07 | 162.02 | 150 | 174.19, 163.88, 175.84, 166.44 |
| eth_rxc | 246.31 | 240.15 | 237.81 | 227.69 | 125 | |
| rx_sclk | 141.26 | 158.86 | 144.70 | 170.42 | 122.88 | |
| tx_sclk | 167.00 | 144.09 | 150.65 | 138.81 | 122.88 | |
| sram_fb_clk | 240.33 | 247.46 | 225.17 | 256.08 | 150 | |
| ref_clk | 310.95 | 310.46 | 272.70 | 246.43 | 25 | |

The run does not meet what it was made for. eth_tx_clk, which run 15 met on
every seed, misses on seed 2 by 0.3% (124.69 MHz), and the best dsp_clk is
118.22 MHz against run 15's 118.75. Every routed crossing is inside its bound
(80 of 80 rows ok), and each summary reads "hold: no violation reported".

Seed 2's eth_tx_clk path starts at the host engine's block request, placed
at (67,50), and runs through four LUTs of the block reader spread over
(42,86), (65,84) and (40,84) into the enable of its word count, 8.02 ns with
6.91 ns of routing. The block request needs a register by the block reader,
or the block reader's start logic must be held together. The worst dsp_clk
paths are the aligner again on seed 1 (66 endpoints, 8.61 ns) and seed 3,
whose receive start crosses from (10,50) to (82,51), and a detector band's
floor scan on seed 2 (its scan minimum at (77,66) and its compare at
(52,92)). The drain sequencer's queue is not among the late endpoints of
any seed (`build/flow/endpoints.txt`).

The bitstream of seed 1 packs: `ecppack --compress`, 3.9 s, 1,884,271
bytes.

![placement, run 16 seed 1](img/pnr_run16_seed1.png)

## Run 16b: aligner and transmit buffer by the receive slices

A clone of cf1751e with two commits of `scripts/flow/floorplan.py` on a side
branch (09c94f2, eb3f0d8), which constrain the aligner and the transmit
buffer (1,056 cells) to tiles x 2-40, y 28-60 beside the receive slices, the
fix that run 15 named for dsp_clk. `make full-pnr`, seeds 1 to 4, started at
about 06:00 UTC beside run 16. The first start failed at once, because
nextpnr's cell map cannot be iterated inside a list comprehension
("'IdCellMap'Iterator object is not iterable"); eb3f0d8 loops over it, and
the script's message prints the box's corners in the wrong order.

It was stopped in router1 at about 7,300 s of routing (08:47 UTC), with
54,304 to 108,699 arcs left on the four seeds, to give run 16 the cores. Its
effect on dsp_clk is therefore unknown, and the floorplan change is not on
main.
