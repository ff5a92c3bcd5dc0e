# Drains of rx-invalid frames in a burst

An rx-invalid frame keeps its accumulator half, and the drain sequencer queues
a blank entry for it. Until e5a047f that entry still sent its header, 14,336
zero values and its trailer, about 0.19 ms of drain for a window's first frame.
When rx-invalid frames closed faster than that, the blank entries queued, the
drain owed for the first valid frame after them waited behind the queue, and
the close of the next frame wrote into its still-owed half. Frames of 614,400
samples were not hit, because the queue emptied within one frame.

Two top-level cases play the inputs, both with FRAME_LEN 40,960, WINDOW_LEN 1
and no snapshot (`tests/cases/model_cases.toml`):

- abandonburst: window 0 is one whole frame, and the 25 markers after its
  closing marker come 2,400 to 3,300 samples apart on both links, so 13 frames
  end at early markers (windows 1 to 13, about 90 us apart). Frames 27 to 29
  are whole (windows 14 to 16).
- stopburst: the receive clock stops 100 to 500 samples after each of 13
  markers for about 10 us while the transmit link runs, and the next marker
  comes 2,650 to 2,900 samples after the return (windows 1 to 13, about 60 us
  apart). Frames 14 to 16 are whole. The model refuses a marker closer than
  2,588 samples after a return, so 2,650 was the shortest used.

The bench gained a check that the record of every valid window closed at a
marker is complete within 0.81 ms of that marker, and the alarm check now times
from the model's closing marker (`close=` in expected.txt) instead of the last
marker before the record. Windows closed at a link loss and the reset tests
keep the old rule and are not timed by the record check.

## First fix: header and trailer alone (e5a047f)

The drain sequencer goes from a blank entry's header straight to its trailer,
and the SRAM engine takes an rx-invalid trailer after no values as the end of
an rx-invalid frame (record bit 4, not bit 5). The two cases then closed
windows 14 to 16 valid with their sums, but window-complete events went
missing: windows 0 to 2 and 16 in abandonburst, 0 to 4 and 16 in stopburst.
The blank window's start and end beats reached the detectors about 0.25 us
after the end of the window before, while both bands were still deciding it.
A band takes a start or end only between decisions, so the blank window got
no decision, and the event logic, which holds one window record, lost the
events around it. The seven CI runs basic1, quickabandon, rxrejoin, rxdrop,
lockrotation, reset_dsp and reset_rx failed the same way (make tb-run on a
clean clone of 50d8145, seed 1). The detector unit bench with a blank window
sent right behind a valid one failed too ("band 0 decided window 4, expected
3").

## Second fix: a pause after each window (ae63b00)

The drain sequencer starts the next entry 24,576 cycles (196.6 us) after the
trailer of a window's last frame with values and 2,048 cycles after that of an
rx-invalid frame. The first covers the 136 us by which a decision may trail
its window's last value, the second the decision of a window without values.
Rx-invalid frames close at least 4,096 cycles apart, so their entries still do
not pile up. Each band detector has a simulation assertion that fails on a
window start or end during a decision (S_FLUSH to S_DECIDE).

The assertion first also failed on a start while a band was still streaming.
On ae63b00 that clause stopped reset_sram at 2,102.8 us, after "window set 1
abandoned without a closing record": the SRAM reset cut window 1's totals
after its start beat, so the band was still streaming when window 2 started.
That is older behaviour, not a pause fault, and the clause was removed; the
README lists the behaviour as a known issue.

| case, window | 93eea13 | 50d8145 | ae63b00 |
|---|---|---|---|
| abandonburst, burst records | one every 191.45 us | every window | every window |
| abandonburst, window 14 | 0x90, 14,288 of 14,336 sums differ, record about 1.04 ms after its marker | valid, no event lost for it | valid, sums equal, record 217.7 us |
| abandonburst, window 15 | valid, no alarm events (totals dropped) | valid | valid |
| stopburst, window 14 | 0x90, about 1.44 ms | valid | valid |
| stopburst, window 15 | 0x98, about 0.97 ms | valid | valid |
| stopburst, window 16 | valid, no alarm events | event lost | valid |
| ERROR | 00000004 | 00000000 | 00000000 |
| result | both FAIL, 6 checks missed each | both FAIL, events missing | both PASS, 18 checks each |

The 93eea13 runs used a clean clone with only the new case and bench files.
Times marked "about" are worked out from slot numbers (16.276 ns a slot) and
are good to about 1 us.

The new record-time check was seen to fail on a bad input: abandonburst on
the ae63b00 binary with window 16's closing slot moved to window 14's marker
gave "record of window 16 complete 1551.0 us after its closing marker" and
missed both the record and the alarm check.

## Unit benches

- drain sequencer (`make dsp-test`): rx-invalid frames must go from header to
  trailer within 64 cycles, a valid frame after four rx-invalid closes must
  drain before its half is written again, and every header after a window's
  last trailer must keep the pause (the bench runs with pauses of 256 and 32
  cycles, because its plan closes frames a few thousand cycles apart). On
  93eea13's RTL it failed with rx-invalid frames taking up to 24,083 cycles and
  window 405 flagged overrun. The pause check fails with `--corrupt pause`.
- SRAM controller (`make sram-test`): nine new checks of rx-invalid frames
  without values as a window's first and last frame, the next window after
  them, an rx-valid trailer after no values and a trailer after part of a
  frame; 42 checks pass and all 26 bad inputs are caught. On 93eea13's RTL the
  two blank-frame checks failed with status 0x30 (bit 5 set).
- totals path (`make det-path-test`): five windows, two of them blank, one
  after the shortest pause. Sent with no pause (`+fault=no_pause`), the
  detectors' assertion fires.
- model (`make model-test`): 165 tests pass with the new drain of an rx-invalid
  frame; two of them fail on the old `model/drain.py`.

Only seed 1 was run. The release cases were not run with the new record check
before the sign-off runs (runs/full_length_sim.md).

## Third fix: a queue for the longest hold (cf1751e)

The pause left one cause in place. No queued entry leaves during the drain of
a window's last frame and the pause after it, and with a window of two frames
that drain is a read-add-write of about 0.42 ms. Rx-invalid frames closing
about 34 us apart then filled the 16-entry queue, the next close was dropped,
ERROR[2] was set, and the first entry pushed after the drop closed its window
with the overrun bit. The Budgets note had counted only the closes during the
pause.

Case drainqueue (in CI) plays it: FRAME_LEN 40,960, WINDOW_LEN 2, window 0 of
two whole frames, then 24 frames each ended 1 to 40 samples after its marker
(10 by an early marker, 14 by a wrong frame word), the next marker 2,052 to
2,091 samples after the abandon, then four whole frames (windows 25 and 26).
`make tb-run TB_CASES=drainqueue TB_RESETS=`, seed 1, each on a worktree of
the named commit:

| | d28a194 | cf1751e |
|---|---|---|
| windows 1 to 16 | records and events, window 1's record 196 us after window 0's | records and events |
| windows 17 to 19 | no record, no event | records and events |
| window 20 | 0x90 (invalid, overrun) | invalid, as the model expects |
| windows 25, 26 | valid, not compared (records matched by order) | valid, 14,336 sums equal each, record and alarm within 471.3 us |
| ERROR | 00000004 | 00000000 |
| result | FAIL, 14 checks passed, 4 missed | PASS, 18 checks |

Both ran beside eight place-and-route runs, 1,235 s and 1,155 s of simulation.

The fix makes the queue 64 entries deep. The Budgets notes now bound the
hold at 1.42 ms (the SRAM controller note's 64,529-cycle drain beside a
capture, with the host reading at its highest rate, and the pause) and the
rx-invalid closes in it at 59, from a spacing of at least 3,072 cycles after
every close that has a hold and one segment after a FRAME_LEN change. Yosys
first put the 64 entries in a block RAM whose read latch became the current
entry, and the drain sequencer reached 122.80 MHz out of context; with
`ram_style = "distributed"` it is LUT RAM and reaches 186.57 MHz against 167
(make build/dsp/ooc/drain_sequencer.pnr.log, seed 1, working tree of
cf1751e).

The unit bench (`make dsp-test`, 6a07508) now fills the queue to the depth
the sequencer reports before it expects a drop, and holds a window's last
frame in its drain for 1.46 ms while 70 rx-invalid frames close 3,072 cycles
apart: 59 entries queue at the peak, none is dropped, and a valid frame after
them drains at its close. Built with a 16-entry queue the same plan drops 43
closes in that section and nowhere else, which `make dsp-test-negative`
requires.

The bench matches records to the model's list by order, so after a missing
window the later records are compared with the wrong entries. On d28a194 five
of the eight record failures were this shift.

## A window start while a band streams (cf1751e)

The SRAM reset of reset_sram lands 6,144 samples after the third marker,
while window 1's totals stream to the detectors, and the cut window never
sends its end beat. Until cf1751e each band then stayed streaming, ignored
window 2's start and decided window 2 on totals that also held window 1's
values, with window 1's settings bank. The bench did not see it, because the
reset tests leave every window whose event comes within 1.5 frames after the
reset out of the result, history and alarm comparisons, and window 2's event
came 782.1 us after the reset ended. On d28a194 the old reset_sram passed all
18 checks.

The band detector now drops its sums and starts again at a start beat while
it streams, and an assertion fails if a value of the cut window is still on
its way to the sums at that start. reset_sram (make tb-run TB_CASES=
TB_RESETS=sram, seed 1) now checks that the reset lands inside a window's
totals stream, after its start beat with no end beat ever after, and compares
the next window's results, history and alarm events with the model although
they come within the allowance:

| | d28a194 | cf1751e and e28aefc |
|---|---|---|
| reset landing | window 1, start beat 76.7 us before sram_rst, 5,745 of 14,336 values | the same |
| window 2, band 0 coherence | 00f38856 0004c338 against the model's 008b81c1 00030ffe | equal |
| detector results | 6 compared, 2 failures | equal |
| alarm events | 4 of 6, 2 failures | 6 of 6 |
| result | FAIL, 17 checks passed, 3 missed | PASS, 20 checks |

`+fault=cut` moves the SRAM reset 2,048 samples before that marker, where no
totals stream, and the landing check then fails ("no window's totals open when
sram_rst rose"); it is in make tb-faults. basic1's FLOOR is 0, so the history
entry cannot show the fault at the top level.

The detector unit bench (`make det-test`, seeds 1 and 2) plays four windows
cut after their start beat (start beat alone, inside a bin, after band A's
reference value, two cuts in a row), each followed by a complete window that
must be decided as if alone. On d28a194's band detector 8 of 8 decisions after
a cut window differed from the model (15 and 16 mismatches on seeds 1 and 2);
on cf1751e all 8 match and the assertion never fired.
