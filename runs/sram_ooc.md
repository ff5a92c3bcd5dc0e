# SRAM controller out-of-context timing

`make sram-ooc`: yosys `read_slang` and `synth_ecp5 -top sram_controller`, then
`nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1
--seed 1`, with sram_clk and sram_fb_clk constrained to 200 MHz and dsp_clk and
eth_clk to 167 MHz (a third above 150 and 125 MHz). The work tree was not
committed at the time of these runs.

## Result

The first attempt below did not meet the target, and the latest does (attempt
17: sram_clk 210.88, 219.83, 202.84 and 219.97 MHz on seeds 1 to 4). The
figures of this section are those of the first attempt.

sram_clk reaches 152.3 MHz against 200 MHz. That is above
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

## Attempt 12: requests one cycle ahead

`for s in 1 2 3; do make sram-ooc SRAM_OOC_SEED=$s & done`, working tree on top
of commit 868aa6f, seeds 1, 2 and 3 side by side, each in `build/sram/ooc/seed<n>`.
The before figures are `make sram-ooc` on the same seeds with the RTL of 868aa6f
unchanged. The target is still not met. sram_clk reaches 192.5 MHz at best
(seed 3) and 177.5 MHz at worst (seed 1), against 200 MHz.

| Clock (target) | 868aa6f seed 1 | seed 2 | seed 3 | Attempt 12 seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| sram_clk (200) | 164.50 | 158.65 | 161.97 | 177.46 | 187.20 | 192.53 |
| sram_fb_clk (200) | 607.53 | 625.39 | 566.57 | 253.55 | 290.70 | 296.12 |
| dsp_clk (167) | 163.72 FAIL | 175.96 | 183.02 | 217.49 | 199.48 | 207.64 |
| eth_clk (167) | 345.54 | 293.08 | 321.75 | 283.61 | 242.48 | 286.94 |

| Resource | 868aa6f | Attempt 12 |
|---|---|---|
| TRELLIS_FF | 3,104 | 2,830 |
| TRELLIS_COMB | 3,625 | 3,044 |
| TRELLIS_RAMW | 98 | 113 |

The counts are the same on every seed. The unit is still 844 LUTs above the
estimate of 2,200.

### Changes

Every request that the arbiter reads is now a flop or one LUT of flops, so each
grant is at most two LUTs deep, and the value-take decision is one LUT:

- queue occupancy, emptiness and the drain read backlog are counters beside the
  pointers, and the head-ready flag is loaded with its next value;
- the snapshot request and the two bus windows (writes may be granted, reads may
  be granted) are loaded with their next values;
- the drain entry register decodes the entry kind together with its valid bit;
- the tail slot of the queue is written whenever the queue has room, so no
  storage enable depends on the take decision. The sums and the first-frame
  payloads share one write port, which moves q_new into LUT RAM;
- the tag line takes a new tag at stage 15 minus the read latency and is read at
  stage 15, instead of a 16-way select;
- record words and their addresses are selected a cycle ahead, and the control
  request fields follow the state while no request is held;
- the value counters are held at the set base outside S_VALUES instead of being
  loaded by the state machine;
- the zero test of the negative clamp is made beside the adder from the operands;
- the calibration compare is made on sram_fb_clk in `sram_phy` and carried
  through the read ring.

All SRAM accesses stay in the same cycles. Simulation assertions in
`sram_engine` check every registered request against the expression it replaces.
A traced copy of the unit testbench, which is not part of the repository, gave
the same SRAM pin trace (address masked while deselected) and the same host read
answers as 868aa6f on seeds 1 to 3. The totals beats were equal in order and
content. The one visible change is that a totals value beat is pushed one
sram_clk cycle later, to keep the grant off the FIFO push.

On the same tree `make sram-suite` passes (33 checks, and each of the 17 bad
inputs is caught, `SRAM_SEED=1`), and `make tb-run TB_JOBS=2` passes 12 runs of
12 (`TB_SEED=1`).

### What limits the worst path

Seeds 2 and 3 end inside `async_fifo` of the totals crossing. The full flag is
decoded from the synchronized Gray pointer, and `wr_ready` then gates the write
enable of all 26 LUT RAM cells. The engine does not take part.

```
clk-to-q  0.40  0.40 Source u_totals_fifo.u_rd_gray.sync_TRELLIS_FF_Q_4.Q
routing   0.84  3.56 Net totals_ready (30,4) -> (39,6)
routing   1.34  5.08 Net u_totals_fifo.push (39,6) -> (49,13)
setup     0.27  5.34 Source u_totals_fifo.mem.0.12$DPRAM_COMB3.WRE
1.38 ns logic, 3.96 ns routing
```

Seed 1 ends in the one-cycle-ahead logic of the queue itself. That path runs
from the snapshot request through the write grant and the head advance to the
next head-ready flag, in four LUTs and 4.33 ns of routing:

```
clk-to-q  0.40  0.40 Source u_engine.snap_pending_TRELLIS_FF_Q.Q
routing   1.03  1.43 Net u_engine.snap_pending (65,12) -> (59,6)
routing   0.93  3.80 Net u_engine.head_advance (48,5) -> (36,5)
setup     0.00  5.64 Source u_engine.head_ready_TRELLIS_FF_Q.M
1.31 ns logic, 4.33 ns routing
```

Routing is 73 to 77 % of the three worst paths, with single nets of 1 to 1.3 ns
between cells 10 to 20 columns apart. No floorplan region was tried.

### What failed or was not checked

- 200 MHz is not met on any seed. The next steps would be a registered full
  flag in `async_fifo`, a placement region for the engine, and then grant
  registers in front of the queue pointers. None of them was tried.
- In the first try the calibration compare sat behind the LUT RAM read on
  sram_clk, and it was the worst path of seeds 1 and 3 (175.8 and 182.0 MHz).
  It now runs on sram_fb_clk. That clock drops from about 600 MHz to 254 to
  296 MHz, which still passes.
- The worst sram_clk figure moved between 158 and 196 MHz over eight
  intermediate runs of small changes. One seed therefore decides little.
- The unit testbench never forms a sum whose low 55 bits are zero, so the zero
  test of the clamp is not exercised there at that point. Its identity was
  checked exhaustively on an 8-bit analogue and on 200,000 random 58-bit pairs
  outside the repository.
- The clock crossing delays were read from the seed 1 to 3 logs, and the worst
  is 1.41 ns (sram_clk to eth_clk, seed 3). The table above in this file was not
  redone.

## Attempt 13: snapshot request from registered terms

`for s in 1 2; do make sram-ooc SRAM_OOC_SEED=$s & done`, working tree on top of
commit bc92198, each seed in its own folder. Seeds 3 and 4 were run the same way
afterwards. The before figures are the same command on the RTL of bc92198
unchanged. sram_clk meets 200 MHz on seeds 1, 3 and 4 and misses it on seed 2
(186.1 MHz).

| Clock (target) | bc92198 seed 1 | seed 2 | seed 3 | seed 4 | Attempt 13 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| sram_clk (200) | 177.46 | 187.20 | 192.53 | 203.29 | 200.68 | 186.08 FAIL | 202.27 | 200.88 |
| sram_fb_clk (200) | 253.55 | 290.70 | 296.12 | 272.78 | 279.80 | 273.15 | 287.03 | 261.37 |
| dsp_clk (167) | 217.49 | 199.48 | 207.64 | 207.17 | 200.60 | 217.53 | 216.08 | 193.42 |
| eth_clk (167) | 283.61 | 242.48 | 286.94 | 280.19 | 282.09 | 320.41 | 324.68 | 324.57 |

| Resource | bc92198 | Attempt 13 |
|---|---|---|
| TRELLIS_FF | 2,830 | 2,853 |
| TRELLIS_COMB | 3,044 | 3,126 |
| TRELLIS_RAMW | 113 | 113 |

### Cause

In the placed and routed full image the worst sram_clk path on seeds 2 to 4 ran
from the snapshot buffer head through the grant back into `snap_pending`. The
next value of `snap_pending` was formed from the buffer count after the take,
the start bit of whichever word would be at the head, and `snap_active` after the
grant, which itself held a 20-bit compare of `snap_addr`. That is three to four
LUTs in a loop through the grant. The arm pulse only clears `snap_held` in this
domain, so the net named after the arm synchronizer on that path is most likely
a LUT that yosys shared between the two. The full-image netlist was not opened
to confirm it.

### Changes

- Whether a snapshot word is written or dropped depends only on the words ahead
  of it, so it is now decided when the word enters the two-word buffer and kept
  as a 37th bit. A copy of the capture state and address on the fetch side
  (`fetch_active`, `fetch_addr` and a registered last-address flag) gives it.
  `snap_pending` is then a mux, selected by the take, between the stored bit of
  the next word and its own value, so the loop through the grant is two LUTs.
  `snap_active` is kept in simulation only, as the reference for the assertion.
- The arm pulse is registered once after its synchronizer before it clears
  `snap_held`, one sram_clk cycle later than before. The arm and the triggers
  that start a capture act in the DSP domain and are unchanged.
- `totals_data` is selected by `value_due` (a flop) instead of the state. Start
  beats now carry the record fields of the end beat, and only the two kind bits
  still decode the state. This path (state to `totals_data`, 5.04 ns) was the
  worst of seed 1 after the first change alone.
- `read_wants` is loaded from the take, the grant and a compare of the backlog
  with 1, instead of from the 4-bit sum. Seed 4 ended there (`frame_full` to
  `read_wants`, 5.17 ns) before this change.

The SRAM accesses stay in the same cycles. The stages, stalls and bypasses of
the summing pipeline are unchanged, so `murphi/sram_pipeline.m` was not changed
or rerun. The snapshot request lies outside it.

| sram_clk MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| snapshot request and arm only | 198.45 | 190.22 | not run | not run |
| and totals select | 206.48 | 195.08 | 195.96 | 193.46 |
| and `read_wants` (final) | 200.68 | 186.08 | 202.27 | 200.88 |

### What limits the worst path

Seeds 1 and 4 end in the full flag of the totals FIFO inside `async_fifo`, as
seed 2 of bc92198 did. Seed 2 ends in the state machine's control load, and
seed 3 at the drain entry decode.

```
clk-to-q  0.40  0.40 Source u_totals_fifo.u_rd_gray.sync_TRELLIS_FF_Q.Q
routing   1.36  4.72 Net u_totals_fifo.push (42,5) -> (52,12)
setup     0.27  4.98 Source u_totals_fifo.mem.0.12$DPRAM_COMB3.WRE
1.38 ns logic, 3.60 ns routing

clk-to-q  0.40  0.40 Source u_engine.state_TRELLIS_FF_Q_3.Q
routing   1.24  4.62 Net u_engine.ctl_load (53,8) -> (39,11)
setup     0.00  5.37 Source u_engine.gap_count_TRELLIS_FF_Q.CE
1.12 ns logic, 4.26 ns routing
```

### Checks

`make sram-suite` passes on this tree (33 checks, each of the 17 bad inputs
caught, `SRAM_SEED=1`), and `make sram-lint` is clean. The simulation assertion
in `sram_engine` now also compares the stored writable bit of the head word with
the expression it replaces. It was seen to fail ("registered requests
disagree") on two copies with a planted fault, one with the writable bit taken
from the start bit alone and one with `read_wants` compared with 2 instead of 1.

A random testbench outside the repository ran the snapshot logic of bc92198
and of this tree side by side for 2,000,000 cycles each with 2, 5 and 64
snapshot words, random FIFO words, start and last bits, write windows,
calibration, arms and resets. Grants, takes, FIFO pops, addresses, `snap_held`
and `snap_words` were equal in every cycle, with drops and captures ended by the
address limit included. A fetch-side address compare that was off by one gave
1,088,649 mismatches.

### What failed or was not checked

- 200 MHz is missed on seed 2 (186.08 MHz). The spread between seeds is still
  about 16 MHz.
- The full flag of the totals FIFO remains on the worst path of two seeds. A
  registered full flag in `async_fifo` was not tried.
- `make tb-run` and the full-image place and route were not run on this tree.
- The SRAM pin trace was not compared with bc92198. The equality of the
  snapshot grants rests on the random testbench above, and that of `read_wants`
  on the assertion.
- The unit testbench ends every capture at a frame start, so it does not reach
  the address limit or drop a word. Only the random testbench covers those.

## Attempt 14: run 9 paths, pins from flip-flops and no logic-driven clears

`make sram-ooc BUILD=build/srtim SRAM_OOC_SEED=<n>` for n = 1 to 4, two seeds
side by side, working tree on top of commit 1a45f2d (21 December, 07:25 to
07:34 UTC). The commits after 270a9b1 change no RTL. sram_clk meets 200 MHz
on all four seeds.

| Clock (target) | Attempt 13 seed 1 | seed 2 | seed 3 | seed 4 | Attempt 14 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| sram_clk (200) | 200.68 | 186.08 FAIL | 202.27 | 200.88 | 208.55 | 205.72 | 202.72 | 200.52 |
| sram_fb_clk (200) | 279.80 | 273.15 | 287.03 | 261.37 | 283.77 | 272.93 | 281.77 | 255.56 |
| dsp_clk (167) | 200.60 | 217.53 | 216.08 | 193.42 | 214.73 | 202.55 | 212.68 | 217.01 |
| eth_clk (167) | 282.09 | 320.41 | 324.68 | 324.57 | 278.63 | 247.22 | 256.34 | 237.93 |

| Resource | Attempt 13 | Attempt 14 |
|---|---|---|
| TRELLIS_FF | 2,853 | 2,925 |
| TRELLIS_COMB | 3,126 | 3,230 |
| TRELLIS_RAMW | 113 | 114 |

The before columns are those of attempt 13 (bc92198). The RTL of 270a9b1
itself cannot be placed out of context: since f6e1345 the pin registers carry
`syn_useioff`, and with no pads nextpnr stops with "Failed to pack flipflop
'u_phy.we_n_pin_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC". The
target now removes that attribute after synthesis (`setattr -unset
syn_useioff`), so the pin registers are placed as fabric flip-flops here.

### Cause

The full-size run 9 missed sram_pll_clk on three seeds, on three paths:

- The sign extension of the old sum (`operand_old`) was written as a
  select by `q_signed` of the returning slot. yosys turned the two top bits
  into a synchronous clear from that select, so an 8-way table read drove the
  LSR of two flip-flops that the placer put 50 rows away (3.56 and 3.71 ns of
  routing on seeds 1 and 4).
- `sram_we_n` had two LUTs in front of its I/O register: the PHY's reset and
  the command decode, shared with the byte writes in the other bank (3.64 ns
  to the pin on seed 2).
- The snapshot FIFO's `rd_open` drove both the read side and the synchronizer
  on the DSP side, and was placed by the latter, 4.47 ns from the engine
  (seed 3).

Out of context, the first netlist with these three fixed gave 191.3 and
197.1 MHz on seeds 1 and 2. The paths left were all two to five LUTs through
the engine's state machine and arbiter, each seed on another one, with 3.7 to
4.2 ns of routing in 5 ns.

### Changes

- The old sum is kept as 56 bits and sign extended at the adder input.
- The engine keeps the chip enable, write enable and each byte write at their
  pin levels, one flip-flop per pin under `keep`, and resets the command
  address. The pin registers take these flip-flops with nothing in between and
  have no reset of their own, so the pins go idle one cycle after a reset
  starts and a command issued just before completes with its data. The output
  enable of the data pins is kept inverted from the second write stage on.
- `async_fifo` sends its open flags across from copies of their own. A new
  parameter gives a registered full flag, compared with the read pointer of
  the cycle before, which only holds full one cycle longer. The totals FIFO
  uses it.
- Clears that came from a decode are now flip-flops: the window counts and
  `frame_expect` are cleared in the first cycle of S_OPEN from
  `window_opened`, and the value counters are held by `values_closed`, the
  complement of the old `values_open`.
- The record word is selected by a one-hot copy of `record_word`, `host_wants`
  is a flip-flop (host_request is taken one cycle later), the value counters
  step from their own copy of the entry kind, and the state transitions that
  waited for `ctl_load` test the flip-flop `ctl_open`.
- The state logic of S_VALUES no longer tests `pop_value`, which none of its
  cases can meet while a value is taken.
- A window opens only in a cycle without a lock or unlock pulse, so its set is
  taken from `rotate_ahead`, the rotation registered a cycle before.
- The latency calibration reads the complement before and after the pattern
  (see the four-state run in runs/signoff_sim.md). The measured latency is
  unchanged (11 cycles in the unit testbench).

Simulation assertions compare `record_select`, `ctl_open`, `in_init`,
`value_step` and `rotate_ahead` with the expressions they replace in every
cycle. LUT-driven LSR nets of the unit (lsr.py adapted to the module name) went
from 26 nets and 471 flip-flops to 20 nets and 221 flip-flops. The largest
left are the control request data (34, a decode of the state) and the register
strobe of `sram_host_port` (32).

| Run | Change before the run | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| 1 | sign extension, pin strobes, FIFO open copies, window and value clears | 191.28 | 197.12 | not run | not run |
| 2 | one-hot record select, `frame_expect` clear | 198.89 | 208.55 | 195.77 | 197.59 |
| 3 | `host_wants` and `ctl_open` flops, value step copy | 203.50 | 184.84 | not run | not run |
| 4 | S_VALUES without `pop_value` | 199.04 | 190.62 | not run | not run |
| 5 | `in_init`, transitions on `ctl_open` | 190.80 | 202.88 | not run | not run |
| 6 | window opening from `rotate_ahead` (final) | 208.55 | 205.72 | 202.72 | 200.52 |

sram_clk in MHz. The worst paths of the final run end at the queue count
through the write grant (seed 4, 4.99 ns), at `open_first` from
`pipeline_empty` (seed 3, 4.93 ns), at the header match `entry_follows` from
`win_seq` (seed 2, 4.86 ns) and at the snapshot word count from the write
window (seed 1, 4.80 ns):

```
clk-to-q  0.40  0.40 Source u_engine.head_ready_TRELLIS_FF_Q.Q
routing   1.56  1.96 Net u_engine.head_ready (23,7) -> (47,7)
routing   1.30  3.43 Net u_engine.grant_write (47,7) -> (22,7)
setup     0.00  4.99 Source u_engine.queue_count_TRELLIS_FF_Q_2.DI
1.12 ns logic, 3.87 ns routing
```

### Checks

`make sram-test BUILD=build/srtim` passes on the final tree (33 checks, read
latency 11, no SRAM pin error) and `make sram-test-bad` catches all 17 bad
inputs. `make lint` is clean.

### What failed or was not checked

- Seed 4 passes by 0.26%, and the figure moved by up to 18 MHz between runs of
  one seed for changes that shortened the reported path. Another seed or a
  small change can fail again.
- The full-size place and route was not run, so the three run 9 paths are
  judged from their cause only.
- `murphi/sram_pipeline.m` was not changed or run. The summing stages, stalls
  and bypasses are as before. A host read is now granted one cycle later after
  its request, and a window opening waits a cycle when a lock or unlock pulse
  meets it.
- The SRAM pin trace was not compared with 270a9b1. The calibration reads and
  the pins going idle one cycle later at a reset are intended changes.

## Attempt 15: run 10 capture enable and the window flag

`make sram-ooc BUILD=build/regs-host-timing/<tree> SRAM_OOC_SEED=<n>`, 21
December, 12:38 to 13:18 UTC. "Before" is commit dda0442 as committed (seeds 1
and 2), "after" is the working tree after dda0442 with only the changes below
and those of runs/host_ooc.md, fifth pass (seeds 1 to 4). Files that other work
was editing in the shared tree at the time were left at dda0442 for these runs.

| Clock (target) | before seed 1 | seed 2 | after seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| sram_clk (200) | 208.55 | 205.72 | 195.01 FAIL | 206.02 | 176.80 FAIL | 200.40 |
| sram_fb_clk (200) | 283.77 | 272.93 | 252.91 | 240.21 | 271.59 | 276.24 |
| dsp_clk (167) | 214.73 | 202.55 | 222.07 | 221.24 | 216.87 | 237.08 |
| eth_clk (167) | 278.63 | 247.22 | 255.10 | 228.36 | 275.41 | 247.40 |

The before figures repeat attempt 14 exactly. Attempt 14 had seeds 3 and 4 at
202.72 and 200.52 MHz on sram_clk.

| Resource | before | after |
|---|---|---|
| TRELLIS_FF | 2,925 | 2,931 |
| TRELLIS_COMB | 3,230 | 3,132 |
| TRELLIS_RAMW | 114 | 114 |

### Cause

In the full-size run 10 (9ece50c, seed 2) the enable of the held sample in
`sram_snapshot_capture` arrived at 7.77 ns of 8 on dsp_clk
(`u_sram.u_capture.held_TRELLIS_FF_Q_32.CE`, seed 3 also had the overrun
flag's enable at 7.48 ns). The enable decoded the 3-bit state, compared the
20-bit word count with SNAPSHOT_WORDS and took the snapshot valid and frame
start from dsp_core, which sits across the device, in three LUT levels.

### Changes

- The capture keeps its state decode in flip-flops, loaded from the next
  state: take_first (C_WAIT), take_next (C_CAPTURE and the frame not full,
  compared before the increment), in_capture and arm_allowed. The held
  sample's load is one LUT of the sample valid, the frame start tag and these
  two flip-flops (`held_load`, under `keep`, so that synthesis does not share
  the frame start gate with other users and put three levels back). The FIFO
  word, the overrun clear and the captured frame number use the same flags.
- The first change moved the placement so that seed 2 failed on sram_clk in
  the engine, from the SRAM reset copy through the window opening decode into
  the LSR of `win_good` (5.16 ns). `win_good` is now written in an always
  block of its own as one expression, so its clear is a data term, and the
  LSR is gone.

Simulation assertions in the capture compare take_first, take_next,
in_capture and arm_allowed with the expressions they replace in every cycle.
LUT-driven LSR nets of the unit, not counting the two reset inputs, went from
18 nets on 94 flip-flops to 16 nets on 92 (win_good and the capture's
fifo_write). The largest left are the control request data (34) and the
register read data of `sram_host_port` (32).

| Run | Change before the run | seed 1 | seed 2 |
|---|---|---|---|
| 1 | capture flags | 202.72 | 193.61 FAIL (win_good LSR, 5.16 ns) |
| 2 | `win_good` as a data term | not run | 192.31 FAIL (write grant loop, 5.20 ns) |
| 3 | `held_load` under `keep` (final) | 195.01 FAIL (write grant loop, 5.13 ns) | 206.02 |
| 4 | head_ready next value written without the write grant | 197.12 FAIL (write grant into value_due, 5.07 ns) | not run |

sram_clk in MHz. Run 4 was taken out again, because synthesis rebuilt the same
shared grant and the path moved to value_due. The final tree is run 3.

### What limits the worst path

None of the sram_clk logic on the failing paths was changed by this attempt.
Seeds 1 and 3 end in the write grant loop of the engine and in the totals
FIFO's registered full flag:

```
seed 1
clk-to-q  0.40 u_engine.head_ready_TRELLIS_FF_Q.Q [45, 3]
routing   1.33 u_engine.head_ready -> u_engine.grant_write_LUT4_Z.B [58, 5]
routing   1.05 u_engine.grant_write -> u_engine.head_advance_LUT4_Z.D [43, 3]
setup     ... u_engine.head_ready_TRELLIS_FF_Q.DI, 5.13 ns
seed 3
clk-to-q  0.40 u_totals_fifo.g_full_registered.full_held_TRELLIS_FF_Q.Q [34, 2]
routing   0.59 totals_ready -> u_totals_fifo.push_LUT4_Z.D [43, 5]
setup     ... u_totals_fifo.g_full_registered.wr_gray_following_TRELLIS_FF_Q_2.DI, 5.66 ns
```

The grant LUT is placed beside the command stage, 13 to 18 columns from the
queue that it closes the loop through. The capture change only moved
placement, as attempt 14 already saw with changes of up to 18 MHz between runs
of one seed. The dsp_clk worst paths of all four seeds are in the FIFOs'
pointer compares, not in the capture.

### Checks

`make sram-test BUILD=build/regs-host-timing` passes on the final tree (33
checks, 0 failed) and `make sram-test-bad` catches all 17 bad inputs. The
capture assertions were seen to fail once: with take_first planted to follow
C_ARMED instead of C_WAIT (a copy of the tree, not kept), the unit bench
stopped with `capture: take_first differs from the state`. `make tb-run
BUILD=build/regs-host-timing TB_JOBS=4` on the after tree passes all 12 runs.

### What failed or was not checked

- sram_clk misses 200 MHz on seeds 1 (195.01) and 3 (176.80), below the
  attempt 14 figures (208.55 and 202.72). The target is not met on those
  seeds. A fix would give the queue its own copies of the four request
  flip-flops that feed the write grant and take the totals FIFO's full flag
  one step earlier, and neither was tried.
- The unit bench runs SNAPSHOT_WORDS = 64 against 40-sample frames, so a frame
  that fills the snapshot (take_next cleared by the count) is never exercised.
  A planted off-by-one in that compare passed the bench. This was so before
  the change as well.
- The full image was not placed, so the run 10 capture path is judged from
  the synthesized netlist (one LUT in front of the enable) only.
- `murphi/sram_pipeline.m` was not changed or run. No stall, bypass or order
  changed.

## Attempt 16: the queue's own grant and the full flag's look-ahead

`make sram-ooc BUILD=build/sramooc<n> SRAM_OOC_SEED=<n>`, 21 December, 14:35
to 14:50 UTC, on the working tree that became the commit "SRAM controller:
the queue decodes its own write grant" (the tree of attempt 15 with the two
changes below).

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sram_clk (200) | 202.22 | 211.33 | 193.69 FAIL | 204.75 |
| sram_fb_clk (200) | 278.63 | 274.95 | 274.12 | 269.32 |
| dsp_clk (167) | 217.25 | 217.30 | 211.60 | 210.17 |
| eth_clk (167) | 279.64 | 318.78 | 279.49 | 278.71 |

TRELLIS_FF 2,934, TRELLIS_COMB 3,066, TRELLIS_RAMW 114 (seed 1).

### Changes

- The write queue decodes its own write grant (`queue_grant`) from copies of
  the three request flip-flops that feed `grant_write` (write window, snapshot
  pending, control request valid), so the loop head_ready -> grant ->
  head_advance -> head_ready need not pass the command stage. A first version
  kept plain copies under `keep`; synthesis merged them with the flip-flops
  they copy, and the seeds 1 and 4 paths still went through the shared
  `grant_ctl` LUT (runs: 204.96, 197.24 FAIL, 205.17, 194.82 FAIL).
  The copies now hold the inverted flags, which synthesis does not merge. A
  simulation assertion compares each copy and the grant with the originals in
  every cycle.
- `async_fifo` with FULL_REGISTERED: the look-ahead write pointer loads only
  on push, both candidate compares come from flip-flops, and push only
  selects between them, so push reaches neither the adder nor the compare. A
  simulation assertion checks the look-ahead pointer against the write pointer
  plus one in every cycle.

### What limits the worst path

Seed 3 ends in the same loop, now through the queue's own grant LUT, which the
placer put 18 columns from head_ready (5.16 ns, 3.92 ns of it routing):

```
clk-to-q  0.40 u_engine.head_ready_TRELLIS_FF_Q.Q
routing   1.23 u_engine.head_ready (45,7) -> (63,7)
logic     0.18 u_engine.queue_grant_LUT4_Z.F
routing   1.26 u_engine.queue_grant (63,7) -> (45,4)
...       5.16 ns at u_engine.head_ready_TRELLIS_FF_Q.M
```

sram_clk misses 200 MHz on seed 3 (193.69). The loop is one flip-flop and
three LUT levels; what keeps it long is the placement of the grant LUT, which
also drives the write word toggle and the write data select at the command
stage. Not tried: a second grant copy for the command stage only.

### Checks

`make sram-suite BUILD=build/sramt` passes on the final tree (33 checks, 0
failed, all 17 bad inputs caught); the queue and look-ahead assertions did not
fire. Both were seen to fail once on a planted fault, each in a clone of the
commit, not kept: with the snapshot copy loaded from the hold term only, `make
sram-test` stopped at 45,945 ns with `sram_engine: queue grant copies
disagree`; with the look-ahead pointer advanced by 3, it stopped at 917 ns
with `async_fifo: write look-ahead pointer out of step`. `make
tb-run` (12 of 12) and `make link-test` passed on the tree with plain copies,
before the inversion.

## Attempt 17: the queue loop and the paths behind it

`make sram-ooc BUILD=build/sram-timing-<tree> SRAM_OOC_SEED=<n>`, 21 December,
14:30 to 16:17 UTC, three seeds side by side. "Before" is the RTL of 1f6f2ed
(the RTL of d0c6179 is the same), "after" is the working tree after d0c6179 with
only `rtl/sram/sram_engine.sv` changed. Another edit of
`rtl/common/async_fifo.sv` was in progress in the working tree, so every run of
this attempt took that file as committed. Seeds 5 and 6 were added to see how
far a result carries.

| Clock (target) | before seed 1 | seed 2 | seed 3 | seed 4 | after seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| sram_clk (200) | 202.22 | 211.33 | 193.69 FAIL | 204.75 | 210.88 | 219.83 | 202.84 | 219.97 |
| sram_fb_clk (200) | 278.63 | 274.95 | 274.12 | 269.32 | 255.17 | 271.00 | 291.55 | 259.13 |
| dsp_clk (167) | 217.25 | 217.30 | 211.60 | 210.17 | 220.46 | 206.78 | 201.82 | 218.29 |
| eth_clk (167) | 279.64 | 318.78 | 279.49 | 278.71 | 267.09 | 270.27 | 327.01 | 266.03 |

| sram_clk MHz | seed 5 | seed 6 |
|---|---|---|
| before | 199.96 FAIL | 194.10 FAIL |
| after | 228.83 | 211.51 |

The before figures repeat attempt 16 exactly. The other three clocks pass on
every seed, before and after.

| Resource | before | after |
|---|---|---|
| TRELLIS_FF | 2,934 | 2,982 |
| TRELLIS_COMB | 3,066 | 3,139 |
| TRELLIS_RAMW | 114 | 114 |

### Cause

The grant LUT of the queue loop had only two loads in the netlist of 1f6f2ed,
head_advance and the enable of `write_word`. `write_word` also selected the
write data and the address bit at the command stage, 37 loads, so that flop
sat at the command stage and pulled the grant LUT towards it. Seed 3 shows the
grant 18 columns from head_ready (below), and seed 6 the same loop at 5.15 ns.

```
clk-to-q  0.40  0.40 Source u_engine.head_ready_TRELLIS_FF_Q.Q
routing   1.23  1.62 Net u_engine.head_ready (45,7) -> (63,7)
routing   1.26  3.06 Net u_engine.queue_grant (63,7) -> (45,4)
setup     0.00  5.16 Source u_engine.head_ready_TRELLIS_FF_Q.M
1.24 ns logic, 3.92 ns routing
```

With that fixed, the grant LUT still sat 12 to 24 columns from head_ready,
because its other three inputs were the queue's copies of the arbiter flops,
each placed beside the arbiter logic that loads it. Every later failing path
then had the same form: a flop of one part of the engine feeding logic two to
four LUTs deep that is placed with another part, with 3.6 to 4.2 ns of routing.
They are listed below with their fixes. Two of them came from synthesis
undoing a choice of the RTL. The copy `entry_counted` of entry_is_value had
been merged with it (the `keep` on its always block has no effect), and a
term of the value counters' step was shared with pop_value at the queue.

### Changes

- The command stage has its own word select, `command_word`, toggled by
  grant_write. write_word now has only the queue's loads.
- The queue's three inverted copies are one flop, `queue_open`, loaded with
  what write_window && !snap_pending && !ctl_valid will be. The grant and
  head_advance are then one LUT from flops placed at the queue, and the long
  route from the arbiter ends at queue_open, outside the loop.
- The bus direction and both windows are formed for each value of the queue's
  write request, as two kept wires, and head_ready selects between them last.
  Before, head_ready entered four LUTs deep at the arbiter.
- Snapshot words pass an input register before the two-word buffer, so the
  FIFO's valid flag, two LUTs deep inside `async_fifo`, reaches one flop. The
  FIFO read enable is still formed from flops. Snapshot writes start one cycle
  later.
- The header match (kind, sequence number, frame index and bank, 46 bit pairs)
  is made in seven field flops as the entry is loaded and ANDed into
  entry_follows one cycle later. S_NEXT acts on `entry_seen` (entry_valid and
  not loaded in the cycle before), one cycle per frame.
- `cause_order` and `totals_push` are written as one expression each, so that
  neither has a LUT-driven LSR. LUT-driven LSR nets of the unit went from 16
  nets on 92 flip-flops to 14 on 90.
- The value counters' copy of the entry kind is inverted (`entry_uncounted`),
  so synthesis keeps it, and the queue's room flag is the last term of their
  step through a kept wire.
- The lock and unlock pulses are registered once in the engine, so a lock acts
  one sram_clk cycle later. The calibration gap counter runs from 1 and ends at
  its bit 5, the same 32 cycles as before, so the state logic reads one bit
  instead of a compare.

Simulation assertions compare command_word with write_word, queue_open and
the grant with the arbiter's terms, entry_follows with the whole compare made
at load, and cause_order with a reference in the form of the old state machine
cases. The netlist of the final tree was read to confirm that command_word,
write_word, queue_open and entry_uncounted are separate flops and that the kept
wires are used as written.

| Run | Change before the run | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|---|
| 1 | command word select, cause_order expression | 202.43 | 186.32 FAIL (a) | 203.87 | not run | not run | not run |
| 2 | snapshot input register | 225.12 | 199.76 FAIL (b) | 204.00 | not run | not run | not run |
| 3 | inverted copy of head_ready for the arbiter | 199.92 FAIL (c) | 187.06 FAIL (d) | 206.57 | not run | not run | not run |
| 4 | run 3 taken out, direction selected by head_ready last | 210.30 | 215.52 | 217.16 | 201.53 | 215.61 | 201.86 |
| 5 | one queue_open flop | 181.00 FAIL (c) | 208.59 | 195.05 FAIL (c) | not run | not run | not run |
| 6 | header match in field flops, entry_seen a flop | 192.68 FAIL (e) | 214.32 | 211.77 | not run | not run | not run |
| 7 | entry_seen from entry_fresh | 221.29 | 219.01 | 207.25 | 209.56 | 200.60 | 192.05 FAIL (f) |
| 8 | totals_push expression | 195.54 FAIL (g) | not run | not run | not run | 222.87 | 218.72 |
| 9 | kept wire in the value step | 217.53 | 224.27 | 214.13 | 233.92 | 195.01 FAIL (g) | 227.79 |
| 10 | inverted entry kind copy | 230.68 | 209.91 | 200.00 FAIL (h) | 204.92 | 200.32 | 207.77 |
| 11 | lock pulses registered, gap counter (final) | 210.88 | 219.83 | 202.84 | 219.97 | 228.83 | 211.51 |

sram_clk in MHz. The failing paths were: (a) snapshot FIFO valid into the
enable of fetch_active, 5.37 ns; (b) head_ready through the direction logic
into the queue's write window copy, 5.01 ns; (c) the header match from the
drain FIFO word into entry_follows, 5.00 to 5.53 ns; (d) the copy of head_ready
behind ready_move and an inverter, 5.35 ns; (e) entry_pop into the entry kind
enables through entry_seen, 5.19 ns; (f) start_due into the LSR of
totals_push, 5.21 ns; (g) the queue's room or values_closed through the term
shared with pop_value into the value counter enables, 5.11 and 5.13 ns; (h) the
gap count compare into the state, 5.00 ns. A run on a tree that held the
in-progress `async_fifo.sv` is not counted.

### What limits the worst path

Seed 3 is the closest, at 4.93 ns, from the state through start_due into
totals_push, which sits by the totals FIFO:

```
clk-to-q  0.40  0.40 Source u_engine.state_TRELLIS_FF_Q_6.Q
routing   1.50  3.48 Net u_engine.entry_fresh_LUT4_A_Z[3] (31,7) -> (50,9)
routing   0.97  4.63 Net u_engine.totals_push_TRELLIS_FF_Q_DI_LUT4_Z_D[3] (50,9) -> (52,14)
setup     0.00  4.93 Source u_engine.totals_push_TRELLIS_FF_Q.DI
1.12 ns logic, 3.82 ns routing
```

The other seeds end at the value counter enables from frame_full (seed 1,
4.74 ns), the close_valid enable from frame_full (seed 4, 4.55 ns), read_backlog
(seed 2, 4.55 ns), the entry kind enables (seed 5, 4.37 ns) and the enable of
entry_uncounted (seed 6, 4.73 ns).

### Checks

`make sram-lint` is clean and `make sram-suite BUILD=build/sram-timing` passes
on the final tree (33 checks, 0 failed, all 17 bad inputs caught, no assertion
fired). The bench's SRAM summary moved from 10,428 edges and 122 turnarounds
(d0c6179) to 10,444 and 110. The added cycles of snapshot words, headers and
locks would account for that, but the difference was not traced. Each new assertion was seen to fail once on a planted fault, in
a clone of d0c6179 with this change, not kept (`make sram-test`):

| Planted fault | Stopped at | Message |
|---|---|---|
| command_word also toggled by grant_snap | 46,039 ns | command word select disagrees |
| queue_open without the !ctl_load term | 843 ns | queue grant disagrees |
| sequence bytes matched against the next byte of win_seq | 2,176 ns | header match disagrees |
| entry_seen equal to entry_valid | 2,170 ns | header match disagrees |
| order fault without the header-before-trailer term | 35,926 ns | order cause disagrees |

A first form of the entry_seen fault left entry_fresh unused and stopped at
lint, so it was planted again in a form that keeps the signal.

`make tb-run BUILD=build/sram-timing-tb TB_JOBS=3` passes 12 runs of 12
(`TB_SEED=1`, 42 minutes with the build) on a clone of d0c6179 with only this
change. One comment of the engine was reworded after that run. The final file
gave the same figures on seeds 1 to 4 again, and `make sram-suite` passed on it
again.

### What failed or was not checked

- Seed 3 meets 200 MHz by 1.4%, and one seed moved by up to 50 MHz between
  runs of this attempt. Another seed or a small change can fail again.
- The runs used `async_fifo.sv` as committed. With the edit of that file as it
  stood in the working tree at 16:08 UTC, seeds 1 to 4 gave the same four
  figures each. Later states of that edit were not timed.
- The full-size place and route was not run.
- Two fixes rely on yosys keeping wires under `keep` as boundaries of its
  mapping. This was read in the netlist of the installed yosys only, and no
  check catches it if a later version does otherwise.
- Neither the unit bench nor its bad inputs compare the cause bits of the
  status word. The equality of the new cause_order with the old cases rests on
  the reference assertion, over the order faults that the bench produces.
- `murphi/sram_pipeline.m` was not changed or run. The summing stages, stalls
  and bypasses are as before. A snapshot word, a frame header and a lock each
  take one more sram_clk cycle.
- The SRAM pin trace was not compared with d0c6179.

## Strobe flags registered with the stages

`make sram-ooc` (seed 1) on the working tree committed as e5a047f and
50d8145, with the any-stage and write-stage flags loaded from the grants, so
that every strobe register by the pins takes one flop, and with the empty
rx-invalid frame accepted: sram_clk 226.86 MHz against 200, sram_fb_clk
306.09, eth_clk 296.65 and dsp_clk 213.68 against 167, all passing. Only seed 1
was run. The full-size effect is in runs/pnr_full_size.md, run 15.
