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
