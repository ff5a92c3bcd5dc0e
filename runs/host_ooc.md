# Host port, out-of-context timing

We time rtl/host/host_port.sv alone, with the receive FIFO it instantiates, so
that its margin is known before the whole image is placed. Both Ethernet clocks
are 125 MHz and are constrained a third above that, at 167 MHz. The netlist is
made by `synth_ecp5` (yosys 0.69) and placed and routed by nextpnr-ecp5 0.11.1
on the working tree (no commit exists yet) on 2026-12-20. The final figures
below are from 15:49 to 15:57 UTC (seed 1 repeated at 15:57 with the same result).

```
make host-ooc
yosys -p "read_slang <HOST_RTL of mk/host.mk>; synth_ecp5 -top host_port -json build/host/ooc/host_port.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --seed 1 \
  --json build/host/ooc/host_port.json --pre-pack build/host/ooc/clocks.py \
  --report build/host/ooc/host_port.report.json -l build/host/ooc/host_port.pnr.log
```

clocks.py holds `ctx.addClock("eth_rx_clk", 167.0)` and
`ctx.addClock("eth_tx_clk", 167.0)`. Seeds 2 and 3 were run by hand with the
same command on the same netlist.

## Results

| seed | eth_rx_clk MHz | eth_tx_clk MHz | result |
|---|---|---|---|
| 1 (make host-ooc) | 178.67 | 169.72 | pass |
| 2 | 184.30 | 170.10 | pass |
| 3 | 190.01 | 166.33 | eth_tx_clk fails by 0.4% |

| resource | count |
|---|---|
| TRELLIS_COMB (nextpnr) | 3,585 |
| LUT4 / CCU2C (yosys) | 2,457 / 316 |
| TRELLIS_DPR16X4 (event queue) | 49, 98 RAM LUTs |
| TRELLIS_FF | 2,501 |
| DP16KD | 3 (receive FIFO, readout buffer in two 18-bit halves) |
| MULT18X18D | 0 |

The estimate for the unit is 3,000 LUTs. We are 585 over it (20%). The largest
parts are the transmit header mux (about 900 LUTs, one byte out of 80 frame
header bytes per cycle, with every field registered at the job start), the
request engine (replay comparison of 194 bits, decode stages and host
registers) and the parser. This is not met and is listed as open.

## Limiting paths

Every remaining eth_tx_clk limit is a block RAM output into its first fabric
register. yosys maps the RAMs without the DP16KD output register, so 4.26 ns of
the 5.99 ns period is the RAM's clock-to-output and the rest is one routed net:

```
seed 1
Info:   clk-to-q  4.26  4.26 Source buffer_low.0.0.DOB4  (seed 2, same path)
Info:    routing  1.62  5.88 Net buffer_ram_data[4] (28,22) -> (28,4)
seed 3
Info:   clk-to-q  4.26  4.26 Source u_rx_fifo.mem.0.0.DOB0
Info:    routing  1.75  6.01 Net fifo_data[0] (58,22) -> (48,5)
```

There is no logic left on these paths. Their margin depends on the placer
keeping the register near the RAM row, which it did not do for seed 3.

## Fixes on the way

Each row is one seed-1 run of the same command: the final eth_tx_clk figure,
the TRELLIS_COMB count, the critical path it reported and the change made
before the next row.

| run | MHz | COMB | critical path | change |
|---|---|---|---|---|
| 1 | 98.34 | 4,162 | receive FIFO RAM output into the parser checks | register the FIFO output, own-address byte registered ahead, header bytes by case |
| 2 | 123.52 | 4,578 | byte index compare into the body item enable | one packed header array, body window registered one byte ahead |
| 3 | 114.25 | 4,395 | request decision tree into the block read registers | two decode stages, one flag per outcome |
| 4 | 132.54 | 4,281 | parser index adder into the own-address table | table keyed by the current index, header byte registered one ahead |
| 5 | 138.83 | 4,112 | block read time-out into the stored response | time-out flag registered, stored copy taken on entry to RESPOND |
| 6 | 131.89 | 4,045 | job select through the event queue into the header mux | every job field latched at the job start |
| 7 | 141.50 | 3,987 | block read range check in one cycle | range checks and addresses one stage earlier |
| 8 | 151.95 | 4,223 | 11-bit parser index decode | 6-bit saturating field index, separate length counter |
| 9 | 146.03 | 4,108 | readout buffer RAM output into the item register | fabric register after the RAM, four-cycle item fetch |
| 10 | 148.04 | 4,177 | ARP or UDP select in front of the 80-byte header mux | separate UDP and ARP arrays, two registered mux steps |
| 11 | 153.37 | 3,758 | item count times 5 or 7 into the frame length | item body length registered |
| 12 | 146.18 | 3,665 | IP and UDP length checks at the end of a frame | length checks registered every cycle |
| 13 | 155.47 | 3,669 | event queue pointers into the job start | job picked one cycle before it starts |
| 14 | 161.94 | 3,743 | readout RAM output through a LUT into its register | write and read in separate processes |
| 15 | 159.90 | 3,677 | same LUT | buffer as two 18-bit blocks |
| 16 | 158.78 | 3,702 | same LUT, found to be a read-during-write bypass | `no_rw_check`, back to one 36-bit block |
| 17 | 166.56 | 3,689 | RAM output into its register (seed 3 162.47: job start) | frame lengths computed in the pick cycle |
| 18 | 167.87 | 3,673 | RAM output into its register (seed 2 165.65: IP length adder) | IP and UDP lengths registered |
| 19 | 161.08 | not read | RAM output into its register, 1.95 ns of routing | buffer as two 18-bit blocks with `no_rw_check` |
| 20 | 167.98 | 3,715 | RAM output into its register (seed 2 165.07) | block read count compares narrowed to 9 bits |
| 21 | 169.72 | 3,585 | RAM output into its register | final |

## Not checked

- The routed delays of the two crossings inside the unit (the receive FIFO's
  Gray pointers and open flags) were not compared with their 8.0 ns bound; the
  flow check for crossings is not written.
- Hold was not reported separately by this nextpnr run.

## Second pass: seed 3 and the resource count

This pass starts from the working tree on top of commit 868aa6f, with the RTL
of the unit unchanged, and ends on the working tree on top of commit 868aa6f
with the changes below. Both are timed with the same command, on seeds 1, 2 and
3, one netlist per tree copied into each seed folder:

```
make host-ooc HOST_BUILD=build/host/<run>_s<seed> HOST_SEED=<seed>
```

| seed | before rx MHz | before tx MHz | after rx MHz | after tx MHz | after result |
|---|---|---|---|---|---|
| 1 | 178.67 | 169.72 | 243.01 | 167.81 | pass, 0.5% margin |
| 2 | 184.30 | 170.10 | 241.14 | 182.62 | pass |
| 3 | 190.01 | 166.33 (fail) | 223.51 | 174.70 | pass |

| resource | before | after |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 3,585 | 3,522 |
| TRELLIS_FF | 2,501 | 2,277 |
| TRELLIS_RAMW | 49 | 52 |
| DP16KD | 3 | 2 |
| LUT4 / CCU2C / PFUMX (yosys) | 2,457 / 316 / 319 | 2,366 / 317 / 297 |
| TRELLIS_DPR16X4 (yosys) | 49 | 52 |

The unit is still 522 LUTs (17%) over its estimate of 3,000.

### Cause and fix

Seed 3 failed on the receive FIFO's block RAM output into its first register
(4.26 ns clock-to-output and 1.75 ns of routing). The parser takes a byte
every cycle, so the FIFO holds only what the pointer synchronizers and the
clock offset leave in it. We cut it from 512 to 16 entries, which yosys maps
to distributed RAM, so this block RAM output is gone and one EBR is free.

The logic paths that then set the limit were fixed one at a time:

- the end item of a block read (a 21-bit adder) fed three range compares in
  one cycle. It is now registered a stage ahead. The request fields are final
  at least five cycles before the parser raises request_valid, and DECODE
  waits three more, so the decision still reads settled flags.
- the parser's own-address table decoded the byte index and selected the byte
  in one cycle. A 4-bit code for the byte is now registered one byte earlier.
- the response value was chosen from the state and the outcome flags in front
  of its register. The value decided in DECIDE is now a register of its own.
- reading the event queue's distributed RAM live in front of the header mux
  gave 5.7 to 5.9 ns, so the event fields are latched when the event is
  picked.

The flip-flops came from copies of fields whose source already holds them:

- the response header fields are read live in host_tx, because the engine and
  the parser hold them until response_sent (248 flip-flops less, 194 added
  back for the event fields).
- the block read fields and the bus write data come from the decode stage and
  the request, and block words are written into the readout buffer without a
  register.
- a MAC, IP or port write no longer keeps a written copy. The register select
  is kept and request_data is applied when the response has left.
- the first word of a 7-byte item goes straight into the prefetch register.

### Runs

Each row is one netlist on the three seeds (eth_tx_clk MHz).

| run | change before the run | seed 1 | seed 2 | seed 3 | FF | COMB |
|---|---|---|---|---|---|---|
| 1 | 16-entry receive FIFO | 171.38 | 173.85 | 165.18 (end item) | 2,471 | 3,619 |
| 2 | end item registered, prefetch and block fields | 175.44 | not run | not run | 2,425 | 3,602 |
| 3 | response and event fields read live | 175.56 (event RAM) | 170.10 | 170.62 (event RAM) | 2,177 | 3,503 |
| 4 | event fields latched | 159.87 (address table) | 177.62 | 165.18 (response value) | 2,371 | 3,522 |
| 5 | address code, decided value | 175.84 | 173.76 | 183.69 | 2,407 | 3,518 |
| 6 | address copies and buffer write register removed | 167.81 | 182.62 | 174.70 | 2,277 | 3,522 |
| 7 | a second register after the readout buffer | 169.58 | 182.15 | 172.80 | 2,314 | 3,516 |

Run 7 was taken out again, so the final tree is run 6. make host-test passed
on run 6 (7,386 checks, 0 failed, all 17 planted faults caught, block reader
30 passed). `make tb-run TB_JOBS=2` on run 6 passed 10 of its 12 runs. A second
tb-run, started by another process in the same build/tb/runs folder, deleted
the logs of reset_ref and reset_rx while they ran, so these two were run again
alone from the same binary (`Vtb_top +cases=build/model/cases +seed=1
+reset=ref`, then `+reset=rx`) and both passed (8 checks each, 0 missed).

### What is still open

Seed 1 passes by 0.5% only. Its limit is again the readout buffer's block RAM
output, where 4.26 of the 5.99 ns are the RAM's own clock-to-output:

```
Info:   clk-to-q  4.26  4.26 Source buffer_low.0.0.DOB10
Info:    routing  1.70  5.96 Net buffer_ram_data[10] (24,22) -> (23,4)
```

The placer keeps the first register near the logic at the top rows and not
beside the RAM. Run 7 gave that register no other load, and it was still
placed 17 rows away (1.52 to 1.63 ns). The same netlist placed at 180 MHz
with `--timing-allow-fail` (a probe, not part of the flow) gave exactly the
same 167.81 and 174.70 MHz on seeds 1 and 3, so a tighter target does not move
these registers either. In the full image the RAM sits below the host region
(rows 1 to 16, block RAM from row 22), where the path has the 8 ns period of
eth_tx_clk.

Not checked in this pass:

- The FIFO's distributed RAM is written on eth_rx_clk and read on
  eth_tx_clk. nextpnr reports the crossing as register to synchronizer only
  (0.94 to 1.12 ns, seeds 1 to 3), and the RAM data path is not a timed arc.
  A word is read only after its pointer step has passed the two-flop
  synchronizer, as with the block RAM before.
- Hold was not reported separately, and the full image was not placed.

## Third pass: sessions and the readout buffer's output register

This pass times the working tree on top of 365c468 after the protocol moved to
version 2 with sessions (a 32-bit session register, its compares, OPEN and
NO_SESSION in the request engine, and the session bytes in the parser). The
working tree also holds changes to host_engine.sv (history block read) and
host_tx.sv (its reset) that other work made at the same time, so the netlists
below include them. Each run is one netlist on three seeds:

```
make host-ooc BUILD=build/hostrtl HOST_BUILD=build/hostrtl/<run>_s<seed> HOST_SEED=<seed>
```

| run | change before the run | seed 1 | seed 2 | seed 3 | FF | COMB |
|---|---|---|---|---|---|---|
| 1 | sessions, parser index widened to 7 bits | 155.47 (parser index) | 177.05 | 165.29 (parser index) | 2,359 | 3,657 |
| 2 | parser index back to 6 bits, session bytes counted apart | 171.38 | 164.37 (readout RAM) | 175.62 | 2,357 | 3,704 |
| 3 | readout buffer in DP16KD with its output register | 174.79 | 182.38 | 178.67 | 2,321 | 3,675 |

eth_tx_clk in MHz, all at 167 MHz. eth_rx_clk passed in every run (210.93 MHz
or more).

### Cause and fix

The session field sits at bytes 62 to 65 of the frame, past the 6-bit index of
the parser. Run 1 widened the index to 7 bits, and the path from the index
adder through the own-address code decode went to 6.43 ns on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source u_parser.index_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  6.43 Source u_parser.expected_code_TRELLIS_FF_Q_3_DI_LUT4_Z_D_TRELLIS_FF_Q.M
Info: 2.12 ns logic, 4.31 ns routing
```

Run 2 keeps the 6-bit index and loads a 3-bit count of session bytes at the
last data byte. Seed 2 then failed by 1.6% on the readout buffer, the path
that the second pass left open:

```
Info:   clk-to-q  4.26  4.26 Source buffer_high.0.0.DOB5
Info:    routing  1.82  6.08 Net buffer_ram_data[23] (19,22) -> (18,3)
```

yosys does not map the output register of the DP16KD, so the new
rtl/host/readout_buffer.sv instantiates the two block RAMs with
REGMODE_B = OUTREG under SYNTHESIS, and keeps a behavioural two-cycle read for
simulation. The read latency stays two cycles and the fabric register after
the RAM is gone. A probe of one DP16KD on its own gave a clock-to-output of
0.72 ns with OUTREG against 4.26 ns without. All three seeds now end on the
same logic path, the request address through the host register read mux into
local_read (5.48 to 5.72 ns, about 4.2 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source u_parser.request_address_TRELLIS_FF_Q_16.Q
Info:      setup  0.00  5.72 Source u_engine.local_read_TRELLIS_FF_Q_18.M
Info: 1.31 ns logic, 4.41 ns routing
```

| resource (yosys) | second pass | run 3, working tree | run 3 without the other changes |
|---|---|---|---|
| LUT4 | 2,366 | 2,517 | 2,523 |
| CCU2C | 317 | 318 | 316 |
| PFUMX | 297 | 339 | 326 |
| TRELLIS_FF | 2,277 | 2,321 | 2,318 |
| DP16KD | 2 | 2 | 2 |

The last column is HEAD with only the session, version and readout buffer
changes, synthesized but not placed. The sessions cost about 160 LUTs and 77
flip-flops, and the output registers inside the RAMs save 36 flip-flops. The
unit is now 675 TRELLIS_COMB (23%) over its estimate of 3,000 LUTs.

### Not checked

- The simulation never runs the DP16KD branch of readout_buffer.sv, and the
  yosys cell library has no behaviour for DP16KD. Its hookup (word address on
  AD[13:4], byte enables on ADA[1:0], two-cycle read) was checked once outside
  the repository: tests/host/tb_host.sv passed with SYNTHESIS defined and a
  behavioural DP16KD written for the check, and failed on all three block-read
  comparisons when REGMODE_B was set to NOREG. The gate-level smoke test would
  be the place for it.
- The MDIO master (rtl/host/mdio_master.sv) sits in gomera_top and is not part
  of this target. Its input is a two-flop synchronizer on an asynchronous pin.
- Hold was not reported separately, and the full image was not placed.

## Fourth pass: run 9 paths in host_tx and the register file

`make host-ooc BUILD=build/srtim HOST_SEED=<n>` for n = 1 to 4, working tree
on top of commit 1a45f2d (21 December, 07:34 to 07:41 UTC). The target now
keeps every seed in its own folder (`$(HOST_BUILD)/ooc/seed<n>`), so seeds
can run side by side. Both clocks pass at 167 MHz on all four seeds.

| seed | eth_rx_clk MHz | eth_tx_clk MHz | third pass, run 3, eth_tx_clk MHz |
|---|---|---|---|
| 1 | 232.45 | 189.18 | 174.79 |
| 2 | 245.16 | 174.09 | 182.38 |
| 3 | 224.22 | 178.00 | 178.67 |
| 4 | 229.31 | 175.75 | not run |

| resource (nextpnr) | third pass, run 3 | fourth pass |
|---|---|---|
| TRELLIS_COMB | 3,675 | 3,647 |
| TRELLIS_FF | 2,321 | 2,328 |
| TRELLIS_RAMW | 52 | 52 |
| DP16KD | 2 | 2 |

The right column is the last recorded figure and not a run of this pass. The
RTL of 1a45f2d was not timed out of context, so the table has no before
column of the same tree.

### Cause and fix

In the full-size run 9 eth_tx_clk failed on seeds 2 and 4 (121.88 and
119.67 MHz) inside `host_tx`. The prefetched item flag `next_valid` went
through the `item_left` compares into the enable of the 56-bit item register
and into the synchronous clear of `next_valid` itself, four LUTs with 3.3 to
3.4 ns nets between cells 40 columns apart. The frame counters were cleared
by `!busy`, which yosys maps as a LUT in front of 45 LSR inputs, since the
ECP5 flip-flop takes an active-high clear only.

- `item_left` has two decoded flags beside it (`item_empty`, `item_ending`),
  so the load decision is one LUT of four flip-flops, and the item register's
  enable (`item_take`) is one LUT of three.
- `idle`, the complement of `busy`, is a flip-flop of its own and clears the
  position, byte index, fetch and body state.
- `data_length` is reset, for the four-state run (runs/signoff_sim.md).

Seeds 1 and 3 of run 9 failed in the register file (`take_addr` through the
read mux into `done_read`, 7.4 to 7.5 ns of 8), which is not part of this
target. The read mux now takes one-hot selects decoded apart for the general,
detector setting and detector result groups and registered with the request
under `keep`, so no decode is shared between groups and each mux is an AND-OR
of flip-flops. The access still answers three cycles after the request is
taken, as doc/interface.rst states. The detector results are cleared from a
flip-flop per band (the host or DSP reset, registered) instead of a LUT in
front of 190 LSR inputs per band, and their toggle is taken one cycle later
with it, so a decision and a clear keep their order.

The worst eth_tx_clk paths of this pass are in the parser (seeds 1, 3 and 4,
from the receive FIFO word or `active` into the request fields) and in the
request engine (seed 2, from the state into the block read clear, 5.74 ns).
`host_tx` is on none of them.

### Checks

`make host-test BUILD=build/srtim` passes: tb_host 7,588 checks with 0
failed, the 17 planted faults caught, the block reader bench 756 passed with
both of its faults caught, and tb_session 43 checks with its 5 faults caught.

### Not checked

- The register file was not timed out of context, and the full image was not
  placed, so the read mux change is judged from its cause only.
- Hold was not reported separately.

## Fifth pass: run 10 paths in the register file and the parser

`make host-ooc BUILD=build/regs-host-timing/<tree> HOST_SEED=<n>` for seeds 1
and 2, on 21 December from 12:38 to 13:05 UTC. "Before" is commit dda0442 as
committed. "After" is the working tree after dda0442 with only the changes of
this pass (register_file.sv, host_parser.sv and host_port.sv, and the SRAM
files of runs/sram_ooc.md, attempt 15). Files that other work was editing in
the shared tree at the time were left at dda0442 for these runs.

| seed | before eth_rx_clk | before eth_tx_clk | after eth_rx_clk | after eth_tx_clk |
|---|---|---|---|---|
| 1 | 232.45 | 189.18 | 222.87 | 193.46 |
| 2 | 245.16 | 174.09 | 228.83 | 185.60 |

MHz, both clocks at 167 MHz, all pass. The before figures repeat those of the
fourth pass exactly.

| resource (nextpnr) | before | after |
|---|---|---|
| TRELLIS_COMB | 3,647 | 3,772 |
| TRELLIS_FF | 2,328 | 2,350 |
| TRELLIS_RAMW | 52 | 52 |
| DP16KD | 2 | 2 |

### Cause and fix

The full-size run 10 (9ece50c) missed eth_tx_clk on seed 1 in the register
file, 9.97 ns against 8 ns:

```
clk-to-q  0.40 u_registers.take_field_TRELLIS_FF_Q_7.Q [66, 80]
routing   1.90 ... -> u_registers.u_ack.sync_LUT4_C_Z_LUT4_C_D_LUT4_Z.B [49, 68]
routing   1.84 u_registers.take_valid_LUT4_D_Z_LUT4_Z.F [49, 67] -> ... [77, 68]
routing   2.43 u_registers.take_valid_LUT4_D_Z_LUT4_D.F [77, 68] -> u_registers.done_field_TRELLIS_FF_Q_23.LSR [62, 37]
```

The write check (field hit, value check, commit pending from the acknowledge
synchronizer) was ANDed with take_valid and cleared the 25 done_field
flip-flops through their LSR, so the whole check had to reach flip-flops spread
over half the device.

- done_field is now a plain copy of take_field. The check ends in one
  flip-flop, done_write, and each pending field is written on done_write and
  its done_field bit, one LUT of two flip-flops in front of its enable. The
  control pulses and the error clear follow the same pattern (done_control,
  done_clear beside done_data).
- take_setting (the address is a pending setting) is registered with the
  request, so write_pending no longer ORs the 25 field bits.
- transfer is loaded from four copies of the commit decision under `keep`,
  119 flip-flops each, with no reset term in front of the enable. It may now
  load during a host reset, when request does not move, so the DSP side never
  samples it then. Run 10 had this enable at 7.60 ns through one LUT.

The access still answers three cycles after the request is taken and every
port is cycle-exact with dda0442. With `synth_ecp5 -top register_file`, the
LUT-driven LSR nets of the unit went from 7 nets on 589 flip-flops to 4 nets
on 541. The 509 of `rst` are the reset synchronizer's flip-flop in the
image. The others are the two read select groups (14 each, decoded from the
bus address in front of their register) and the four control pulses.

The parser's `active` flag ended at 8.06 ns on seed 1 of run 10 and was the
worst eth_tx_clk path of this target before the change (5.29 ns, four LUTs,
a PFUMX and two L6MUX from the FIFO output register). Its next value tested the
byte against constants and against the own-address byte at 25 indices.

- host_port now decodes nine constant compares of each byte (0xFF, 0x00,
  0x01, 0x04, 0x06, 0x08, 0x11, 0x45, bits 5:0 zero) in front of the FIFO
  output register, beside the byte.
- The parser decides the checks of the next byte with the current one, keyed
  by the current index, and keeps them in flip-flops: which class bits the
  byte needs, whether it must equal the own-address byte (and may be 0xFF),
  and whether the frame's slot was taken. A byte is then judged by one 8-bit
  compare, the class bits and these flip-flops.
- session_left, header_sum and header_ok are cleared from a flip-flop in the
  cycle after the first byte, since they are first used at byte 14 of an IPv4
  frame.

A simulation check in host_parser.sv compares the new decision with the
previous form of the checks on every byte of an active frame.

| run | change before the run | seed 1 eth_tx_clk | worst path |
|---|---|---|---|
| 1 | class bits, next-byte checks keyed by index + 1 | 172.68 | shared index adder into the arp_mac enable, 5.79 ns |
| 2 | checks keyed by the current index | 177.59 | frame_valid into the session_left LSR, 5.63 ns |
| 3 | session and checksum cleared from a flip-flop (final) | 193.46 | udp_length compare into fields_ok, 5.17 ns |

Run 1 was taken on the shared working tree of the time, which held another
unit's change to async_fifo.sv; runs 2 and 3 on the tree described above.
Seed 2 of the final tree ends in host_tx (the byte index into arp_group,
5.39 ns) and no longer in the request engine's block read clear (5.74 ns).

### Checks

`make host-test BUILD=build/regs-host-timing` passes on the final tree:
tb_host 7,588 checks with 0 failed and its 17 planted faults caught, the block
reader bench 756 passed with both of its faults caught, and tb_session 43
checks with its 5 faults caught. The register file's own bench (`make
link-test-pass link-test-faults BUILD=build/regs-host-timing`, tb_regs) passes
with its 20 planted faults caught, and the other link benches pass too. The
register file OOC target of mk/link.mk (`register_file`, seed 1, both clocks
at 167 MHz) gives 197.94 MHz on clk before, limited by the done_field LSR
(5.05 ns), and 256.41 MHz after.

`make tb-run BUILD=build/regs-host-timing TB_JOBS=4` on the after tree, with
the cases of `make model-cases` in the same build folder, passes all 12 runs
(five cases and seven reset tests, 38 minutes), so the host protocol at the
RGMII pins is unchanged.

The parser check was seen to fail once: with the IPv4 check of byte 14
planted to require 0x00 instead of 0x45 (a copy of the tree, not kept),
tb_host stopped with `parser: byte check 1 at index 14, reference 0`.

### Not checked

- The full image was not placed, so the register file and parser fixes are
  judged from the out-of-context runs and the synthesized netlist only. The
  register file is not part of this target.
- eth_rx_clk fell by 10 and 16 MHz on the two seeds with no change to its
  logic. Its worst path is inside host_mac_rx (length into fifo_data, 4.49 ns
  on seed 1), and it still passes with 33% margin.
- The parser's flags add 125 TRELLIS_COMB. The unit is now 772 (26%) over its
  estimate of 3,000 LUTs.
- Other run 10 endpoints of eth_tx_clk in these units were left as they are,
  all under 7.4 ns: the MDIO master's frame LSR (7.28 ns), the request field
  enables of the parser (7.10 to 7.18 ns) and the transmit buffer address
  enable (7.38 ns, seed 3). The committed settings' enable on dsp_clk (7.24 ns)
  is also unchanged.
- Hold was not reported separately.

## next_valid without a reset of its own

`make host-ooc` (seed 1) on the working tree committed as 50d8145, with the
host transmitter's next_valid cleared by data terms instead of a reset that
gave the flop a slice alone: eth_tx_clk 179.99 MHz and eth_rx_clk 253.36
against 167, passing. The worst eth_tx_clk path runs from the parser's request
address into the engine's local read register (5.56 ns), not through the
transmitter. The full-size effect is in runs/pnr_full_size.md, run 15.
