# Model check of the SRAM summing pipeline

Model `murphi/sram_pipeline.m`, checked with rumur v2025.02.02 (Debian package),
verifier compiled with `cc -O2 -mcx16 ... -lpthread`, 2 threads. No seed is
involved, and the search is exhaustive. `make sram-model` runs the design
configuration with a 300 s time-out and fails on any error, on a time-out or when
"No error found" is missing from the log.

## Runs

| Run | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| 1 | 3 sets, 4 values, 2 frames, FIFO 2, queue 2, latency 2, payload 1..2 chosen per frame, host reads any of 27 words | over 57,490,000 | over 152,000,000 | cut at 600 s | unfinished |
| 2 | as 1 with 2 values | over 35,800,000 | over 92,000,000 | cut at 300 s | unfinished |
| 3 | as 2, contents of invalid sets undefined | over 33,900,000 | over 86,000,000 | cut at 300 s | unfinished |
| 4 | 2 values, FIFO 1, fixed payload per frame, no sequence numbers, host reads the locked set only | 2,355,530 | 13,490,412 | 57 s | no error |
| 5 | design size: as 4 with 4 values | 4,545,979 | 25,859,659 | 139 s | no error |
| 6 | planted fault 2 (rotation ignores the lock) | 109,610 | 538,645 | 0 s | "locked set is valid" failed |
| 7 | planted fault 1 (valid status written at the last trailer, queue not empty) | 53,356 | 251,963 | 0 s | "valid record holds the sum of its frames" failed |
| 8 | planted fault 3 (trailer taken with values in the queue), design size | 4,997,995 | 28,410,979 | 158 s | no error |
| 9 | planted fault 3 with 3 frames, 2 values, queue 3, latency 4 | 17,852 | 80,391 | 0 s | failed, two reads of one word in flight |
| 10 | final model (queue entries carry their set), `make sram-model` | 4,545,979 | 25,859,659 | 140 s | no error |
| 11 | final model, planted fault 1, `make sram-model SRAM_MODEL=<copy>` | 9,360 | 40,781 | 0 s | "valid record holds the sum of its frames" failed, make exit 2 |
| 12 | final model, planted fault 2, same way | 110,725 | 542,990 | 1 s | "locked set is valid" failed, make exit 2 |
| 13 | final model, planted fault 3 at the size of run 9 | 47,955 | 209,577 | 0 s | out-of-range write of `reads_back`, make exit 2 |
| 14 | final model, `SRAM_MODEL_TIMEOUT=5` | | | 5 s | cut by the time-out, make exit 2 |

The planted faults are selected by the constant `BROKEN` in a copy of the model.
State counts of failing runs vary between runs because the two verifier threads
reach the error in different orders.

Runs 1 to 3 were cut because they did not finish within five minutes. The cuts
that brought the model to run 4 are listed under "Left out" below. The very first
run stopped after 216 states on a read of an undefined SRAM word by a host read of
a word never written. That was an error of the model (the power-up contents are
arbitrary), and the host read now returns an undefined word.

## What the counterexamples showed

Run 6: with the rotation taking the next set whether locked or not, the trace
closes a window valid, locks it, and opens two more windows, the second of which
lands on the locked set. The set is marked not valid while the lock still points at
it. Directed test: "rotation with a lock" in `tests/sram/sram_unit_tb.sv` runs three
windows with a set locked and counts SRAM writes into the locked set's sums and
record ("locked set not written").

Run 7: when the last trailer does not wait for the queue and the record is
written at once, the valid status word reaches the SRAM while the last values of
the frame are still to be written. The trace is 63 steps: an SRAM reset during the
first frame, a 2-frame window, and the status write in the cycle after the
trailer. A first attempt at this fault, which only let the close skip its own wait,
passed with the design's state count, because the trailer already waits for an
empty queue. Directed test: the testbench watches every SRAM write and counts sum
writes to a set whose status word says valid ("no sum write under a valid record").

Runs 8 and 9: a trailer taken while values are still queued is harmless as long
as the queue holds fewer values than a frame, because the queue is in order and a
word cannot be queued twice. With a queue deeper than a frame, the next frame's
read of value 0 is issued before the previous frame's write of value 0, and the
two reads of one word in flight break the pipeline. The RTL queue holds 8 values
against 14,336 per frame (28 in the unit test), so this cannot happen there. The
stall is kept because it also orders the record writes after the sums. Directed
test: "sum3" drains three frames back to back through the stall.

## Decided while writing the model

- The summing status word is written before the first sum write of a window (the
  sequencer waits in S_OPEN until it has been issued).
- The set becomes valid and newest only when its valid status word has been
  issued; the RTL waits in S_FINISH for the grant.
- An SRAM reset rewrites all three status words as invalid, because the SRAM's
  power-up contents can say valid.
- Lock and unlock act before the rotation in the same cycle.
- A DSP reset flushes the drain FIFO and closes the open window invalid, but a
  window whose last trailer has been taken still closes valid.

## Set rotation that keeps the newest set

The rotation of `sram_engine` changed in 7e99afc, and runs 15 to 21 follow the RTL
of that commit. A new window now sums into the first of current + 1, current + 2
and current that is neither the locked set nor the newest valid set, and the
newest set keeps that role until a newer window closes valid. The rotation is
registered one cycle ahead, so a window opens only from the second cycle of
S_IDLE and not in a cycle with a lock or unlock pulse. The model follows both.
Its close cycle, in which the valid status word is issued and the set becomes
newest, stands for S_FINISH, and the registered rotation (`rotate_ahead`,
`idle_before`) is defined only while the sequencer is idle. Two properties were
added:

- "open set is neither locked nor the newest valid set" replaces "open set is not
  locked" and now also covers the close;
- "lock keeps the newest valid result" states the interface rule that with one
  set locked, two remain for summing and for the newest result. While a set is
  locked, the newest set must be the set of the last window closed valid since
  the SRAM reset (the ghost field `newest_closed`), and that set must be valid.

Without a lock, the first property keeps the newest set from being reopened, and
the model writes `newest` only at a valid close and at an SRAM reset. The second
property is stated with a lock because the previous rotation also reopened the
newest set after two invalid windows without one, which was allowed then.

Two faults were added to `BROKEN`: 4 is the previous rotation (current + 1,
skipping only the locked set, the newest set cleared when it is reopened), and 5
opens a window in the first idle cycle with the rotation registered in the close
cycle. Both keep everything else of the model. The runs used `make sram-model`
with `BUILD=/var/cache/gomera-murphi`, the failing ones with
`SRAM_MODEL=<copy with BROKEN set>`. Run 16 is the sram-model part of
`make model`, whose docs-model part also passed (163,729 states, 3 s); the whole
target took 95 s including both compiles.

| Run | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| 15 | model before this change (previous rotation), on the machine of runs 16 to 21 | 4,545,979 | 25,859,659 | 102 s | no error |
| 16 | new rotation and idle delay, `make model` | 3,742,969 | 21,298,390 | 85 s | no error |
| 17 | run 16 with fault 4 | 1,336,731 | 7,199,948 | 14 s | "lock keeps the newest valid result" failed, make exit 2 |
| 18 | run 16 with fault 5 | 2,367,423 | 13,183,435 | 31 s | "open set is neither locked nor the newest valid set" failed, make exit 2 |
| 19 | run 16 with fault 2 (rotation ignores the lock) | 1,326,617 | 7,232,625 | 15 s | "locked set is valid" failed, make exit 2 |
| 20 | run 16 with fault 1 | 41,540 | 194,641 | 0 s | "valid record holds the sum of its frames" failed, make exit 2 |
| 21 | run 16 with an assertion that no window opens in the current set | 1,331,405 | 7,264,168 | 15 s | assertion failed, so the third choice of the rotation is reached |

| | Previous rotation (run 15) | New rotation (run 16) |
|---|---|---|
| States | 4,545,979 | 3,742,969 |
| Rules fired | 25,859,659 | 21,298,390 |
| Verifier time | 102 s | 85 s |

The state count fell although two fields were added. We did not trace the cause.
Fault 3 and the time-out check (runs 13 and 14) were not repeated, because the
pipeline and the recipe did not change.

Run 17 is the case that led to the RTL change. The trace is 126 steps, 84 of them
cycles. Window 0 closes valid in set 0. A lock acts in the cycle in which window
1 issues its valid status word, before it, and takes set 0, so set 1 becomes
newest with set 0 locked. Window 2 opens in set 2 and a DSP reset closes it
invalid. Window 3 then takes current + 1 = 0, finds it locked and opens set 1,
the newest valid set:

```
	invariant "lock keeps the newest valid result" failed
...
Rule "cycle", snapshot: false fired.
dstate:D_OPEN
open_set:1
current:1
set_valid[1]:false
newest:3
```

Directed test: the top-level bench case `lockrotation` (`tests/cases/lockrotation`)
plays the same sequence, with a wrong frame-lane word closing window 2 invalid, and
checks that window 3 sums into window 2's set while window 1's set stays newest.
It was not run for this record.

Run 18 shows why the window waits for the second idle cycle. The trace is 160
steps, 107 of them cycles. Set 0 is locked and set 1 is newest as in run 17, and
window 2 closes valid in set 2. In its close cycle the rotation register still
sees set 1 as newest, skips set 0 (locked) and set 1 (newest) and keeps current,
set 2. A window opened in the next cycle from that register reopens set 2, the
newest valid set. One cycle later the register holds set 1. Directed test: the
`lockrotation` case opens a window after window 3 closes valid, which is this
situation, and the simulation assertions of `sram_engine` on the registered
rotation and the opened set apply there. It was not run for this record.

Run 21 is a reachability probe. Its trace ends with a set locked, another newest,
the third closed invalid and the next window opening in that third set again.

## Rx-invalid frames without values

The drain of an rx-invalid frame is now its header and its trailer (rx-valid bit
0) with no values in between. `sram_engine` closes such a window invalid with
status bit 4 and without bit 5, through S_CLOSE as before, and any other short
frame (some values but not all, or none with an rx-valid trailer) still sets bit
5. The model was changed as follows:

- The DSP's header rule chooses an rx-valid frame, an rx-invalid frame with its
  values, or an rx-invalid frame without values, which goes straight to its
  trailer. The frame with values is kept because the engine must still close it
  the same way.
- A new DSP rule, "values lost", ends a frame early and sends its trailer. No
  rule of the previous model could bring a trailer after fewer than four values,
  so the engine's short-frame branch was never reached (run 23).
- The engine keeps status bits 4 and 5 (`cause_frame`, `cause_order`) from the
  open to the close status word. Every drain entry carries a ghost bit that says
  whether the DSP lost the entries just before it, and the engine notes the bit
  when it acts on the entry (`window_lost`).
- At the close status word the order cause must equal `window_lost` ("order
  cause without a lost drain entry", "lost drain entry without the order
  cause"), and a valid record must carry neither cause.
- `done_valid` is now checked when the closing trailer is taken, not at the
  status word. A frame without values needs no FIFO room between its header and
  its trailer, so the DSP can reach, or lose, the next window's trailer while
  the engine still closes the previous window. Run 24 failed on exactly this,
  which was an error of the model.
- Four cover points must be reached: an empty rx-invalid frame as a window's
  first frame and after a full frame, a short frame with values, and an rx-valid
  trailer with no values.
- Faults 6 (an empty rx-invalid frame closes valid) and 7 (it sets the order
  cause, as the RTL did before this change) were added to `BROKEN`.

With losses at every value count and in both frames (run 25) the model passed
in 263 s, too close to the 300 s time-out. We kept the empty frame in every
position and lose values only in the last frame of a window, after two of the
four values or, with an rx-valid trailer, before the first (run 31). This leaves
out losses in a first frame that is not the window's last and losses after one
or three values. They reach the same comparison in the engine, and the rest of
a window that ends early is discarded in idle as after a lost trailer. An
rx-invalid frame that loses all its values cannot be told from an empty frame
and closes without bit 5, so the model does not lose them.

The runs were made on the working tree that was committed as 76b0e46, against
the SRAM engine rule of e5a047f. Runs 22, 24, 25 and 31 to 37 used `make
sram-model` with a build folder outside the checkout, the failing ones with
`SRAM_MODEL=<copy with BROKEN set>`. Run 23 and runs 26 to 30 ran copies of the
model through the same rumur and cc commands. `make model` on a clean clone of
7856363 then gave 6,033,533 states and 35,614,067 rules in 161 s with no error,
and the host protocol model 163,729 states with no error (174 s for the
target).

| Run | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| 22 | model before this change, on the machine of runs 22 to 37 | 3,742,969 | 21,298,390 | 97 s | no error |
| 23 | run 22 with an assertion that every trailer follows four values | 3,742,969 | 21,298,390 | 91 s | no error, so the short-frame branch was unreachable |
| 24 | first version, `done_valid` checked at the status word | 31,838 | 156,508 | 0 s | "set closed valid for a window the DSP did not finish" failed, make exit 2 |
| 25 | values lost at every count in every frame | 10,017,409 | 59,851,691 | 263 s | no error |
| 26 | no "values lost" rule | 5,424,546 | 31,748,996 | 92 s | two cover points not hit |
| 27 | values lost in frame 0 only | 8,534,678 | 50,353,655 | 233 s | no error |
| 28 | values lost after two values or none, in any frame | 8,443,443 | 50,108,491 | 228 s | no error |
| 29 | values lost at every count in the last frame | 6,995,999 | 41,675,929 | 183 s | no error |
| 30 | values lost after two values or none, in the last frame | 6,033,533 | 35,614,067 | 157 s | no error |
| 31 | final model (as 30), `make sram-model` | 6,033,533 | 35,614,067 | 154 s | no error, four cover points hit |
| 32 | run 31 with fault 6 | 321 | 1,138 | 0 s | "set closed valid for a window the DSP did not finish" failed, make exit 2 |
| 33 | run 31 with fault 7 | 797 | 3,065 | 0 s | "order cause without a lost drain entry" failed, make exit 2 |
| 34 | run 31 with fault 1 | 65,843 | 326,306 | 1 s | "valid record holds the sum of its frames" failed, make exit 2 |
| 35 | run 31 with fault 2 | 2,190,852 | 12,461,144 | 31 s | "locked set is valid" failed, make exit 2 |
| 36 | run 31 with fault 4 | 2,513,730 | 14,256,970 | 34 s | "lock keeps the newest valid result" failed, make exit 2 |
| 37 | run 31 with fault 5 | 5,295,564 | 30,741,239 | 84 s | "open set is neither locked nor the newest valid set" failed, make exit 2 |

Runs 22 and 31 ran alone. Run 25 shared the machine with run 23 for about its
first 80 s, runs 26 to 28 ran three at a time, runs 29 and 30 two at a time,
runs 32 and 33 together and runs 34 to 37 four at a time, so their times are
high by an unknown amount. Every run used two verifier threads.

| | Before (run 22) | After (run 31) |
|---|---|---|
| States | 3,742,969 | 6,033,533 |
| Rules fired | 21,298,390 | 35,614,067 |
| Verifier time | 97 s | 154 s |
| `make sram-model` with compile | 100 s | 159 s |

Runs 32 and 33 both take the shortest path. After the SRAM reset's three status
writes and two idle cycles, an empty rx-invalid frame opens a window in set 0,
and its trailer is taken in the cycle of the summing status word. With fault 6
the window closes valid at once (9 steps, 6 of them cycles). With fault 7 it
closes invalid, and the close status word two cycles later carries the order
cause with no entry lost (11 steps, 8 of them cycles).

Three further probes on copies of run 31 were run and are not in the table. With
an rx-valid trailer after no values not counted as an order fault, "lost drain
entry without the order cause" failed after 19,651 states. With an assertion
that no window closes valid after an empty frame has closed one, the assertion
failed after 54 steps. The empty frame closes its window invalid in set 0, and
the next window opens in set 1 and closes valid. The third probe found a
difference from the RTL that predates this change. A DSP reset between the
opening of a window and its summing status word closes the window from D_OPEN,
and the model then issues the summing status word as the window's last, so the
record stays summing (553 states). The RTL stays in S_OPEN until that word is
issued and closes from S_VALUES with status bit 6. The model was not changed for
it.

Directed tests: the unit testbench's "blank last frame", "blank first frame",
"window after blank frames", "valid trailer without values" and "part of a
frame" checks play the empty frame in both positions and both short frames.
They were not run for this record. Fault 3 and the time-out check (runs 13 and
14) were not repeated.

## Left out

Sequence numbers (the model keeps the first flag and the frame index), FIFOs
deeper than one entry, host reads of unlocked sets (they only take slots), payload
variety (fixed per-frame values that differ between frames, 3-bit sums), the
RTL's bus direction grouping and turnaround cycles, the latency calibration, the
clock crossings (requests are atomic events), resets as intervals, the snapshot
capture state machine (only its slot use is modelled) and the totals stream.
The record words other than the status word are not written, so a close takes
one control write where the RTL passes through S_CLOSE, S_RECORD and S_FINISH.
The register stage of the lock and unlock pulses is the model's request flag,
which acts in the next cycle.
Values are lost only in the last frame of a window, after half of them or, with
an rx-valid trailer, before the first, and an rx-invalid frame
never loses all its values. The status word's causes other than bits 4 and 5
are not kept.

## Rerun on babdcf2

`make model` on a clean clone of babdcf2, 23 December, beside place and
route: the SRAM pipeline model explores 6,033,533 states with no error in
220 s, and the host protocol model 163,729 states with no error. The planted
faults were not run again; neither model file has changed since 7856363.
