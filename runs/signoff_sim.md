# Gate-level smoke test and four-state run

The release asks for the top-level smoke test to pass on the synthesized
netlist and for a short four-state run to show no unknown control output
after reset. Both are targets of `make full`, as `make tb-gate` and
`make tb-xcheck`, and neither is in CI: the gate-level build alone takes
23 to 27 minutes and the four-state run 14.

## Gate-level smoke test

`make tb-gate` writes the netlist from the JSON that place and route reads
(`$(BUILD)/flow/gomera.json` of `make synth`), so the simulated netlist is
the placed one. Verilator 5.046 compiles it with the ECP5 cell library of
yosys 0.69 and our models of the cells that the library lacks or that
Verilator cannot take. The bench is tb_top with `TB_GATE`, which is the whole
basic1 case of the RTL runs: bit-level links with drifting clocks, register
writes, readout and events through the RGMII pins, and every window record
and sum compared with the model.

| cell (netlist of run 2) | count | model |
|---|---|---|
| TRELLIS_FF | 62,616 | yosys common_sim.vh |
| LUT4 | 30,156 | yosys common_sim.vh |
| CCU2C | 12,139, of which 5,762 from fft_carry_chain with 11 INIT1 values | yosys ccu2c_sim.vh |
| TRELLIS_DPR16X4 | 453 | yosys common_sim.vh |
| DP16KD | 189 (x18, x36 and x4; 2 with the output register) | tests/tb/DP16KD.v |
| MULT18X18D | 150 (124 with input, pipeline and output registers, 26 without the pipeline register) | rtl/sim/MULT18X18D.sv |
| TRELLIS_IO | 36 (SRAM data pads) | tests/tb/TRELLIS_IO.v |
| IDDRX2F, IDDRX1F, ODDRX1F, CLKDIVF, ECLKSYNCB, EHXPLLL | 26, 5, 7, 2, 2, 1 | rtl/sim |
| $_TBUF_ | 1 (eth_mdio) | yosys simcells.v |

The target fails unless ccu2c_sim.vh is the only source that defines CCU2C,
so the carry chains run on the yosys model and on no RTL description of
their own; Verilator would otherwise pick one of two definitions with a
warning. The netlist check (`tests/tb/netlist_cells.py`) lists every
MULT18X18D configuration of the netlist and fails if one is missing from
the multiplier model check.

### Runs

| | run 1 | run 2 |
|---|---|---|
| command | the steps of `make tb-gate BUILD=build/signoff`, by hand | `make tb-gate BUILD=build/signoff` |
| RTL | working tree of 02:37 UTC on 365c468, with the PIM synthesizer, segmenter window and host sessions of a3fddb6 to 08ab285 before their commit and a first form of the SRAM data pads; matches no commit | working tree of 04:41 UTC, equal to the RTL of f6e1345 and 2dc7cc5 |
| bench | tb_top of 03:09 UTC | tb_top of 04:51 UTC, as committed in 5dda4e2 |
| synthesis | 8 min 40 s | 8 min 24 s |
| Verilator build (-j 4) | 26 min 49 s, 5.5 GB | 23 min 20 s, 5.5 GB |
| basic1, seed 1 | PASS, 18 checks, 0 missed | PASS, 18 checks, 0 missed |
| simulated, wall time | 3.32 ms in 1,512 s (2.2 µs/s, 38 MB) | 3.32 ms in 1,814 s (1.8 µs/s, 39 MB) |
| whole target | | 62 min 34 s |

The same case at RTL took 397 s on the same machine (8.0 µs/s, working tree
of 04:29 UTC), so the netlist costs a factor of four to five. The whole case
fits the release run, and no shorter form was needed. Run 2, from its log:

    window seq=3 set=0 valid=1 ref_valid=1 frames=1 ref_frames=1 segs=79 ref_segs=79 status=0e
        14336 sums equal
    sram: errors 0 (setup 0, hold 0, contention 0, protocol 0, clock 0, unknown 0)
    host: 136 requests, 7 copies resent, 7 responses lost, 0 late copies, 1 sessions, longest response 158.3 us
      ok   window sums read over Ethernet (6 blocks of 206, 0 failures)
      ok   alarm events match the model within 0.75 ms of the closing marker (8 of 8, 0 failures, 0 unmatched, longest 220.4 us)
    PASS basic1 (18 checks passed, 0 missed)

### Run 3, on 9ece50c

`make tb-gate` from a clean clone of 5c20e9c, whose RTL is that of 9ece50c,
seed 1, TB_JOBS=4, beside the routers of run 10 and other simulations: the
multiplier model check caught its bad inputs, and basic1 passed all 18
checks on the netlist in 2,059 s. The whole target took 4,062 s.

    window seq=3 set=0 valid=1 ref_valid=1 frames=1 ref_frames=1 segs=79 ref_segs=79 status=0e
        14336 sums equal
    sram: errors 0 (setup 0, hold 0, contention 0, protocol 0, clock 0, unknown 0)
    PASS basic1 (18 checks passed, 0 missed)

### What it took

- Icarus had not elaborated the mapped netlist after 41 minutes (1.4M lines,
  2.2 GB), so the gate-level run uses Verilator. Three stack samples were all
  in its elaboration of generate blocks, which TRELLIS_FF has three of.
- The first Verilator build spent 28 minutes on one of its four C++ units
  and was stopped after 60 minutes with a second unit still in gcc. The
  netlist gives functions of 13,000 register updates, which gcc -Os takes
  minutes each for. With `--output-split-cfuncs 500` the whole build takes
  23 to 27 minutes.

  | build | C++ of the largest unit | whole build |
  |---|---|---|
  | default splitting | 28 min, next unit over 44 min | stopped at 60 min |
  | `--output-split-cfuncs 500` | within the total | 26 min 49 s |

- Verilator rejects the yosys TRELLIS_IO ("Unsupported: tristate in
  top-level IO: 'T'"), because its test for an undriven T makes T a tristate
  port. The target removes that one module from a copy of common_sim.vh and
  uses tests/tb/TRELLIS_IO.v, which drives the pad from T and I alone.
- The netlist keeps no `sram_dq_oe`, which the bench's SRAM contention check
  needs under a two-state simulator. The gate build takes the inverted T of
  the first data pad for all 36, as the RTL takes one enable for all.
- The library's DP16KD is a black box. tests/tb/DP16KD.v follows the port
  use of yosys's block RAM mapping (x18 byte enables on AD[1:0], x36 writes
  on port A with DIA low and DIB high, reads on port B), the INITVAL layout
  of 18 bits in every 20, zeroed output latches, the write modes and the
  output register. It refuses mixed widths, chip-select decoding, clock
  inversion and initial contents of a x1, x2 or x4 memory.

### Multiplier model check

`make tb-gate-multiplier` synthesizes `tests/tb/mult18_pair.sv`, which holds
both mult18_reg configurations of the design and two inferred products, and
compares the netlist with rtl/sim/MULT18X18D.sv against the product and a
reference pipeline in the testbench, with a random clock enable. It runs in
Icarus and in Verilator, and each run is repeated with two bad inputs.

| run | Icarus | Verilator |
|---|---|---|
| plain | PASS, 2000 products, 1997 registered and pipelined | PASS, same |
| operand bit flipped on one cycle | caught: 1 unregistered, 1 registered, 1 pipelined wrong | caught, same |
| registered products expected one clock enable late | caught: 1997 registered, 1997 pipelined wrong | caught, same |

The earlier gate-level model in tests/tb covered the unregistered
configuration only and is removed, so RTL and netlist runs share one model.
The netlist check found both configurations of the netlist in the model
check, and with a check netlist holding no multiplier it fails with both
reported as not checked. The CCU2C definition check was seen to fail once
by hand, with rtl/fft/fft_carry_chain.sv added to the sources.

### Not checked

- The reset tests force the reset synchronizers by their RTL names, which
  the netlist does not keep. Under `TB_GATE` they stop with "cannot run", and
  only basic1 is run on the netlist.
- The run has no delays. Timing is left to nextpnr.
- The DP16KD, MULT18X18D and I/O models follow yosys's mapping and our
  reading of the cells, not silicon.

## Four-state run

`make tb-xcheck` runs Icarus 13 on the RTL as the synthesis front end
elaborates it (read_slang, proc, flatten, memory_collect, opt_clean, before
any mapping), with yosys's simlib.v and the same cell models as above, the
pads being rtl/sim/BB.sv. A
flip-flop without a reset or an initial value starts unknown, as none does on
the device after configuration, and a mux with an unknown select gives an
unknown wherever its inputs differ. Icarus cannot read the RTL itself. Before
the FFT's string parameters it stops on a packed array parameter (csd_sum),
named assignment patterns (drain_sequencer, pim_synth) and `inside`
(sram_engine), and mult18_reg and block_reader need changes as well. The
front end reads all of it, so no RTL file was changed for Icarus.

The bench is tb_top with `TB_XCHECK`. Both links play basic1, the host
resolves the device, opens a session, reads ID and STATUS and starts an MDIO
read, and the board reset is applied again at 110 µs for 2 µs, after which
the host repeats its requests. The run ends at 200 µs. Each group of outputs
is checked from the first release of its domain's reset, plus a settling
time of two cycles of that domain's clock, to the end, through the second
reset. The check samples every 1 ns and at every output change, and counts
an unknown only if it is still there 1 ps later.

| group | outputs | reset, clock | left out |
|---|---|---|---|
| SRAM | sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_a, sram_bw_n, sram_dq | sram_rst, sram_pll_clk | sram_dq bits that the device does not drive |
| Ethernet transmit and MDIO | eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_mdio, eth_rst_n | eth_tx_rst, eth_tx_clk | eth_txd while eth_tx_ctl is low |
| DSP status | led[2:0] | dsp_rst, dsp_clk | none |
| Ethernet receive | led[3] | eth_rx_rst, eth_rxc | none |

### Result

`make tb-xcheck BUILD=build/signoff` on the working tree of 04:22 UTC, whose
RTL is that of f6e1345 and 2dc7cc5: FAIL. The plain run took 862 s and, in
the last run of the target with the bad input below, 960 s for 200 µs, with
the same figures both times.

| group | unknown samples |
|---|---|
| SRAM | 290,305, from 4.41 µs |
| Ethernet transmit and MDIO | 274,581, from 4.71 µs |
| DSP status | 0 |
| Ethernet receive | 0 |

Every group was known at the release of its reset. The device answered the
host's ARP requests with frames of unknown length and no request got a
response, and the SRAM model counted 28,976 unknown pin levels after the
SRAM reset.

A dump of the netlist from 4.3 to 4.8 µs traces two causes:

    4349839 \u_sram.u_engine.state 100
    4356506 \u_sram.u_engine.state 101
    4369840 \u_sram.u_engine.cal_count 1
    4369840 \u_sram.u_engine.state x          (rd_match unknown, rd_data floating)
    4407175 \u_detector_events.totals_end 0 -> x
    4687186 \u_host.u_tx.busy 1 -> x

- The SRAM latency calibration (state S_CAL_MATCH) tests `rd_match` every
  cycle after its read, also in the cycles before the SRAM drives the bus.
  The data pins have PULLMODE=NONE, so the bus floats there and the match is
  unknown. The calibration state, then the pins, the totals path and the
  window-complete event become unknown. On the device the match depends on
  what a floating 36-bit bus reads as.
- With the bus held low by a pull-down in the bench, the SRAM group stays
  known, but the host transmitter's first frame still goes unknown. In the
  first busy cycle it compares `position` with `end_position`, which is
  registered from `data_length` a cycle late, and `data_length` has no reset.
  On the device it starts at zero after configuration, so end_position is 23
  and the compare is false.

| diagnostic run (by hand, bench files not kept) | SRAM | Ethernet transmit | others |
|---|---|---|---|
| bench as committed, 12 µs | unknown from 4.41 µs | unknown from 4.71 µs | known |
| data bus held low, 40 µs | known | unknown from 4.71 µs | known |
| data bus held low and every flip-flop started at zero (yosys `setundef -zero -init`), 60 µs | known | known | known |

The bad input drives eth_rx_ctl to an unknown level for 1 µs, 10 µs before
the second reset, and must make unknown a group that the plain run finds
known. It does (665 s for 120 µs):

    100018767 unknown Ethernet receive (led[3]) output: ...0x
      MISS no unknown Ethernet receive (led[3]) output after reset (1498 samples)
    CAUGHT rx_ctl: no unknown Ethernet receive (led[3]) output after reset

The first bad input, an unknown level on rst_n in place of the second
reset, left every group as the plain run had it: a reset flip-flop written
as `if (arst)` takes an unknown reset as no reset, so the four-state run
cannot see one. The target was changed to the input above.

Two faults of the bench were found and fixed on the way: Icarus 13 reports
`$isunknown` of a function result of more than 64 bits as unknown when it
is not, so the value is copied to a variable first, and the SRAM model's own
unknown-pin count started before the SRAM reset had released.

### Not checked

- A reset of one domain alone, in four-state. The board reset releases every
  domain twice.
- The mapped netlist in four-state, for the Icarus reason above.
- Memories start unknown in the elaborated RTL, while the block RAMs start at
  their INITVAL on the device. No unknown output in the runs came from one.

### Rerun with both causes fixed

Two changes address the causes above:

- The latency calibration in `sram_engine` reads the complement at 1,048,574
  sixteen times before the pattern read and in every cycle after it, until the
  match and then 32 cycles more. Every bus sample that the compare sees is
  then driven by the SRAM, so `rd_match` is known, and on the device it no
  longer depends on what a floating bus reads as. The measured latency is the
  same (11 cycles in the SRAM unit testbench), and the pattern, addresses and
  count are unchanged.
- `data_length` in `host_tx` is reset with the job state (to 60, the padded
  minimum).

The SRAM pin registers lost their reset in the same working tree (they now
take flip-flops of the engine that start idle from configuration and reset),
which is covered by the SRAM group of this run.

`make tb-xcheck BUILD=build/srtim` on the working tree of 07:34 UTC on top of
1a45f2d, with the bench files of 1a45f2d (`TB_BENCH` pointed at copies of
`tests/tb/*.sv` taken by `git show`, because `tests/tb/host_model.sv` in the
working tree held changes that Icarus 13 cannot parse, "syntax error" at a
cast of `atohex()`). The working tree also held RTL changes of other work in
progress (aligner, link receiver, segmenter, drain sequencer, frame timing,
twiddle), which the netlist includes. Result: FAIL, on the host check alone.
The plain run took 797 s for 200 µs and the run with the bad input 587 s for
120 µs.

| group | f6e1345 and 2dc7cc5 (above) | this run |
|---|---|---|
| SRAM | unknown from 4.41 µs | known |
| Ethernet transmit and MDIO | unknown from 4.71 µs | known |
| DSP status | known | known |
| Ethernet receive | known | known |

```
  ok   no unknown SRAM output after reset (0 samples)
  ok   no unknown Ethernet transmit and MDIO output after reset (0 samples)
  ok   no unknown DSP status (led[2:0]) output after reset (0 samples)
  ok   no unknown Ethernet receive (led[3]) output after reset (0 samples)
  MISS host requests before and after the second reset (1 of 2 sequences, 0 host errors)
  ok   SRAM pins after the SRAM reset: setup, hold, contention, protocol, clock and unknown (0 errors, 1 before)
FAIL xcheck (7 checks passed, 1 missed)
```

The bad input still makes a group unknown that the plain run finds known:

```
  MISS no unknown Ethernet transmit and MDIO output after reset (27099 samples)
  MISS no unknown Ethernet receive (led[3]) output after reset (1501 samples)
CAUGHT rx_ctl: no unknown Ethernet receive (led[3]) output after reset
```

### Run on 9ece50c

The second host sequence no longer waits for eth_rst_n, which the device
holds low for 10 ms after the second reset, far past the end of the run. The
bench's PHY passes frames during its reset, as in every top-level case. The
host model's script player is left out of the Icarus build (Icarus 13 aborts
on it with an internal assertion, and this run plays no script).

`make tb-xcheck BUILD=build/xc` on the RTL of 9ece50c (unchanged through
b1a35f5) with the bench of b1a35f5: PASS. The plain run took 908 s for
200 µs and the run with the bad input 671 s for 120 µs.

```
SRAM: reset released at 3996.5 ns, known from then on
Ethernet transmit and MDIO: reset released at 3999.2 ns, known from then on
DSP status (led[2:0]): reset released at 3999.2 ns, known from then on
Ethernet receive (led[3]): reset released at 1013.7 ns, known from then on
  ok   host requests before and after the second reset (2 of 2 sequences, 0 host errors)
PASS xcheck (8 checks passed, 0 missed)
CAUGHT rx_ctl: no unknown Ethernet receive (led[3]) output after reset
```

### Still failing or not checked

- The second host sequence runs while eth_rst_n is still low, which a real
  PHY would not answer. The run shows that the device's side answers with
  known levels after the reset, not that the PHY reset is released.
- The SRAM model reports one unknown control level at 117.8 ns, before the
  first release of the SRAM reset. It is outside the checked interval. The
  pin registers have no reset and take their value at the first sram_clk
  edges.
- A reset of one domain alone, the mapped netlist, and memories at their
  INITVAL are still not covered, as above.

## Four-state run on 6b1771e

`make tb-xcheck BUILD=build/xc` on a clean clone of 6b1771e, 21 December,
beside the release cases and a place-and-route run. Plain run: PASS, 8
checks, 939.86 s. Every output group is known from its reset release on
(SRAM from 3,996.5 ns, Ethernet transmit and MDIO and the DSP status from
3,999.2 ns, Ethernet receive from 1,013.7 ns), both host sequences complete
without a host error, and the SRAM pins show no error after the SRAM reset.
The planted bad input (`+fault=rx_ctl`) fails 3 of 8 checks and the target
reports `CAUGHT rx_ctl: no unknown Ethernet receive (led[3]) output after
reset`.

`make tb-gate BUILD=build/gate` on the same clone: basic1 passes on the
synthesized netlist, 18 checks, 0 missed, 1,827.55 s of simulation after a
build that ended at about 28 minutes.

## Gate-level run on a8f2724

`make tb-gate` on a clean clone of a8f2724, whose RTL is that of 7e99afc,
22 December, beside the release cases and the coverage build: basic1 passes
on the synthesized netlist, 18 checks, 0 missed, 842.57 s of simulation,
1,857 s for the whole target.

`make tb-xcheck` on the same clone, after the gate-level run, 699 s for the
target: the plain run passes 8 checks, every output group known from its
reset release on (SRAM from 3,996.5 ns, Ethernet transmit and MDIO and the
DSP status from 3,999.2 ns, Ethernet receive from 1,013.7 ns), and the
planted bad input (`+fault=rx_ctl`) fails 3 of 8 checks: `CAUGHT rx_ctl: no
unknown Ethernet receive (led[3]) output after reset`.

## Gate-level and four-state runs on ae63b00

`make tb-gate` on a clean clone of ae63b00 (the drain of an rx-invalid frame
as header and trailer, the pause after each window, the registered aligner
ready, the SRAM strobe flags and the host transmitter's next_valid), 22 and
23 December, beside the place-and-route run of the same commit and the
full-length run: basic1 passes on the synthesized netlist, 18 checks, 0
missed, 936.75 s of simulation, 2,167 s for the whole target.

`make tb-xcheck` on the same clone, 1,184 s for the target: the plain run
passes 8 checks, every output group known from its reset release on (SRAM
from 3,996.5 ns, Ethernet transmit and MDIO and the DSP status from 3,999.2
ns, Ethernet receive from 1,013.7 ns), and the planted bad input
(`+fault=rx_ctl`) fails 3 of 8 checks: `CAUGHT rx_ctl: no unknown Ethernet
receive (led[3]) output after reset`.

The RTL commit after ae63b00 (8680fdc) turns the drain sequencer's pause
lengths into parameters with the same values and narrows a simulation
assertion of the band detector. Its synthesized netlist equals that of
ae63b00 cell for cell and connection for connection (names and attributes
aside), and neither run was repeated on it.

## Gate-level and four-state runs on 6a07508

`make -j3 tb-run-full-length tb-gate tb-xcheck TB_JOBS=4` on a clean clone of
6a07508 (the drain queue of 64 entries and the detector's restart at a start
beat while streaming), seed 1, 23 December, beside the place-and-route runs
of the same RTL, other simulations and a CI run.

- `make tb-gate`: basic1 passes on the synthesized netlist, 19 checks, 0
  missed, 2,604 s of simulation. The new check is the record time of every
  valid window (runs/drain_burst.md).
- `make tb-xcheck`: the plain run passes 8 checks in 1,060 s, and the
  planted bad input (`+fault=rx_ctl`) fails 3 of 8 checks in 924 s, among
  them "no unknown Ethernet receive (led[3]) output after reset".
