import dataclasses

import numpy as np

from model import link, synth
from model.accumulate import frame_sums, WindowSum
from model.link import AmbiguousCase
from model.settings import RegisterFile, Settings

# DETERMINISM GUARDS
# The model decides a join, a settings load or a transmit outage only where FIFO and synchronizer
# latency cannot change the outcome. Anything closer raises AmbiguousCase instead of guessing.
REGISTER_MARGIN = 2048                         # slots between a commit and the marker that loads it
JOIN_CLEAN = 2048                              # clean slots on both links before a join
JOIN_GUARD = 4                                 # transmit lead kept inside 0..skew_window by this much
TX_FLUSHED = 200                               # slots into a transmit clock stop: FIFO certainly empty
FLUSH_VECTORS = 16                             # zero vectors the aligner issues when the receive link drops
HOLD_VECTORS = 2048                            # markers ignored for this many vectors after an abandoned frame
HOLD_SLACK = 300                               # vectors by which a clock stop and relock can move the hold's end
LOSS_RACE = 2 * link.LOSS_WORDS                # slots after a window's last frame in which a loss of lock may overtake


@dataclasses.dataclass
class Frame:
    window: int
    index: int
    start: int                                 # sample index of the marker
    slot: int
    valid: bool = False
    ref_valid: bool = False
    end: int = -1                              # sample index after the last one taken
    fault_uncertain: bool = False
    sums: object = None
    synth_saturations: int = 0


@dataclasses.dataclass
class Window:
    seq: int
    settings: Settings
    start_slot: int
    frames: list = dataclasses.field(default_factory=list)
    valid: bool = False
    closed: bool = False
    close_slot: int = -1                       # slot of the marker or link loss that closed it valid
    sums: WindowSum = None

    @property
    def bank(self):
        return self.seq & 1

    # ref_segs also counts the ref_ok segments of a ref-invalid frame
    def counts(self):
        per_frame = self.settings.segments_per_frame()
        valid = [f for f in self.frames if f.valid]
        ref_frames = sum(1 for f in valid if f.ref_valid)
        ref_segs = sum(per_frame if f.ref_valid else f.sums.ref_segments for f in valid)
        return len(valid), ref_frames, len(valid) * per_frame, ref_segs

    @property
    def ref_valid(self):
        return self.valid and all(f.ref_valid for f in self.frames)


class SampleStream:
    def __init__(self, capacity):
        self.slot = np.zeros(capacity, dtype=np.int64)
        self.rx = np.zeros((capacity, 4), dtype=np.int64)
        self.tx = np.zeros((capacity, 2), dtype=np.int64)
        self.tx_known = np.zeros(capacity, dtype=bool)
        self.tx_ok = np.zeros(capacity, dtype=np.int8)    # 1 ok, 0 not, -1 unknown
        self.settings_id = np.zeros(capacity, dtype=np.int64)
        self.window_start = np.zeros(capacity, dtype=bool)
        self.frame_first = np.zeros(capacity, dtype=bool)
        self.rx_ok = np.zeros(capacity, dtype=bool)
        self.count = 0

    def trim(self):
        for name in ("slot", "rx", "tx", "tx_known", "tx_ok", "settings_id", "window_start", "frame_first", "rx_ok"):
            setattr(self, name, getattr(self, name)[:self.count])


class Aligner:
    def __init__(self, rx_state, tx_state, tx_stream):
        self.rx_delivered, self.rx_locked, self.rx_error, self.rx_start, self.rx_uncertain = rx_state
        self.tx_delivered, self.tx_locked, self.tx_error, self.tx_start, self.tx_uncertain = tx_state
        self.tx_words = tx_stream.words
        self.tx_flags = tx_stream.flags
        self.state = "unjoined"
        self.offset = 0
        self.popped = -1                       # last transmit slot popped while joined
        self.tx_down_run = np.zeros(len(tx_stream), dtype=np.int64)
        run = 0
        for s, flag in enumerate(self.tx_flags):
            run = run + 1 if flag == "X" else 0
            self.tx_down_run[s] = run

    def _tx(self, slot, attribute):
        array = getattr(self, attribute)
        if 0 <= slot < len(array):
            return bool(array[slot])
        return attribute == "tx_uncertain"

    def _join(self, s, skew):
        low = s - skew - JOIN_GUARD
        high = s + JOIN_GUARD
        starts = [t for t in range(max(self.popped + 1, low, 0), min(high + 1, len(self.tx_start)))
                  if self.tx_delivered[t] and self.tx_start[t]]
        first = max(0, s - skew - JOIN_CLEAN)
        clean = (first == s - skew - JOIN_CLEAN
                 and np.all(self.tx_delivered[first:s + 1]) and np.all(self.tx_locked[first:s + 1])
                 and not np.any(self.tx_uncertain[first:s + 1])
                 and np.all(self.rx_delivered[s - JOIN_CLEAN:s + 1])
                 and not np.any(self.rx_uncertain[s - JOIN_CLEAN:s + 1]))
        if clean:
            inner = [t for t in starts if JOIN_GUARD <= s - t <= skew - JOIN_GUARD]
            if len(inner) == 1 and len(starts) == 1:
                self.state = "joined"
                self.offset = s - inner[0]
                return
            if not starts:
                self.state = "unjoined"
                return
            self.state = "uncertain"
            return
        quiet = all(not self.tx_delivered[t] and not self.tx_uncertain[t]
                    for t in range(max(0, low), min(high + 1, len(self.tx_start))))
        self.state = "unjoined" if quiet else "uncertain"

    # A gap in the receive words is a clock stop that took the receive link down, and the aligner
    # stays unjoined and discards transmit words while the link is down.
    def step(self, s, gap, skew):
        rx_marker = bool(self.rx_start[s])
        if gap:
            self.state = "unjoined"
        elif self.rx_uncertain[s] and self.state == "joined":
            self.state = "uncertain"
        if self.state == "uncertain" and s < len(self.tx_down_run) and self.tx_down_run[s] >= TX_FLUSHED:
            self.state = "unjoined"

        if self.state == "joined":
            p = s - self.offset
            if self._tx(p, "tx_uncertain"):
                self.state = "uncertain"
            elif rx_marker and not (self._tx(p, "tx_delivered") and self._tx(p, "tx_start")):
                self.popped = p
                self.state = "unjoined"
                self._join(s, skew)
            elif not self._tx(p, "tx_delivered") or not self._tx(p, "tx_locked"):
                self.state = "unjoined"
        elif self.state == "unjoined" and rx_marker:
            self._join(s, skew)

        if self.state == "joined":
            p = s - self.offset
            if self._tx(p, "tx_uncertain"):
                self.state = "uncertain"
            elif self._tx(p, "tx_delivered") and self._tx(p, "tx_locked"):
                self.popped = p
                return self.tx_words[p], 0 if self.tx_error[p] else 1
            else:
                self.state = "unjoined"
        if self.state == "uncertain":
            return None, -1
        return np.zeros(2, dtype=np.int64), 0


# A stop of the receive clock that reaches the loss time takes the link down in the DSP domain,
# and the aligner then issues the flush vectors after the last word it delivered.
def receive_stops(rx_stream):
    stopped = np.asarray(rx_stream.flags) == "X"
    first = np.flatnonzero(stopped & ~np.concatenate([[False], stopped[:-1]]))
    after = np.flatnonzero(~stopped & np.concatenate([[False], stopped[:-1]]))
    lengths = [(int(np.min(after[after > f], initial=len(stopped))) - f) for f in first]
    return {int(f) + link.CLOCK_LOSS_SLOTS - 1 for f, length in zip(first, lengths) if length >= link.CLOCK_LOSS_SLOTS}


def run(rx_stream, tx_stream, writes, compute=True):
    rx_state = link.receive(rx_stream)
    tx_state = link.receive(tx_stream)
    rx_delivered, rx_locked, rx_error, rx_start, rx_uncertain = rx_state
    aligner = Aligner(rx_state, tx_state, tx_stream)
    registers = RegisterFile()
    pending_writes = sorted(writes, key=lambda w: w[0])
    write_index = 0
    commit_slot = None

    settings_list = [Settings()]
    active = 0
    link_down = receive_stops(rx_stream)
    stream = SampleStream(len(rx_stream) + FLUSH_VECTORS * len(link_down))
    windows = []
    closed = []
    window = None
    frame = None
    state = "idle"                             # idle, frame, or expect once every sample of the frame is in
    position = 0
    last_slot = -1
    hold_end = -HOLD_VECTORS - HOLD_SLACK      # markers of vectors up to this index are ignored
    hold_exact = True

    def close_window(valid):
        nonlocal window
        window.valid = valid
        window.closed = True
        closed.append(window)
        window = None

    def hold(last, exact=True):
        nonlocal state, hold_end, hold_exact
        state = "idle"
        hold_end = last + HOLD_VECTORS
        hold_exact = exact

    def abandon(last, exact=True):
        close_window(False)
        hold(last, exact)

    for s in range(len(rx_stream)):
        while write_index < len(pending_writes) and pending_writes[write_index][0] < s:
            _, address, data = pending_writes[write_index]
            accepted = registers.write(address, data)
            if accepted and address == 0x004 and data & 1:
                commit_slot = pending_writes[write_index][0]
                if window is not None and registers.committed.frame_len != settings_list[active].frame_len:
                    raise AmbiguousCase(f"frame_len change committed inside window {window.seq}")
            write_index += 1

        # LINK DOWN
        # A frame in progress ends abnormally. A complete frame has lost its closing marker, which
        # leaves the last frame of a window valid and any other frame invalid. Either way its
        # segments are pushed out and markers are held off.
        if s in link_down:
            if state == "expect" and len(window.frames) == window.settings.window_len:
                frame.valid = True
                window.close_slot = s
                close_window(True)
                hold(stream.count - 1, exact=False)
            elif state in ("frame", "expect"):
                frame.valid = False
                if state == "frame":
                    frame.end = stream.count
                frame.fault_uncertain = True
                abandon(stream.count - 1, exact=False)
            for _ in range(FLUSH_VECTORS):
                i = stream.count
                stream.count += 1
                stream.slot[i] = s
                stream.tx_known[i] = True
                stream.settings_id[i] = active
        if not rx_delivered[s]:
            if stream.count - 1 <= hold_end + HOLD_SLACK:
                hold_exact = False
            continue
        gap = last_slot >= 0 and s != last_slot + 1
        last_slot = s
        skew = settings_list[active].skew_window
        tx_words, tx_ok = aligner.step(s, gap, skew)

        i = stream.count
        stream.count += 1
        stream.slot[i] = s
        stream.rx[i] = rx_stream.words[s][:4]
        if tx_words is not None:
            stream.tx[i] = tx_words[:2]
            stream.tx_known[i] = True
        stream.tx_ok[i] = tx_ok
        stream.rx_ok[i] = bool(rx_locked[s]) and not rx_error[s]
        stream.settings_id[i] = active

        marker = bool(rx_start[s]) and bool(rx_locked[s])
        ok = bool(rx_locked[s]) and not rx_error[s] and not rx_uncertain[s] and not gap
        doubtful = bool(rx_uncertain[s]) or gap
        if rx_uncertain[s] and rx_start[s]:
            raise AmbiguousCase(f"receive marker at slot {s} falls where the receiver timing decides")

        # FRAME IN PROGRESS
        # A bad sample or an early marker abandons the frame, and that marker starts nothing.
        if state == "frame":
            if not ok or marker:
                frame.valid = False
                frame.end = i
                frame.fault_uncertain = doubtful
                abandon(i, exact=not doubtful)
                continue
            position += 1
            if position == settings_list[active].frame_len - 1:
                frame.end = i + 1
                state = "expect"
            continue

        # CLOSING MARKER
        # A complete frame is valid only if the next sample is a good marker. The last frame of a
        # window would close valid if the link went down first, so a loss of lock that follows a
        # wrong word closely may decide the result through the synchronizer and the FIFO latency.
        if state == "expect":
            if not (marker and ok):
                if len(window.frames) == window.settings.window_len:
                    near = slice(s, s + LOSS_RACE)
                    if np.any(rx_delivered[near] & ~rx_locked[near]):
                        raise AmbiguousCase(f"receive lock lost within {LOSS_RACE} slots of the wrong word "
                                            f"after window {window.seq} at slot {s}")
                frame.valid = False
                frame.fault_uncertain = doubtful
                abandon(i, exact=not doubtful)
                continue
            frame.valid = True
            if len(window.frames) == window.settings.window_len:
                window.close_slot = s
                close_window(True)
                state = "idle"

        # FRAME START
        if marker and ok:
            if state == "idle":
                if not hold_exact and hold_end - HOLD_SLACK < i <= hold_end + HOLD_SLACK:
                    raise AmbiguousCase(f"marker at slot {s} falls near the end of the hold after a clock stop")
                if i <= hold_end:
                    continue
                if commit_slot is not None:
                    if s - commit_slot < REGISTER_MARGIN:
                        raise AmbiguousCase(f"commit at slot {commit_slot} too close to marker at slot {s}")
                    new = registers.take_commit()
                    if new.skew_window != settings_list[active].skew_window:
                        raise AmbiguousCase("skew_window change at a join is not modelled")
                    settings_list.append(new)
                    active = len(settings_list) - 1
                    commit_slot = None
                window = Window(seq=len(windows), settings=settings_list[active], start_slot=s)
                windows.append(window)
                stream.window_start[i] = True
                stream.settings_id[i] = active
            frame = Frame(window=window.seq, index=len(window.frames), start=i, slot=s)
            window.frames.append(frame)
            stream.frame_first[i] = True
            state = "frame"
            position = 0

    stream.trim()
    stream.settings_list = settings_list
    if compute:
        _compute(stream, closed)
    return closed, stream


def reference_streams(stream):
    count = stream.count
    settings_list = stream.settings_list
    product = np.zeros((2, count), dtype=np.int64)
    increment = np.zeros((2, count), dtype=np.int64)
    delay = np.zeros((2, count), dtype=np.int64)
    for sid, settings in enumerate(settings_list):
        mask = stream.settings_id == sid
        for band in range(2):
            product[band, mask] = settings.band_product[band]
            increment[band, mask] = settings.band_nco[band]
            delay[band, mask] = settings.band_ref_delay[band]

    known = synth.reference_known(stream.tx_known)

    t1_re, t1_im = link.unpack_iq(stream.tx[:, 0])
    t2_re, t2_im = link.unpack_iq(stream.tx[:, 1])
    shared = synth.carriers(t1_re, t1_im, t2_re, t2_im)
    references = []
    for band in range(2):
        r_re, r_im, events = synth.band(shared, product[band], increment[band], stream.window_start)
        source = np.arange(count) - delay[band]
        inside = source >= 0
        safe = np.where(inside, source, 0)
        out_re = np.where(inside, r_re[safe], 0)
        out_im = np.where(inside, r_im[safe], 0)
        out_known = np.where(inside, known[safe], True)
        references.append((out_re, out_im, out_known, events))
    return references


UNCERTAIN_TAIL = 16                            # samples by which the receiver's timing may extend a frame


def _segment_count(length):
    return 0 if length < 1024 else (length - 1024) // 512 + 1


def _compute(stream, closed):
    references = reference_streams(stream)
    for window in closed:
        settings = window.settings
        window.sums = WindowSum()
        for frame in window.frames:
            end = frame.start + settings.frame_len if frame.valid else frame.end
            count = _segment_count(end - frame.start)
            if frame.fault_uncertain and _segment_count(end + UNCERTAIN_TAIL - frame.start) != count:
                continue
            tx_ok = stream.tx_ok[frame.start:end]
            segment_ok = []
            for k in range(count):
                part = tx_ok[512 * k:512 * k + 1024]
                segment_ok.append(1 if np.all(part == 1) else 0 if np.any(part == 0) else -1)
            if frame.valid:
                if np.any(tx_ok < 0) and not np.any(tx_ok == 0):
                    raise AmbiguousCase(f"transmit state uncertain inside valid frame at slot {frame.slot}")
                frame.ref_valid = bool(np.all(tx_ok == 1))
            if -1 in segment_ok:
                if frame.valid:
                    raise AmbiguousCase(f"reference segment uncertain in valid frame at slot {frame.slot}")
                continue
            ref_ok = np.array(segment_ok, dtype=bool)
            refs = []
            certain = True
            for out_re, out_im, known, events in references:
                for k in np.flatnonzero(ref_ok):
                    first = frame.start + 512 * k
                    certain &= bool(np.all(known[first:first + 1024]))
                refs.append((out_re[frame.start:end], out_im[frame.start:end]))
                frame.synth_saturations += int(events[frame.start:end].sum())
            if not certain:
                if frame.valid:
                    raise AmbiguousCase(f"reference history uncertain at slot {frame.slot}")
                continue
            frame.sums = frame_sums(stream.rx[frame.start:end], refs, settings.fft_schedule, settings.frame_len,
                                    count, ref_ok)
            if frame.valid:
                window.sums.add(frame.sums)
