# Link receiver and aligner, out-of-context timing

We time the two link units alone so that their margin is known before the top
is placed. The link receiver runs on sclk (122.88 MHz) and writes its FIFO
there, and reads it on dsp_clk (125 MHz). It is constrained a third above both
(164 MHz for sclk, which is 122.88 x 4/3, and 167 MHz for dsp_clk). The aligner
is a dsp_clk unit and is constrained at 167 MHz, as is the register file on
eth_tx_clk with its settings copy on dsp_clk. All are synthesized with
`synth_ecp5` and placed and routed with nextpnr-ecp5 0.11.1 on the working tree
(no commit exists yet) on 2026-12-20 at 14:40 UTC.

```
make link-ooc LINK_SEED=1
yosys -p "read_slang <sources>; synth_ecp5 -top link_receiver -json build/link/ooc/link_receiver.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --seed 1 \
  --json build/link/ooc/link_receiver.json --pre-pack build/link/ooc/link_receiver.clocks.py
```

The pre-pack script holds one `ctx.addClock` line per clock. The aligner and
register file runs are the same with their own top and clocks. The register
file was run on seed 1 only.

## Results

| unit | clock | target MHz | Fmax MHz, seed 1 | seed 2 | seed 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| link_receiver (4 streams) | sclk | 164.02 | 193.87 | 217.53 | 210.61 | 530 | 580 | 4 |
| link_receiver (4 streams) | dsp_clk | 167.00 | 240.15 | 235.18 | 219.88 | | | |
| aligner | clk | 167.00 | 211.82 | 211.51 | 220.22 | 117 | 274 | 0 |
| register_file | clk (eth_tx_clk) | 167.00 | 196.66 | | | 290 | 502 | 0 |
| register_file | dsp_clk | 167.00 | 378.36 | | | | | |

LUT4, FF and DP16KD counts are from the yosys statistics of the seed-1 run.
The link receiver also uses 13 CCU2C and 163 PFUMX. The 2-stream transmit
instance was not timed alone. Its FIFO is 68 bits wide and takes 2 DP16KD.

```
Info: Max frequency for clock    'sclk': 193.87 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock 'dsp_clk': 240.15 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 211.82 MHz (PASS at 167.00 MHz)
```

The critical sclk path runs from a Gray write pointer bit through the FIFO
full compare to the write enable. The reported cross-domain paths
(sclk to dsp_clk 1.20 ns, dsp_clk to sclk 1.10 ns) end on the first flop of a
synchronizer and have no timing requirement in these runs.

## Change between runs

The first run selected the byte from the bit history with a variable part
select. Icarus 13 cannot elaborate that form inside a loop, so the selection
became a four-way case per lane. It costs about 100 LUTs and some sclk margin.

| link_receiver, seed 1 | TRELLIS_COMB | sclk Fmax MHz | dsp_clk Fmax MHz |
|---|---|---|---|
| variable part select | 468 | 212.95 | 242.13 |
| case per lane (current) | 570 | 193.87 | 240.15 |

## Not checked here

- The link_phy cells are not part of these runs, because an IDDRX2F must sit
  on a pad. A trial placement of link_phy with link_receiver on the receive pins
  of the constraint file (17 IDDRX2F in IOLOGIC, dsp side on ref_clk) routed
  at 211.1 MHz for rx_sclk against 164 MHz, seed 1. That trial is not a make
  target.
- Input timing of the IDDRX2F capture at 491.52 Mb/s is not analysed by
  nextpnr and is not covered by these runs.

## Register file bus pipeline

In the full-size placement of commit bc92198, eth_tx_clk reached only 75 to
92 MHz on three seeds. On every seed the worst path started at the top level's
registered write data and ran through the register file's write decode into
the pending or transfer registers. Seed 3 had 13.34 ns, of which 10.28 ns was
routing:

```
bus_wdata_q[0] (62,69) -> (82,59)            2.01 ns
u_registers.access_error (73,63) -> (101,64)  1.68 ns
u_registers.read_value_... (101,64) -> (115,90) 2.20 ns
```

The access check, the value limits and the read mux sat between the bus and
the enables of several hundred widely placed settings flops. We split the
access into three register stages:

- request: address, write data, one-hot field decode, per-field value checks
  and the readable flag are registered, with nothing else behind the bus,
- check: the error is computed from these registers, and the field write
  strobes, commit strobe, CONTROL pulses, ERROR set and clear masks and three
  partial read words are registered,
- write: pending, transfer, ERROR, the pulses and ack, err and rdata all update
  on the same edge.

The value limits were rewritten as narrow compares (for example FRAME_LEN
checks bits 19:9 against 80 and 1,200) so that no 32-bit carry chain remains
on the check path. A sequence run without the narrow compares and the split
read mux reached 128.2 and 158.5 MHz on seed 1.

The register file now acknowledges in the third cycle after it takes a request
instead of the next cycle, so the host port sees ack five cycles after its
req for 0x000 to 0x1FF. The SRAM status block still answers in three. Relative
to ack nothing moved: rdata and err come with it, and the CONTROL pulses, the
pending write, the commit toggle and the ERROR update happen on its edge. A
request taken before a host reset and not yet acknowledged is dropped with no
effect. A detector address that is not word aligned now answers err, where a
write to one below offset 0x1C used to reach PIM_THRESHOLD.

```
yosys -p "read_slang rtl/gomera_pkg.sv rtl/common/sync_bits.sv rtl/regs/register_file.sv; synth_ecp5 -top register_file -json register_file.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --seed 1 \
  --json register_file.json --pre-pack clocks.py     # clk 167.0, dsp_clk 167.0
```

Both versions were run on the working tree on top of commit bc92198, the
earlier one from a copy of the committed file.

| register_file | eth_tx_clk Fmax, seed 1 | seed 2 | dsp_clk, seed 1 | LUT4 | FF | CCU2C |
|---|---|---|---|---|---|---|
| bc92198 | 197.16 | | 358.94 | 926 | 2224 | 120 |
| three-stage bus | 194.67 | 206.61 | 328.95 | 1049 | 2478 | 56 |

```
Info: Max frequency for clock 'dsp_clk': 328.95 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock     'clk': 194.67 MHz (PASS at 167.00 MHz)
```

The seed-1 critical path now runs from the field decode register through the
access check to a write strobe (1.62 ns logic, 3.52 ns routing). The
out-of-context runs do not time paths from the ports, so they show neither
the old failure nor the gain on the bus paths. Only a full-size placement
shows that, and it was not run here. make link-test passed with the tb_regs
latency, CONTROL pulse and back-to-back request checks added. The top-level
testbench was not run with this change.

## Receiver writing its FIFO from the gearbox output

The link receiver now writes each word to its FIFO in the cycle in which the
word's last bit leaves the IDDRX2F (runs/link_stop_tail.md). make link-ooc
times it as link_receiver_ooc, which registers the gearbox nibbles first so
that the path from them into the FIFO RAM is timed. Working tree on top of
270a9b1, 2026-12-21:

| unit | clock | target MHz | Fmax MHz, seed 1 | seed 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| link_receiver_ooc (4 streams) | sclk | 164.02 | 187.06 | 198.73 | 470 | 295 | 4 |
| link_receiver_ooc (4 streams) | dsp_clk | 167.00 | 207.99 | 197.28 | | | |

The aligner and register file of the same runs reached 223.61 and 215.56 MHz
(aligner) and 197.94 and 189.83 MHz (register file, eth_tx_clk), from other
units' uncommitted changes in the working tree.

## FIFO output register moved into the block RAM

Commit cda0b9f gave the link FIFO a fabric output register (`OUTPUT_REGISTERED`)
for the path from the block RAM to the aligner. After it, `make link-ooc` failed
on its default seed 1 and passed on seeds 2 and 3. On seed 1 both failing paths
end on the same block RAM:

```
Info:    routing  2.02  5.82 Net u_receiver.u_fifo.fetch (45,4) -> (69,22)
Info:      setup  0.26  6.08 Source u_receiver.u_fifo.mem.0.3.CEB
Info:    routing  2.55  6.44 Net u_receiver.lock_next (42,5) -> (69,22)
Info:      setup  0.13  6.57 Source u_receiver.u_fifo.mem.0.3.DIB3
```

The placement, written out by rerunning the same nextpnr command with
`--write`, puts that RAM far to the right of everything that drives it:

| seed 1, before the fix | column | row |
|---|---|---|
| `mem.0.3` | 69 | 22 |
| its 23 output register flops (mean) | 68.8 | 21.6 |
| drivers of its inputs (mean) | 45.5 | 4.5 |
| the other three RAMs | 40 to 46 | 22 |

### Cause

Out of context the receiver's logic is placed at rows 2 to 9 and its RAMs at
row 22, the nearest block RAM row. We read the placements as follows. Each
flop of the fabric register has two timed inputs that pull apart. Its data comes from the RAM 4.26 ns after the
clock, so it must stay within a few tiles of the RAM, and its clock enable
(`out_valid && advance`) comes from the read control at the top. The RAM is
then held by its critical output nets as firmly as by its inputs, and the
refinement after the analytic placer, which moves one cell at a time, cannot
move a RAM without lengthening those nets. On seed 1 a RAM left at column 69
stayed there, and its write data and read enable crossed 24 columns and 17
rows. On seeds 2 and 3 the enable won instead for 16 and 2 of the 131 flops,
which were placed at rows 5 to 14, and the worst dsp_clk path became the RAM
output into such a flop (5.75 ns on seed 2).

### Fix

- Under `SYNTHESIS`, async_fifo with `OUTPUT_REGISTERED` instantiates its block
  RAMs with their own output register (REGMODE_B = OUTREG), as fft_delay does.
  The read latch loads on `fetch` (CEB) and the output register on `load`
  (OCEB), the two stages that the fabric register had, so the FIFO's ports
  behave as before. Simulation keeps the RTL form. The register's
  clock-to-out is 0.72 ns in nextpnr's speed-8 data against 4.26 ns from the
  latch (a one-block test design, not kept), so the RAM outputs stop being
  critical and the RAMs are placed by their inputs.
- The design's DP16KD declaration, in readout_buffer.sv, has x18 ports only,
  so each block takes 18 bits of the word at half its depth. The receive
  FIFO uses 8 blocks instead of 4 and the transmit FIFO 4 instead of 2.
  `make synth` of the working tree after f9bd910 maps 207 of the device's
  208 DP16KD, against 201 before, which leaves one block spare.
- The 512 × 36 mode was tried after the declaration gained the DIB and DOA
  pins, and dropped. It keeps 4 and 2 blocks and passed `make link-test`,
  but nextpnr timed its DOA half from the read latch (4.10 ns, seed 2:
  `g_slice[2].u_ram.DOA15` to `out_word`, 5.44 ns, 183.89 MHz), because the
  timing data select the DOA clock-to-out by REGMODE_A. In a RAM with two
  clocks no source that the flow reads says which port's output register and
  clock serve DOA in that mode, so the FIFO keeps the x18 form. The x36 runs
  gave dsp_clk 201.41, 183.89 and 203.21 MHz and sclk 190.59, 175.72 and
  189.61 MHz on seeds 1 to 3.
- link_receiver_ooc now also registers the FIFO word on dsp_clk, standing
  for the aligner's input register, so that the path from the RAM's
  outputs stays timed. mk/link.mk reads readout_buffer.sv as a library file
  for this unit.

The other settings of async_fifo (the SRAM controller's and the host port's
FIFOs) keep their RTL. Synthesized alone with `synth_ecp5` for the four
settings that the design uses, they give the same cell counts as at d0c6179.

### Runs

Working tree after d0c6179, yosys 0.69, nextpnr-ecp5 0.11.1, 2026-12-21:

```
make link-ooc BUILD=build/link-timing/seed1 LINK_SEED=1    # and seeds 2 and 3, side by side
```

The "before" rows are the link files of d0c6179 (unchanged since cda0b9f)
through the same target. The two
middle groups are copies of d0c6179 with one of the two changes each, run
through the receiver's part of the same target, to separate their effects.

| link_receiver_ooc | seed | dsp_clk MHz | sclk MHz | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| before (fabric register) | 1 | 164.50 (fail) | 152.21 (fail) | 457 | 427 | 4 |
| before | 2 | 173.88 | 186.32 | | | |
| before | 3 | 178.67 | 181.49 | | | |
| wrapper register only (fabric register kept) | 1 | 179.44 | 186.60 | 513 | 558 | 4 |
| wrapper register only | 2 | 173.16 | 190.95 | | | |
| wrapper register only | 3 | 174.13 | 178.51 | | | |
| RAM output register only (wrapper as before) | 1 | 203.67 | 192.20 | 506 | 296 | 8 |
| RAM output register only | 2 | 199.60 | 198.06 | | | |
| RAM output register only | 3 | 215.47 | 203.13 | | | |
| after | 1 | 200.32 | 186.32 | 515 | 428 | 8 |
| after | 2 | 206.95 | 203.33 | | | |
| after | 3 | 202.72 | 202.10 | | | |

Targets are 167.00 MHz for dsp_clk and 164.02 MHz for sclk. The aligner's
sources are unchanged and gave the same figures as before (223.61, 215.56
and 209.16 MHz on seeds 1 to 3). On seed 1 after the fix the eight RAMs lie at
columns 24 to 40 of row 22, and the drivers of their inputs at columns 30 to
35, rows 4 to 6.

The wrapper register alone also lets seed 1 pass, because it changes the
placement, but on every seed its worst dsp_clk path is still the RAM output
into a fabric register flop placed 14 or 15 rows away (5.57 to 5.78 ns, for
example `mem.0.1.DOB16` at (46,22) to `rd_data` at (46,8) on seed 2). That is
the same conflict, with 0.2 to 0.4 ns left. With the RAM's own register the
dsp_clk margin is 33 to 48 MHz on every seed.

Every critical path after the fix runs from the logic at rows 4 to 6 into a
RAM input at row 22, with 1.3 to 1.9 ns of it in one route:

| seed | dsp_clk path | ns | sclk path | ns |
|---|---|---|---|---|
| 1 | `rd_gray` to `fetch` to CEB | 4.99 | frame lane register to `lock_next` to DIA3 | 5.37 |
| 2 | `rd_gray` to `fetch` to CEB | 4.83 | frame lane register to `lock_next` to DIA3 | 4.92 |
| 3 | `wr_gray` synchronizer to `fetch` to CEB | 4.93 | frame lane register to tag bit to DIA4 | 4.95 |

### Checks

All on the working tree with `BUILD=build/link-timing`:

- `make link-lint` passes, and `make link-test` passes: 11 bench runs
  including `tb_fifo_reg`, 3 Icarus runs and 53 planted faults caught, none
  missed. These run the RTL form of the registered FIFO, not the instance.
  `tb_fifo_reg` reports the same counts as d0c6179 (seed 1, 5,784 written and
  5,122 read).
- `make tb-run TB_JOBS=3` passes 12 of 12 cases (basic1, basic3, rxdrop,
  txdrop, regwrite and the seven domain resets), 2,491 s with the build. The
  bench was built at 15:54 UTC from the whole working tree, which then also
  held other units' uncommitted changes to rtl/sram/sram_engine.sv and
  rtl/dsp/frame_timing.sv.
- `make netlist-check` passes (5 netlists, 114,568 of 139,850 cycles
  compared). It does not include async_fifo (below).
- The instance form was run once through tb_fifo with `SYNTHESIS` defined
  and tests/tb/DP16KD.v for the block RAM (Verilator). It is now kept in
  `make link-test` as `tb_fifo_ram` (seeds 1 and 2 and the three faults),
  and `make link-test` passes with it on the final tree.
  Seeds 1 to 4, two of them with other read clocks, pass with the same word
  counts as the RTL form, and the faults `drop_word`, `read_in_reset` and
  `slow_writer` fail their checks at the same times as in `make link-test`.
  With OCEB tied high instead of `load`, seeds 1 and 2 fail `fifo_data`.
- async_fifo synthesized alone with 132 bits, 512 words and the output
  register gives 8 DP16KD and no distributed RAM, so the inferred memory
  that the instances replace is removed.

### Not checked

- `make netlist-check` does not synthesize async_fifo, so the new DP16KD
  instances are checked only in their RTL form with our model (`tb_fifo_ram`),
  not in a synthesized netlist. The gate-level smoke test (`make tb-gate`)
  would run them in the whole design and was not run.
- No full-size placement was run, so the path from the FIFO's output register
  to the aligner is not shown in the placed image. The aligner's paths from
  the word's tag bits now start at the RAM register's 0.72 ns clock-to-out
  instead of a fabric flop's 0.40 ns. Its out-of-context run starts them at
  0 ns and cannot show this.
- The 2-stream transmit instance was not timed alone. Hold time was not
  checked.
- The behaviour of OCEB and REGMODE_B is taken from tests/tb/DP16KD.v and the
  timing database, not from hardware.

## Aligner with the ready registered a cycle ahead

`make link-ooc` (seed 1) on the working tree committed as 50d8145, whose
aligner loads its ready (`pop_allowed`) a cycle ahead instead of decoding it
from flush_left and out_valid: aligner 176.55 MHz against 167, passing. Its
critical path now runs from hold_count through the skew-window compare and
the join decision into the transmit half of the output register (5.66 ns).
The drop from the 223.61 MHz of 06ca8b4's seed 1 is on a path that the change
did not touch and was not analysed. The receiver and register file were not
rebuilt for this run. The full-size effect is in runs/pnr_full_size.md, run
15.
