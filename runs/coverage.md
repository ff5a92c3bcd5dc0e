# Top-level line coverage

The release asks for the top-level testbench to cover 90% of the RTL's lines.
`make tb-coverage` builds tb_top with Verilator's `--coverage-line`, runs the
top-level cases on that build, merges their coverage data and counts the lines
of `rtl/`, without the cell models of `rtl/sim` and without the bench. The
target is part of `make full` and not of CI.

## How the target counted

We read the target and its summary script before the first run and found four
faults in the count.

- Lines were taken from `verilator_coverage --write-info`, which gives a line
  the largest count of any point filed under it. Verilator 5.046 files the
  not-taken side of an `if` without an `else` as a branch point on the line of
  the `if`, so a one-line `if` whose body never ran counted as covered. In run
  1 below, `host_mac_rx.sv` line 49 (`if (fifo_write && !fifo_ready) damaged
  <= 1'b1;`) has 0 for the taken side and 6,334,881 for the other, and the old
  count called it covered. Counted both ways, run 1 gives 3,288 of 3,583
  lines (91.8%) by the old count and 3,188 of 3,553 (89.7%) by the corrected
  one, so the old figure passed a target that the tests had not met.
- A failing run leaves no data (Verilator writes none after `$fatal`), and the
  target went on to the figure. It failed only if the figure was low, so a case
  that failed could go unseen behind the figure of the others.
- Only the 12 CI runs (five cases and seven reset tests) were counted. The
  release cases of `tb-run-release` were not.
- A source with no coverage point was left out of the listing without a word,
  so a module that the bench never elaborates could not be seen.

The summary script (`tests/tb/coverage_summary.py`) now reads the merged
Verilator data itself. A point counts for the lines in its `S` ranges, which
are the lines whose code it executes, whether Verilator files it as a line or a
branch point. A point without `S` ranges, the not-taken side of an `if` without
an `else`, executes no line and counts for none. Every RTL source of the build
is named, and one without points is listed as such (`gomera_pkg.sv`, a
package, and `mult18_reg.sv`, one cell instance). An unparsed line of the data,
a source missing from the copy of the RTL taken at build time, or data without
RTL fails the script.

The target now runs the CI cases and reset tests, the release cases, the
cases below, and each request script a second time with every expectation
spoiled. A run that fails or leaves no data, or a script run without
`PASS host script`, fails the target, and its data stays out of the figure.
The RTL is copied when the coverage build is made, so the list of uncovered
lines (`$(BUILD)/tb/coverage/uncovered.txt`) quotes the lines that were
measured. `TB_COVERAGE_RELEASE=` leaves the release cases out and
`TB_COVERAGE_JOBS` sets the runs side by side (`TB_JOBS` by default).

## New cases

The cases were written from the interface note (host protocol, register map,
block read, events) and the SRAM controller note (window and snapshot status),
not from the RTL. Two are request scripts that the host model plays over the
RGMII pins beside the stimulus of an existing model case, while tb_top checks
that case as usual. The host model takes the script with `+host_script=`, holds
the host for one step or for a group of steps, and sends requests with any
field spoiled (version, length, operation, count, sequence number, session,
patched header bytes, bad FCS, a cut frame, a receive error on one byte),
ARP requests, and a QUERY behind a request that the device is still handling.
Each step states the outcome, none included, and may check the value, the
replayed flag, the item count, the body length and the items of a block read
against a file. A script unfinished when the case ends counts as a host error,
so the case fails.

| case | stimulus | what it checks |
|---|---|---|
| hostprotocol | basic1 | 183 steps, 215 checks: block read limits and statuses of every region (RANGE, NOT_LOCKED, NOT_HELD, lock without a valid set), one request at a time, MALFORMED (version 1 and 3, 28-byte and 1,476-byte payloads, operation 5, OPEN of session 0), dropped frames (short payload, no magic, bad FCS, cut in the header and in the preamble, receive error in the preamble and in the header, 1,523-byte frame, other MAC, other ethertypes, IPv4 options, fragments, ICMP and TCP, other IP address and port), ARP, the session, count and sequence rules with replays, refused and legal register values with the pending set restored, reserved and read-only addresses, the window and snapshot status registers, host port registers and a port change, MDIO busy |
| snapshotread | snapshot | 11 steps, 21 checks: the held capture's state, frame number and word count, three snapshot blocks (the first, the last and one in the middle) equal to the model's capture, and NOT_HELD and the ignored triggers after the re-arm |
| trackedfloor | its own model case (`tests/cases/trackedfloor/model.toml`) | FLOOR_MODE 1 with FLOOR_TRACK 2 in band A and 1 in band B over five 1-frame windows, detector results equal to the model |

Each check was seen to fail on a bad input. `+host_script_spoil` spoils every
expectation of a script (another status, an inverted value or flag, one more
item or body byte, one bit of the first compared word, an answered QUERY), and
the target requires the run to fail with every check missed: 215 of 215 for
hostprotocol and 21 of 21 for snapshotread in run 2. trackedfloor adds no
check of its own and uses tb_top's, whose bad inputs are in `tb-faults`. The
target itself was run with a case whose files were missing
(`TB_CASES=basic1 TB_CASES_DIR=build/cov/demo_cases` with an empty
expected.txt): `FAIL basic1: cannot run`, `0 of 1 runs as required`,
`FAIL coverage: no run left coverage data`, exit 2. The summary script fails
on a data file with a broken line (`unparsed line`), on data without RTL, on
a missing source copy, and below the target (89.5% on the data of the first
five runs of run 1).

## Runs

| | run 1, before | run 2, after |
|---|---|---|
| command | `make tb-coverage BUILD=build/cov TB_JOBS=2` (target as it was) | `make tb-coverage BUILD=build/cov TB_JOBS=2 TB_COVERAGE_RELEASE=` |
| RTL | working tree of 06:59 UTC on 270a9b1, with the uncommitted changes of skid_buffer, drain_sequencer, segmenter, dsp_core, aligner and sram_engine | 4f20ea9 (no RTL change in the working tree) |
| bench | tb_top and host model of 270a9b1 | working tree of 08:11 UTC: tb_top, link driver and SRAM model with uncommitted changes of the bench cases, and the host model of this note |
| cases | generated by `make model-cases` at 06:57 UTC | the same files, which `python3 -m model.cases` on the model of 08:05 UTC reproduced byte for byte, and trackedfloor |
| runs | 12: basic1, basic3, rxdrop, txdrop, regwrite, seven reset tests | 17: the same 12, trackedfloor, hostprotocol, snapshotread, and both scripts spoiled |
| result | 12 passed | 17 of 17 runs as required, both spoiled scripts caught |
| wall time | 54 min 51 s, two runs side by side | 82 min 18 s, two runs side by side (hostprotocol 437 s, snapshotread 840 s, trackedfloor 628 s) |

Run 1's summary step failed because the summary script had been replaced
during the run. Its merged data was counted afterwards with the script of
270a9b1 on the `--write-info` file the target had written (the old count) and
with the new script on the merged data (the corrected count). The release
cases were left out of run 2 to finish within the time we had. They can only
add covered lines, and the target runs them.

From run 2:

    host: script tests/cases/hostprotocol/requests.txt: 183 steps, 215 checks, 0 missed
    CAUGHT hostprotocol_spoiled: CAUGHT host script spoiled: 215 of 215 checks missed
    CAUGHT snapshotread_spoiled: CAUGHT host script spoiled: 21 of 21 checks missed
    17 of 17 runs as required
    PASS coverage: 3351 of 3596 RTL lines covered, 93.2% (release target 90%)

## Figures

Line coverage of `rtl/` by file, with the files at 100% in all three counts in one row
(common/reset_sync.sv, common/skid_buffer.sv, common/sync_bits.sv, common/toggle_sync.sv, det/coherence_divider.sv, det/detector_events.sv, det/detectors.sv, dsp/frame_timing.sv, dsp/pim_carriers.sv, dsp/pim_synth.sv, dsp/round_clip.sv, dsp/welch_accumulator.sv, dsp_core.sv, fft/fft_carry_chain.sv, fft/fft_delay.sv, fft/fft_event_counter.sv, fft/fft_halve_clip.sv, fft/fft_twiddle.sv, host/host_crc32.sv, host/host_events.sv, host/host_port.sv, host/host_tx.sv, host/mdio_master.sv, host/readout_buffer.sv, link/clock_monitor.sv, link/link_phy.sv, sram/sram_controller.sv, sram/sram_phy.sv, sram/sram_status_sync.sv).

| file | before, old count | before, corrected count | after |
|---|---|---|---|
| common/async_fifo.sv | 86.8% (33/38) | 86.8% (33/38) | 89.4% (42/47) |
| det/band_detector.sv | 92.7% (216/233) | 90.1% (209/232) | 100.0% (232/232) |
| det/coherence_lane.sv | 72.7% (80/110) | 72.5% (79/109) | 73.0% (81/111) |
| dsp/csd_sum.sv | 4.7% (4/85) | 4.7% (4/85) | 4.7% (4/85) |
| dsp/drain_sequencer.sv | 97.0% (160/165) | 96.3% (156/162) | 96.4% (163/169) |
| dsp/segmenter.sv | 98.2% (167/170) | 97.6% (165/169) | 97.8% (175/179) |
| fft/fft_bf2_pair.sv | 100.0% (48/48) | 93.8% (45/48) | 93.8% (45/48) |
| fft/fft_bf2_sdf.sv | 100.0% (53/53) | 94.3% (50/53) | 94.3% (50/53) |
| fft/fft_engine.sv | 88.1% (52/59) | 87.9% (51/58) | 87.9% (51/58) |
| gomera_top.sv | 96.8% (30/31) | 93.5% (29/31) | 93.5% (29/31) |
| host/block_reader.sv | 91.9% (68/74) | 89.2% (66/74) | 89.2% (66/74) |
| host/host_engine.sv | 93.5% (216/231) | 90.5% (209/231) | 97.0% (224/231) |
| host/host_mac_rx.sv | 91.7% (33/36) | 83.3% (30/36) | 91.7% (33/36) |
| host/host_parser.sv | 98.3% (118/120) | 94.2% (113/120) | 99.2% (119/120) |
| link/aligner.sv | 96.5% (82/85) | 96.4% (81/84) | 95.2% (59/62) |
| link/link_receiver.sv | 96.2% (50/52) | 94.2% (49/52) | 91.4% (32/35) |
| regs/register_file.sv | 90.5% (228/252) | 83.1% (207/249) | 90.6% (251/277) |
| sram/sram_engine.sv | 90.4% (516/571) | 87.6% (496/566) | 92.6% (539/582) |
| sram/sram_host_port.sv | 71.8% (51/71) | 69.0% (49/71) | 87.3% (62/71) |
| sram/sram_snapshot_capture.sv | 52.9% (18/34) | 47.1% (16/34) | 97.1% (33/34) |
| the other 29 files | 100% | 100% | 100% |
| **total** | **91.8% (3288/3583)** | **89.7% (3188/3553)** | **93.2% (3351/3596)** |

The RTL changed between the runs, so the line totals differ. On run 2's build
the 12 CI runs alone cover 3,231 of 3,596 lines (89.8%), so the three new cases
add 120 lines and carry the figure over the target.

## Run on a8f2724

`make tb-coverage TB_JOBS=6` on a clean clone of a8f2724, whose RTL is that
of 7e99afc, 22 December, 1,739 s beside the four-state run. Every case ran,
the release cases included: the 16 CI runs, the 10 release cases,
trackedfloor, hostprotocol, snapshotread and both spoiled scripts, 31 of 31
runs as required and both spoiled scripts caught.

    PASS coverage: 3610 of 3835 RTL lines covered, 94.1% (release target 90%)

The per-file figures below and the list of uncovered lines are those of run
2 and were not redone for this run.

## Run on 7856363

`make tb-coverage` on a clean clone of 7856363 (RTL of 8680fdc), 23
December, 1,179 s beside a place-and-route run and the full-length run.
Every case ran: the 18 CI runs (abandonburst and stopburst are new), the 10
release cases, trackedfloor, hostprotocol, snapshotread and both spoiled
scripts, 33 of 33 runs as required and both spoiled scripts caught.

    PASS coverage: 3630 of 3856 RTL lines covered, 94.1% (release target 90%)

The per-file figures above and the list of uncovered lines below are still
those of run 2.

## Run on babdcf2

`make tb-coverage TB_COVERAGE_JOBS=6` on a clean clone of babdcf2 (RTL of
6a07508), 23 December, beside place-and-route runs and other simulations.
Every case ran: the 19 CI runs (drainqueue is new), the 10 release cases,
trackedfloor, hostprotocol, snapshotread and both spoiled scripts, 34 of 34
runs as required and both spoiled scripts caught.

    PASS coverage: 3630 of 3856 RTL lines covered, 94.1% (release target 90%)

The per-file figures above and the list of uncovered lines below are still
those of run 2.

## What stays uncovered

Run 2 leaves 245 lines uncovered, and `uncovered.txt` of the run lists each
with its text. We sort them by what would reach them.

| kind | lines |
|---|---|
| not counted by Verilator | 137 |
| dead code | 14 |
| defensive, not reached in normal operation | 25 |
| long runs only | 8 |
| reachable by a case or request not yet written | 47 |
| aimed at by the release cases, not run here | 14 |

Not counted by Verilator (137 lines). This code runs in every case, or at
elaboration, but no coverage point of Verilator 5.046 counts it.

- A branch that ends in `return` inside a function is never counted, although
  the function runs. The block of `limb` in coherence_lane counts 3,160,736
  calls, and none of its three case items counts one. coherence_lane.sv 45-65,
  71-73, 138-140 and 146-148 (30), fft_bf2_pair.sv 57-59 and fft_bf2_sdf.sv
  85-87 (6, the saturating limit, whose scaled branch every scaled stage
  takes), register_file.sv 210-211, 214-215 and 226-232 (10, the address and
  value checks that every access passes), sram_engine.sv 236-238 (3).
- Functions that only give parameters run at elaboration: csd_sum.sv 40-147
  (81, the adder trees of the half-band filters) and fft_engine.sv 28-36 (7,
  the stage latencies).

Dead code (14 lines), to be removed or kept as defaults.

- async_fifo.sv 27-31: `from_gray` is never called.
- block_reader.sv 87-89: a block read of count 0 never reaches the block
  reader, because the host engine answers RANGE first.
- `default` arms of case statements over a state register whose legal values
  all have arms of their own: drain_sequencer.sv 329, block_reader.sv 151,
  host_engine.sv 514, host_mac_rx.sv 86, sram_engine.sv 1180,
  sram_host_port.sv 83.

Defensive code not reached in normal operation (25 lines).

- sram_engine.sv 961-963, 1101-1105, 1115-1122 and 1138-1142: drain words out
  of order (a value after a full frame, a header inside a drain, a frame that
  does not follow). The drain sequencer sends them in order.
- sram_engine.sv 1042-1043: a read calibration that finds no latency, which
  needs a broken SRAM clock loop on the board.
- sram_snapshot_capture.sv 58 and host_mac_rx.sv 49: a word refused by a full
  FIFO. Arming below 87,040 samples is refused so that the SRAM keeps up with
  a capture. For the Ethernet receive FIFO we did not work out whether any
  traffic can fill it.
- sram_engine.sv 922: the totals FIFO to the detectors full.
- host_engine.sv 367: a second STATUS read after a host-domain reset if the
  first answers err. In every reset test the first answered.

Long runs only (8 lines).

- sram_engine.sv 781-783 and 1277: saturation of a 56-bit window sum, which
  needs hundreds of full-scale frames in one window.
- host_engine.sv 460-461: a block read not served within 2^18 eth_tx_clk
  cycles (2.1 ms), which needs the SRAM domain held in reset that long under a
  waiting read.
- drain_sequencer.sv 161-162: a 17th frame closing while 16 drains wait, which
  needs the SRAM domain stalled for 16 frames.

Reachable by a case or request not yet written (47 lines).

- register_file.sv 263-275 (11): a legal write of NR_RANGE0, NR_RANGE1 and
  REF_RANGE. hostprotocol writes only refused values there. Legal writes, set
  back afterwards, belong in its script.
- Requests during a reset of the logic behind them (19): a block read during
  an SRAM reset (block_reader.sv 101-104, the RESET status of host_engine.sv
  483-486, sram_host_port.sv 60-62 and 75-79) and a commit during a DSP reset
  (register_file.sv 452-453, and 538-540 for a write refused while that commit
  is outstanding). The reset tests send one register read during the reset. A
  script step timed into the resets of reset_sram and reset_dsp would reach
  them.
- sram_engine.sv 1091-1096 and 1128-1132 (11): a DSP reset during a drain.
  `+reset=dsp +reset_slot=` with the slot of reset_sram (6,144 samples after
  the third marker) places it there.
- sram_engine.sv 1072 (1): a window opening the set that is newest, which
  needs one set kept locked over two windows. tb_top locks the newest set
  after every window.
- aligner.sv 96-98 (3): a transmit marker in the same vector as the receive
  marker. Every model case leads by 16 samples, and a case with lead 0 would
  reach it.
- host_parser.sv 178 (1): a second ARP request while the reply to the first is
  pending. host_mac_rx.sv 67 (1): a preamble byte other than 0x55 and 0xD5,
  which the host model cannot yet send.

Aimed at by the release cases, not run here (14 lines): the drain overrun
(gomera_top.sv 258-259, sram_engine.sv 1271, drain_sequencer.sv 230-232,
drainoverrun), the push of an unconfirmed frame after a receive drop
(segmenter.sv 143-146, rxdrop1, rxdrop8 and rxdrop12), the noise-rise alarm
count (register_file.sv 627, nrnegative and the low FLOOR of rxdrop8 and
rxdrop12), and the receive FIFO overflow mark (link_receiver.sv 131-134,
fifoburst). Whether each of them reaches its lines was not measured.

## Not run or not checked

- The release cases (sameproduct, nrnegative, badmarker, latemarker, rxdrop8,
  rxdrop12, snapshot, fifoburst, drainoverrun, rxdrop1) were not run with
  coverage. The target runs them.
- The host model's script code was reviewed and run in hostprotocol,
  snapshotread and their spoiled runs. After run 2 the comment above the
  script parser was rewritten and one unused flag removed. Nothing else of the
  bench changed.
- hostprotocol and snapshotread are not in CI. Each takes about 6 and 12
  minutes at RTL, and CI is already near its 20 minutes.
