SRAM controller
===============

The SRAM controller (``rtl/sram/sram_controller.sv``) owns the 1M x 36 pipelined
NoBL SRAM. It adds every drained frame into one of three rotating window sets,
writes the one-shot IQ snapshot, serves host reads and streams the final totals of
a closing window towards the detectors. All SRAM accesses are issued from one
sequencer on ``sram_clk`` (150 MHz), one access per cycle.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Contents
   * - ``sram_engine``
     - sram_clk
     - drain sequencer, read-add-write queue, record writer, rotation and lock,
       snapshot writer, host read slot, arbiter, read latency calibration
   * - ``sram_phy``
     - sram_clk, sram_fb_clk
     - pin registers, write data stages, read capture and calibration pattern
       compare on the feedback clock, and an eight-entry ring back into sram_clk
   * - ``sram_snapshot_capture``
     - dsp_clk
     - one-shot capture of one frame of the selected sample stream
   * - ``sram_host_port``
     - eth_tx_clk
     - four-phase host read handshake, status registers 0x200-0x210
   * - ``sram_status_sync``
     - any pair
     - status words carried by a toggle handshake

Drain entries and snapshot words cross into sram_clk through ``async_fifo``
(16 deep, in LUT RAM, because a block RAM read takes 4.3 ns to its output), and
the totals cross back into dsp_clk through a third one. A drain word is taken
into a register before it is decoded, so the sequencer accepts at most one entry
every second cycle. A value needs at least four SRAM cycles, so this never limits
the drain. Snapshot words pass through an input register and a two-word buffer
and can be written on consecutive cycles. A frame header is matched against the
open window in the cycle after it is taken, and a lock or unlock request acts
one sram_clk cycle after it arrives.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``drain_valid``, ``drain_ready``, ``drain_data[67:0]``
     - dsp_clk
     - drain stream, a word moves when both are high
   * - ``snap_valid``, ``snap_sample[31:0]``, ``snap_tag[2:0]``
     - dsp_clk
     - selected sample stream, tag {tx_ok, rx_ok, frame start}
   * - ``snap_trigger``
     - dsp_clk
     - detector trigger pulse
   * - ``totals_start``, ``totals_window[31:0]``, ``totals_bank``
     - dsp_clk
     - the last frame of a window begins summing, before its first value
   * - ``totals_valid``, ``totals_bin``, ``totals_value``, ``totals_sum[55:0]``
     - dsp_clk
     - final sums of the last frame of a window, pushed one sram_clk cycle after
       the grant of their second word
   * - ``totals_end``, ``totals_window[31:0]``, ``totals_bank``, ``totals_rx_valid``, ``totals_ref_valid``,
       ``totals_segments[20:0]``, ``totals_ref_segments[20:0]``, ``totals_set[1:0]``,
       ``totals_frames[9:0]``, ``totals_ref_frames[9:0]``
     - dsp_clk
     - window closed, with the fields of its record; ref-valid is set only with rx-valid.
       The record fields also change at ``totals_start`` and carry no meaning there
   * - ``sram_addr``, ``sram_we_n``, ``sram_bw_n``, ``sram_ce_n``, ``sram_adv_n``,
       ``sram_cke_n``, ``sram_oe_n``
     - sram_clk
     - registered pin outputs for the I/O cells
   * - ``sram_dq_out[35:0]``, ``sram_dq_oe[35:0]``
     - sram_clk
     - registered write data and output enable (all enable bits equal)
   * - ``sram_fb_clk``, ``sram_dq_in[35:0]``
     - sram_fb_clk
     - feedback clock and the dq input buffers, captured inside the block
   * - ``host_req``, ``host_addr[19:0]``, ``host_ack``, ``host_rdata[35:0]``, ``host_err``
     - eth_tx_clk
     - one SRAM word read, ``host_ack`` pulses once per request
   * - ``snapshot_arm``, ``snapshot_manual_trigger``, ``lock_newest``, ``unlock``
     - eth_tx_clk
     - CONTROL bits 1 to 4 as one-cycle pulses
   * - ``snapshot_held``
     - eth_tx_clk
     - STATUS bit 7
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_ack``, ``reg_rdata``, ``reg_err``
     - eth_tx_clk
     - register bus, strobed by the register file for 0x200-0x2FF only

The forwarded SRAM clock must be the inverse of sram_clk (ODDRX1F with D0 = 0 and
D1 = 1), so that the SRAM samples the pin registers in the middle of their cycle.
The unit testbench models it this way.
Every pin register of ``sram_phy`` is placed in its pin's IOLOGIC. The output
enable is registered inverted there, as the pad's tristate input takes it, so
``sram_dq_oe`` is the inverse of a register (specification, Interface timing).
The address, chip enable, write enable and byte write registers take a
flip-flop of the engine with no logic in between. The engine keeps the strobes
at their pin levels, one flip-flop per pin, because a LUT in front of an I/O
register is placed wherever the placer chooses and the control pins sit in two
banks.

SRAM layout and window record
-----------------------------

The snapshot occupies words 0 to 614,399 and the three sets follow at
614,400 + s x 28,672, as fixed by the specification. Sum words are always at even
addresses, so word 1 of a sum is the address with its LSB set. Words 1,048,574
and 1,048,575 are used by the latency calibration after every SRAM reset.

The record of set s is 16 words at 700,416 + 16 s.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - window sequence number from the first header
   * - 1
     - set status: [1:0] state (0 invalid, 1 summing, 2 valid), [2] reference
       valid, [3] settings bank, [4] ended by an invalid frame, [5] ended by a
       missing or misordered drain entry, [6] ended by a DSP reset, [7] drain
       overrun flagged by a trailer
   * - 2, 3
     - rx-valid and ref-valid frames, counted from their trailers
   * - 4, 5
     - receive and reference segments, summed from the trailers of rx-valid frames
   * - 6, 7
     - FFT and PIM synthesizer saturation events from every trailer of the
       window, the rx-invalid last frame included, as saturating 32-bit sums
   * - 8
     - window sums clipped at 56 bits
   * - 9
     - completion number, the windows closed valid since the last SRAM reset.
       An invalid record repeats the last number
   * - 10-15
     - 0

Word 1 is written twice per window. It is set to summing before the first sum
write of the window and rewritten last, after every sum and every other record
word. A record that says valid therefore describes complete sums.

Summing pipeline
----------------

The first frame of a window writes its values. A later frame reads both words,
adds and writes both words back. Up to eight values are in flight in a queue.
Reads leave in queue order and come back in order after the calibrated latency,
so a 16-stage tag line tells drain data from host data. A tag enters the line at
stage 15 minus the read latency and leaves it at stage 15. The sum takes four
stages (operands, 58-bit add, clamp, queue write). P and Q clamp to 0 .. 2^56 - 1 and C to
plus or minus (2^55 - 1), and each clamp is counted in record word 8.

The arbiter sees only flops. The queue keeps its occupancy and its read backlog
as counters beside the pointers, and the head-ready flag, the snapshot request and
the two bus windows (writes may be granted, reads may be granted) are loaded with
their values for the next cycle. Each grant is then at most two LUTs from
flops, and the decision to take a value is one. Simulation assertions in ``sram_engine`` compare every
one of these flops with the expression that it replaces, in every cycle. The
tail slot of the queue is written whenever the queue has room, and a slot that
is not taken is simply written again.

A trailer, a header or a DSP reset is acted on only when the queue is empty. The
sequencer checks that every frame brings exactly 14,336 values, or none when its
trailer says rx-invalid, that a later header carries the window's sequence
number, bank and the next frame index, and that the trailer reports a valid
frame. Any failure closes the window as invalid.

The values of a frame are summed before its trailer arrives. An rx-invalid
frame brings no values, so its trailer closes the window as invalid (word 1 bit
4) without a write to the sums, and its frame and segment counts are not added
to the record. The set's sums then hold whatever the window or an older one
left there, and are never read, because only a valid set can be locked. A
ref-invalid frame keeps its C and Q, which the
DSP core formed from the ref_ok segments only, and its reference segments count
in word 5. Only word 1 bit 2 (reference valid) tells whether C and Q may be
used.

The read latency depends on the board. After every SRAM reset the engine writes a
pattern to 1,048,575 and its complement to 1,048,574 and waits 32 cycles. It then
reads the complement 16 times, the pattern once and the complement again in
every following cycle, and counts cycles from the pattern read until the pattern
shows on the read path. The compare with the pattern is made on sram_fb_clk and
travels through the ring as a 37th bit. The count (11 cycles in the unit
testbench) selects the tap of the tag line. The engine then waits 32 cycles for
the last reads to leave the bus before it writes the records.

The reads of the complement keep the SRAM driving the bus in every cycle whose
sample is compared. The data pins have no pull, so a single read would leave the
compare looking at a floating bus until the data arrives, which on the device
matches or not by chance and in a four-state simulation is unknown. A board
with more than 15 cycles never calibrates, and the engine then retries forever.

Bus direction and turnaround
----------------------------

Accesses are grouped by direction. While it writes, the arbiter serves snapshot,
record and drain writes in that order; while it reads, host and drain reads. It
changes direction only when the current one has no request, and then leaves one
cycle idle. With the board figures of the testbench (4.8 ns from the FPGA clock to
the SRAM pins, tCHZ 3.4 ns) a read directly followed by a write, or the reverse,
drives dq from both ends, and the SRAM model reports contention. The idle cycle is
the parameter ``BUS_TURNAROUND`` of ``sram_engine``.

Busy fraction
-------------

Per 10 ms frame the SRAM has 1,500,000 cycles. The direction register can leave
up to two idle cycles at a change of direction (one turnaround cycle, and one
more when the last request of the old direction was granted in the cycle the
change was decided).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Accesses and idle cycles per frame
     - Share
   * - snapshot, one frame of one stream
     - 614,400 writes
     - 40.96 %
   * - drain, 14,336 values of 4 accesses, 17 record writes
     - 57,361, plus 2 changes of 2 cycles per 8 values (7,168)
     - 4.30 %
   * - host readout of every sum, 28,672 reads
     - 28,672, plus up to 2 changes of 2 cycles per read (114,688)
     - 9.56 %
   * - total
     - 822,289
     - 54.8 %

The limit is 70 %. A read burst of the drain is at most 16 reads (eight values)
and one host read, so a snapshot word waits at most about 20 cycles, about nine
samples against 16 FIFO entries, the input register and the two-word buffer.

The same arithmetic bounds short frames. A frame of L samples lasts 2.441 L SRAM
cycles. A snapshot together with a drain fits only for L of at least 45,056
(64,529 / 1.441, rounded up to a multiple of 512), and a snapshot, a drain and a
full readout of every frame only for L of at least 144,384. Below that the drain
is held back through ``drain_ready`` and the upstream drain sequencer reports an
overrun. Without a snapshot the drain takes 65 % of the shortest frame.

Snapshot
--------

``snapshot_arm`` arms the capture (it is ignored while a capture waits for its
frame or runs). A trigger, from ``snap_trigger`` or the manual bit, makes an armed
capture wait for the next frame start, and that frame is written from word 0
until the next frame start or 614,400 words. The last word carries tag bit 3. The
capture then holds until it is armed again. Triggers while not armed are counted
(16 bits, saturating). The frame number is the count of frame starts seen since
the DSP reset. A word lost at a full FIFO sets the overrun bit.

Registers
---------

All registers are read-only. A write, an unmapped address in 0x200-0x2FF, or a
read whose domain is in reset answers err.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - 0x200
     - SET_STATE
     - [1:0] newest valid set (3 none), [3:2] locked set (3 none), [4] last lock
       request found no valid set, [7:5] set valid, [9:8] set being summed
       (3 none), [10] calibrated, [14:11] read latency, [15] totals dropped,
       [31:16] SRAM resets seen since the last host-domain reset (1 after
       configuration or rst_n)
   * - 0x204
     - WINDOW_COUNT
     - [15:0] windows closed valid, [31:16] windows closed invalid
   * - 0x208
     - SNAPSHOT_STATE
     - [0] armed, [1] waiting for the frame start, [2] capturing, [3] capture
       done, [4] held in the SRAM, [5] overrun, [31:16] ignored triggers.
       Bits 0 to 3 are exclusive states. None is set before the first arm,
       and [3] stays set until the next arm or DSP reset
   * - 0x20C
     - SNAPSHOT_FRAME
     - frame number of the held capture
   * - 0x210
     - SNAPSHOT_WORDS
     - [19:0] words written by the last capture

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - host read and summing on one set
     - The read is served in its slot and returns the word as it is at that
       moment, which may be a partial sum. The set's status word says summing
       from before its first sum write until after its last, and SET_STATE
       clears the set's valid bit when the set is opened. A host that needs
       consistent sums locks the set, or reads word 1 and word 0 of the record
       before and after the block and keeps the block only if both reads say
       valid with the same sequence number.
   * - snapshot, drain and readout on the SRAM
     - One access per cycle. Writes go snapshot, record, drain; reads go host,
       drain. The direction changes only when the current one has nothing to do.
       The drain waits through ``drain_ready``, the snapshot waits in its FIFO,
       and a host read waits at most one write burst, except behind the drain
       of a window's first frame, which only writes. There it waits until that
       drain's writes end, about 0.2 ms without a capture.
   * - lock and rotation in one cycle
     - Unlock, then lock, then rotation. A new window sums into the first
       set, of those after the current one in rotation order and then the
       current set itself, that is neither locked nor the newest valid set, so
       the newest valid set keeps that role until a newer window closes valid. A lock
       request with no valid set keeps the previous lock and sets SET_STATE
       bit 4.
   * - lock and a set that is closing
     - A set becomes valid and newest only after its status word has been
       issued, so a lock can never take a set whose record is still being
       written.
   * - access during an SRAM reset
     - Host reads and the registers answer err while the reset is seen in
       eth_tx_clk, which is until two cycles after its release, so a read in the
       first cycle after the reset also answers err. After the release the engine
       calibrates (about 120 sram_clk cycles with a read latency of 11, counted
       from the states) and marks all three records invalid before
       it takes a drain entry or a host read. Drain words that arrive meanwhile
       wait in the FIFO or, during the reset itself, are discarded by the FIFO.
   * - access during a DSP reset
     - ``drain_ready`` is low during the reset and until the FIFO has been
       emptied on the SRAM side. The open window closes invalid (status bit 6)
       once its queue is empty. A window whose last trailer had already been
       taken still closes valid. The capture loses its arm.
   * - access during an eth_tx_clk reset
     - An outstanding host read is dropped on the host side, and the next
       request waits until the SRAM side has withdrawn its answer.

An SRAM reset marks all three sets invalid, including complete ones, because the
records after power-up hold arbitrary data and the engine cannot tell a power-up
from a reset. The lock is released by an SRAM reset. The SRAM reset count in
SET_STATE lets the host see that a lock it took has gone. The pin registers and
the write data stages of ``sram_phy`` have no reset. The engine's command
flip-flops behind them go idle with the reset, so the pins go idle one cycle
after the reset starts, and a command issued in the cycle before completes with
its data.

Model check
-----------

The summing pipeline was model-checked with rumur before the RTL was written
(``murphi/sram_pipeline.m``, ``make sram-model``). One rule is one sram_clk cycle
of the sequencer, and further rules are the DSP pushing drain entries, lost
trailers, values lost in a window's last frame, invalid frames with and without
values, DSP and SRAM resets, lock and unlock requests and host reads of the
locked set. A snapshot word may take any cycle's slot. The size is
3 sets, 2 bins of 2 values (one unsigned, one signed), 2 frames per window, a
one-entry FIFO, a queue of 2 values and a read latency of 2. The properties are:

- a record that says valid holds the sums of all frames of its window, each sum
  saturated as the RTL does it (data);
- a set reported valid is not being summed, a locked set is never written and is
  valid, and a set being summed has a summing record (ownership);
- the open set is neither the locked set nor the newest valid set, and while a
  set is locked the newest valid set is the last one closed valid (rotation);
- a window closes valid only if the DSP drained every frame of it completely and
  in order, and its record carries the order cause exactly when a drain entry
  of the window was lost (order);
- from every state the drain can return to idle, a host read is answered and a
  set can close valid (deadlock, as rumur liveness).

The design passes with 6,033,533 states in 154 s on two threads (``make
sram-model``, exhaustive, so no seed; recorded in ``runs/murphi_sram.md``). The
model follows the RTL's rotation, which is registered a cycle ahead and opens a
window only from the second idle cycle. Seven planted faults each give a
counterexample: a valid status written before the last sums, a rotation that
ignores the lock, a trailer taken while the queue holds values, with a queue
deeper than a frame, a rotation that skips only the locked set, a window opened
in the first idle cycle, an rx-invalid frame without values that closes valid,
and one that sets the order cause. The third cannot happen
in the RTL, whose queue of 8 values is shorter than a frame of 14,336 values,
and the stall is kept because it also orders the record writes.

The one-cycle-ahead requests of the arbiter give the same grants in the same
cycles as the combinational requests that the model was checked against, and
the stages, stalls and the first-frame bypass of the pipeline are unchanged, so
the model needs no change for them. The later push of a totals value
beat lies outside the model, which leaves out the totals stream.

The following were decided while the model was written:

- the summing status word is issued before the first sum write of a window, and
  the valid status word after the last, with the queue empty;
- the set becomes valid and newest only when that status word has been issued;
- an SRAM reset rewrites all three status words as invalid before anything else;
- lock and unlock act before the rotation in the same cycle.

The model leaves out the sequence number check (it keeps the first flag and the
frame index), drain FIFOs deeper than one entry, host reads of sets that are not
locked (they only take slots, as snapshot words do), payload variety (each frame
adds fixed values that differ per frame, so a lost, repeated or swapped frame
changes the sums), the bus direction grouping of the RTL (the model uses one fixed
priority), the latency calibration, the clock crossings (requests arrive as
atomic events), resets as intervals, and the totals stream. Values are lost only
in a window's last frame, after half of them or, with an rx-valid trailer,
before the first, and an rx-invalid frame never loses all its values, because
the engine cannot tell that from a frame without values. The status word keeps
only causes 4 and 5. A DSP reset between a window's opening and its summing
status word closes the model's window with a summing status word, where the RTL
closes it from S_VALUES with cause 6.

Verification
------------

``make sram-test`` runs a self-checking Verilator testbench
(``tests/sram/sram_unit_tb.sv``) with the behavioural SRAM and board of the
top-level testbench, two bins per frame and a 64-word snapshot. It checks sums
over 1 and 3 frames, saturation, the totals stream, rotation with a lock, host
reads colliding with summing, a missing trailer, rx-invalid frames without
values as a window's first and last frame, an rx-valid trailer after no values
and a trailer after part of a frame, a DSP reset and an SRAM reset in
mid-drain with an access in the first cycle after each, the snapshot one-shot
with a second trigger ignored, and the SRAM pins for setup, hold, contention and
protocol. Two monitors watch every SRAM write: no write may reach a locked set,
and no sum may be written while its set's status word says valid. The run with
``SRAM_SEED=1`` passes 42 checks and calibrates a read latency of 11 cycles.
``make sram-test-bad`` runs each check once on a bad input and fails unless the
check fails.
