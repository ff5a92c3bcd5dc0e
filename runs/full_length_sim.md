# Full-length top-level run

The targets ask for the SRAM busy fraction, the host readout rate and the
alarm time to be measured at the pins in a full-length Verilator run. The
run is `make tb-run-full-length`, part of `make full` and not of CI. It plays
case fulllength (tests/cases/fulllength) through tb_top: the default
stimulus of the model cases on 614,400-sample frames, four frames, each its
own window, with the snapshot armed before the first commit so that the
alarm of window 0 captures frame 2. The host reads every sum of windows 0
to 2 over Ethernet (70 block reads each), after their records, results and
history. The sums of window 3 are compared in the SRAM only, because their
readout would fall after the last frame.

We chose four frames from the 8.0 µs/s of basic1 at RTL
(runs/signoff_sim.md). Four frames with the pre-roll and the last drain are
about 41 ms, so 85 minutes, and a fifth would have taken the run close to
two hours on a machine shared with other runs. The run held 8.03 µs/s.

## How the figures are taken

* SRAM busy fraction: the SRAM model counts every enabled clock edge, every
  read and write command, and every idle edge that lies between a read and a
  write command (or the reverse) at most two edges apart, which is the
  controller's bus turnaround. Busy is commands plus turnaround over all
  edges, per frame from one receive marker sent to the next. The check takes
  the busiest frame against 70%.
* Readout rate: the bench counts the bytes that the device sends at the
  RGMII pins, one per eth_txc cycle with eth_tx_ctl high 2 ns after the
  rising edge, and charges each datagram the 12-byte minimum gap. All
  datagrams count, events and register responses included. The check takes
  the highest frame against 100 Mb/s.
* Alarm time: from the start of the closing marker at the receive pins to
  the first preamble nibble of the alarm event at the host. The check takes
  the longest against one frame (the shortest marker spacing of the run).
  The bench's own check of every alarm against 0.75 ms also runs.

Each check fails when a frame has no SRAM edges, when no frame was
measured, or when no alarm was matched.

## Run

Command, from a working tree of 07:09 UTC on 270a9b1 with timing changes of
other units in progress (aligner, link receiver, segmenter, drain sequencer,
SRAM controller and others), case files generated at 07:03 UTC, seed 1:

    make tb-run-full-length BUILD=build/tbcases/full TB_CASES_DIR=build/tbcases/model/cases TB_JOBS=4

It passed all 21 checks in 5,061 s of wall time (41 ms of design time,
8.03 µs/s, 21 MB). All four windows closed valid with 1,199 segments and
their 14,336 sums equal to the model, and every alarm matched the model's.

| frame | SRAM edges | busy | device bytes | datagrams | readout rate |
|---|---|---|---|---|---|
| 0 | 1,499,857 | 0.00% | 0 | 0 | 0.0 Mb/s |
| 1 | 1,499,854 | 3.83% | 107,702 | 93 | 87.1 Mb/s |
| 2 (snapshot) | 1,499,858 | 51.39% | 107,702 | 93 | 87.1 Mb/s |
| 3 | 1,499,854 | 3.83% | 107,702 | 93 | 87.1 Mb/s |

| figure | measured | limit |
|---|---|---|
| SRAM busy, busiest frame | 51.39% | 70% |
| readout at the RGMII pins, highest frame | 87.1 Mb/s | 100 Mb/s |
| alarm after its closing marker, longest of 8 | 353.0 µs | one frame (9,999.4 µs), and 0.75 ms |
| every sum of windows 0 to 2 read | 5,535, 6,090 and 5,535 µs after the window-complete event | one frame |

From the log:

    sram: 6075157 edges (0 stalled), 86086 reads, 757850 writes, 99124 turnaround, busy 15.5%, 0 reads of unwritten words
    host: 300 requests, 5 copies resent, 5 responses lost, 0 late copies, 1 sessions, longest response 158.3 us
      ok   window sums read over Ethernet (210 blocks of 206, 0 failures)
      ok   A4: aligner issues at most one vector every two DSP cycles (2463685 vectors, 0 closer than 2 cycles)
      ok   SRAM busy below the limit in every frame (4 frames, busiest 51.39%, limit 70%)
      ok   host readout at the RGMII pins below the limit in every frame (4 frames, highest 87.1 Mb/s, limit 100 Mb/s)
      ok   alarm at the RGMII pins within the limit after its closing marker (8 alarms, longest 353.0 us, limit 1.00 frames of 9999.4 us)
    PASS fulllength (21 checks passed, 0 missed)

The busiest frame is the snapshot frame, with 614,400 snapshot writes and
the drain and readout of window 1. The SRAM controller note's arithmetic
gives 54.8% for such a frame with a read-add-write drain and two
turnarounds for every host read. The 70 block reads of a window's sums take
5.5 ms (79 µs a block, as the interface note estimates), and 6.1 ms while
the snapshot runs. The readout
rate comes to 87.1 Mb/s against the 84.9 Mb/s of the plan's budget, because
the bench counts every byte from the preamble on, the gap, and the record,
result and history reads of each window. The longest alarm is that of
window 1, whose drain ran beside the snapshot of frame 2 (220 µs for the
other windows).

## Rerun on 9ece50c

The same target ran again from a copy of the working tree of 08:57 UTC,
whose RTL is that of 9ece50c (unchanged through b1a35f5) and whose bench
is that of b1a35f5 but for the host model's script player, which this case
does not use. Seed 1, `make tb-run-full-length TB_JOBS=4`, 6,508 s of wall
time beside four place-and-route processes. It passed all 21 checks:

    2  9999.4  1499858  51.80  107702  93  87.1
      ok   SRAM busy below the limit in every frame (4 frames, busiest 51.80%, limit 70%)
      ok   host readout at the RGMII pins below the limit in every frame (4 frames, highest 87.1 Mb/s, limit 100 Mb/s)
      ok   alarm at the RGMII pins within the limit after its closing marker (8 alarms, longest 353.0 us, limit 1.00 frames of 9999.4 us)
      ok   every sum of every window but the last read over Ethernet within one frame of its event (3 of 3 windows, longest 6236.0 us)
    PASS fulllength (21 checks passed, 0 missed)

The snapshot frame is 0.41 points busier than on the earlier tree (51.80%
against 51.39%), from 105,188 turnaround cycles against 99,124. The SRAM
engine's command timing changed between the two trees, and the difference
was not traced further. Every other figure is unchanged.

## Bad inputs

Every check added with this run was seen to fail once on a bad input. The
figure checks and the two A4 checks were spoiled together in one basic1 run
on the working tree of 07:05 UTC (seed 1, 331 s), which each check reports
on its own:

    build/tbcases/tb/verilator/Vtb_top +case=basic1 +seed=1 +fault=a4 +back_to_back=2000 \
      +measure +busy_limit=0.01 +readout_limit_mbps=0.1 +alarm_limit_frames=0.01

| check | bad input | result |
|---|---|---|
| SRAM busy below the limit in every frame | limit 1% | MISS, busiest frame 29.53% |
| host readout at the RGMII pins below the limit in every frame | limit 0.1 Mb/s | MISS, highest frame 62.8 Mb/s |
| alarm at the RGMII pins within the limit after its closing marker | limit 0.01 frame | MISS, longest 220.3 µs against 6.7 µs |
| A4: aligner issues at most one vector every two DSP cycles | spacing of 3 required (`+fault=a4`) | MISS, 164,093 of 169,925 vectors closer |
| A4: receive words ready in the cycle after a pop | basic1 has no bursts, 2,000 wanted | MISS, 1 |
| R5: drain overrun window closes invalid with record bit 7 and an invalid event | drainoverrun with window 2 named (`+fault=overrun`, 705 s) | MISS, window 2 record status 10 |

The check that every sum is read within one frame was not spoiled on its
own. The same entries are in TB_FAULTS of `make tb-faults`, one run each,
which was not run as a whole.

## Other cases of this round

Three cases for review rows A3, A4 and R5 were added to `make
tb-run-release`, because each takes 4 to 10 minutes, far above the minute
that would have let them into CI. Their final runs used the working tree of
07:39 UTC (build/tbcases/final) and model cases generated from it, seed 1,
one at a time beside the full-length run.

| case | row | what it does | result | wall time |
|---|---|---|---|---|
| fifoburst | A4 | basic1 with four bursts of both link clocks at +6% and +10% (one across the closing marker of window 0) | PASS, 18 checks, sums bit-exact, 169,925 vectors none closer than two cycles, 40,538 words ready in the cycle after a pop | 370 s |
| drainoverrun | R5 | snapshot of a whole 40,960-sample frame (frame 5) beside the read-add-write drain of frame 4, with sums block reads of the locked set through that frame; windows of three frames, then one | FAIL, 15 of 19: the R5 check and ERROR[2] pass, window 2 does not (the case's commit came late, see below) | 596 s |
| rxdrop1 | A3 | rxdrop8 with the receive clock stopped 1 sample after the closing marker of window 1 | FAIL, 12 of 17, as expected for the known issue | 218 s |

The bursts are made by the bench alone. A faster link fills the receive
FIFO beyond the aligner's 62.5 M/s, so its read side has the next word
ready at every pop until the backlog is gone (1 such pop in basic1, 40,538
here). No force inside the RTL was needed. The spacing check watches the
aligner's out_valid by hierarchical reference in every RTL case. It passed
in reset_dsp and reset_rx on the same tree (422 s and 408 s). The other CI
cases were not rerun with it.

In drainoverrun the drain of frame 4 overruns as the specification says it
must. Window 1 closes invalid with record status 98 (bit 7 set), its event
says invalid and ERROR reads 00000004. Window 2 also closed invalid (status
10, ended by an invalid frame), with 9,789 of its 14,336 sums different from
the model. A trace of the case found the cause in the case, not in the RTL.
The commit that makes window 2 a single frame was due in frame 5, but the
bench's host load held the host through frame 5, so the commit reached the
device 37 µs after frame 6's marker. Window 2 therefore started with the old
WINDOW_LEN of 3 and took frame 6 and the cut frame 7, as the commit rule
says. Frame 6, whose segments wrote into the half that frame 4's drain still
owed, has all 14,336 drained values equal to the model. The commit was moved
to frame 4, after the trigger and before the host load, and the case then
passed all 19 checks (seed 1, 887 s, RTL of 049ccd7). The specification's
budget notes now say which frames an overrun spoils. The bench still gives
the host load priority over register writes that fall due during it
(`take_host` is taken again in the time step that `give_host` frees it), so
a case that times a write inside a host load must allow for it.

rxdrop1 fails as the known issue says: window 1 closes invalid (status 18)
and its alarm is missing, because the closing marker is the last sample
sent and stays in the receiver.

## Rerun on 8de8d75

The same target on a clean clone of 8de8d75, whose RTL is that of 7e99afc
(the aligner's unjoin during a receive outage, the kept accumulator half of
an rx-invalid frame, the rotation that skips the newest valid set and the
refused arm during a DSP reset), seed 1, `make tb-run-full-length`, 22
December, 3,481 s of wall time beside four place-and-route processes and the
model runs. It passed all 21 checks:

    2  9999.4  1499858  51.41  107702  93  87.1
      ok   SRAM busy below the limit in every frame (4 frames, busiest 51.41%, limit 70%)
      ok   host readout at the RGMII pins below the limit in every frame (4 frames, highest 87.1 Mb/s, limit 100 Mb/s)
      ok   alarm at the RGMII pins within the limit after its closing marker (8 alarms, longest 353.0 us, limit 1.00 frames of 9999.4 us)
      ok   every sum of every window but the last read over Ethernet within one frame of its event (3 of 3 windows, longest 6231.7 us)
    PASS fulllength (21 checks passed, 0 missed)

The bench of that commit still checked each alarm against 0.75 ms, and a8f2724
moved that check to the interface note's 0.81 ms; every alarm of this run is
below both. The four windows used sets 0, 1, 2 and 0, as under the earlier
rotation, and window 4, cut by the end of the stimulus, closed invalid in
set 1 as before.

## Rerun on ae63b00

The same target on a clean clone of ae63b00 (the drain of an rx-invalid frame
as header and trailer, the pause after each window, the registered aligner
ready, the SRAM strobe flags), seed 1, `make tb-run-full-length`, 22 and 23
December, 4,187 s of wall time beside the place-and-route run of the same
commit, the gate-level and four-state runs, the release cases and the
coverage runs. It passed all 21 checks with the figures of the run on
8de8d75, and no detector assertion fired:

    2  9999.4  1499858  51.41  107702  93  87.1
      ok   SRAM busy below the limit in every frame (4 frames, busiest 51.41%, limit 70%)
      ok   host readout at the RGMII pins below the limit in every frame (4 frames, highest 87.1 Mb/s, limit 100 Mb/s)
      ok   alarm at the RGMII pins within the limit after its closing marker (8 alarms, longest 353.0 us, limit 1.00 frames of 9999.4 us)
      ok   every sum of every window but the last read over Ethernet within one frame of its event (3 of 3 windows, longest 6231.7 us)
    PASS fulllength (21 checks passed, 0 missed)

The four windows that the run checks are valid, so the new drain of
rx-invalid frames is not in its figures, and the pause after each window ends
long before the next close at 614,400 samples.

## Release cases on 6b1771e

`make tb-run-release TB_JOBS=10` on a clean clone of 6b1771e, seed 1, 21
December (about 25 minutes beside a place-and-route run and the four-state
run): 10 passed, 0 failed. rxdrop1 is now a model case of its own, with the
receive clock stopped 1 sample after marker 2 for 2,007 slots, and passes
17 of 17 under the frame rule of runs/frame_close_link_loss.md. The other
nine pass as before (sameproduct, nrnegative, badmarker 17 checks,
latemarker 17, rxdrop8, rxdrop12, snapshot, fifoburst 18 and drainoverrun
19). The full-length run was not repeated on this RTL.

## Release cases on a8f2724

`make tb-run-release TB_JOBS=5` on a clean clone of a8f2724 (RTL of
7e99afc), seed 1, 22 December, 828 s beside the gate-level build and a
model run: 10 passed, 0 failed (nrnegative, sameproduct, rxdrop8,
latemarker, rxdrop12, badmarker, fifoburst, rxdrop1, snapshot and
drainoverrun).

## Release cases on 7856363

`make tb-run-release TB_JOBS=10` on a clean clone of 7856363 (RTL of 8680fdc,
whose netlist equals ae63b00's), seed 1, 23 December, 740 s beside a
place-and-route run, the gate-level, four-state and full-length runs and the
model runs: 10 passed, 0 failed (badmarker 18 checks, drainoverrun 20,
fifoburst 19, latemarker 18, nrnegative 18, rxdrop1 18, rxdrop12 18, rxdrop8
18, sameproduct 18, snapshot 18). The bench now also times every valid
window's record from the model's closing marker (runs/drain_burst.md).

## Rerun on 6a07508

`make tb-run-full-length` on a clean clone of 6a07508 (the drain queue of 64
entries, the detector's restart at a start beat while streaming), seed 1,
23 December, 8,767 s of wall time beside eight place-and-route runs, the
gate-level and four-state runs, the release cases, the coverage runs and a
CI run. It passed all 22 checks (the record time of every valid window is
new) with the figures of the run on ae63b00:

      ok   SRAM busy below the limit in every frame (4 frames, busiest 51.41%, limit 70%)
      ok   host readout at the RGMII pins below the limit in every frame (4 frames, highest 87.1 Mb/s, limit 100 Mb/s)
      ok   alarm at the RGMII pins within the limit after its closing marker (8 alarms, longest 353.0 us, limit 1.00 frames of 9999.4 us)
      ok   records of valid windows within 0.81 ms of their closing marker (4 timed, 0 late, longest 350.4 us)
    PASS fulllength (22 checks passed, 0 missed)

## Release cases on babdcf2

`make tb-run-release TB_JOBS=6` on a clean clone of babdcf2 (RTL of 6a07508),
seed 1, 23 December, beside the place-and-route runs and the runs above: 10
passed, 0 failed (badmarker 18 checks, drainoverrun 20, fifoburst 19,
latemarker 18, nrnegative 18, rxdrop1 18, rxdrop12 18, rxdrop8 18,
sameproduct 18, snapshot 18).

`make tb-faults TB_JOBS=4` on the same clone: all 19 bad inputs caught,
among them the new `cut` (the SRAM reset moved out of the totals stream,
"SRAM reset lands while a window's totals stream to the detectors" missed).


## What the run leaves out

* The drains are those of one-frame windows, which only write. A drain that
  reads, adds and writes (windows of two frames or more) costs about twice as
  many cycles, and it is not in these figures. The drainoverrun case above
  shows one at 40,960 samples beside a snapshot.
* The readout of the last window is not measured, and one seed was run.
* The RTL was the working tree of the time, with timing changes of other
  units in progress, and matches no commit.
