#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import random
import subprocess
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model.accumulate import frame_sums  # noqa: E402
from model.chain import FLUSH_VECTORS, Frame, SampleStream, Window, reference_streams  # noqa: E402
from model.drain import frame_entries  # noqa: E402
from model.settings import Settings  # noqa: E402

FRAME = 40960                                  # the shortest legal FRAME_LEN
HOLD_SAMPLES = 2048                            # markers ignored after an abandoned frame
TX_LEAD = 8                                    # transmit words offered ahead of the receive word
START, LOCKED, ERROR = 1, 2, 4                 # link word tag bits
SETTINGS = Settings(frame_len=FRAME, window_len=2, fft_schedule=0x3F0, band_product=(1, 0),
                    band_nco=(0x0345_6789, 0xFC00_0123), band_ref_delay=(17, 300))


class AmbiguousStimulus(Exception):
    pass


def join(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def split(word):
    re, im = (word >> 16) & 0xFFFF, word & 0xFFFF
    return re - ((re >> 15) << 16), im - ((im >> 15) << 16)


def clip16(value):
    return int(np.clip(value, -32768, 32767))


# STIMULUS
@dataclasses.dataclass
class Word:
    idle: int
    rx_tag: int
    tx_tag: int
    rx: tuple
    tx: tuple


def build(rng):
    words = []

    # Full-scale corner points on both carriers clip r, and through the
    # interpolator's overshoot also S and W, so the saturation counts see events.
    burst = set()
    for first in (700 + 3 * FRAME + FRAME // 2, 700 + 6 * FRAME - 24):
        burst.update(range(first, first + 48))

    def corner():
        return join(rng.choice((-32767, 32767)), rng.choice((-32767, 32767)))

    def sample(start=0, rx_error=0, tx_error=0):
        n = len(words)
        if n in burst:
            t1, t2 = corner(), corner()
        else:
            t1 = join(int(9000 * np.cos(0.05 * n)), int(9000 * np.sin(0.05 * n)))
            t2 = join(int(7000 * np.cos(-0.11 * n)), int(7000 * np.sin(-0.11 * n)))
        rx = [join(int(rng.gauss(0, 300)), int(rng.gauss(0, 300))) for _ in range(4)]
        (a1_re, a1_im), (t1_re, t1_im) = split(rx[1]), split(t1)
        rx[1] = join(clip16(a1_re + t1_re // 8), clip16(a1_im + t1_im // 8))
        rx_tag = LOCKED | (START if start else 0) | (ERROR if rx_error else 0)
        tx_tag = LOCKED | (START if start else 0) | (ERROR if tx_error else 0)
        words.append(Word(rng.randint(0, 2), rx_tag, tx_tag, tuple(rx), (t1, t2)))

    for _ in range(700):
        sample()
    specs = [{}, {"tx_bad": 5000}, {}, {}, {"abort": 3000}, {}, {"tx_bad": 9000}, {}]
    for spec in specs:
        for p in range(FRAME):
            sample(start=p == 0, rx_error=p == spec.get("abort"), tx_error=p == spec.get("tx_bad"))

    # The link drops five samples after the last marker, so the zero vectors
    # alone push the last frame out of the synthesizer look-ahead.
    sample(start=1)
    for _ in range(5):
        sample()
    return words


# REFERENCE MODEL
def aligned_stream(words):
    # The transmit link leads by TX_LEAD samples, so the aligner joins at the
    # first receive marker, pairs word n with word n from then on, and feeds
    # transmit zeros before. The link drop appends the zero vectors.
    count = len(words) + FLUSH_VECTORS
    stream = SampleStream(count)
    stream.count = count
    stream.slot[:] = np.arange(count)
    stream.tx_known[:] = True
    start = np.zeros(count, dtype=bool)
    rx_ok = np.zeros(count, dtype=bool)
    joined = False
    for n, word in enumerate(words):
        start[n] = bool(word.rx_tag & START)
        rx_ok[n] = bool(word.rx_tag & LOCKED) and not word.rx_tag & ERROR
        joined = joined or (start[n] and bool(word.tx_tag & START))
        stream.rx[n] = word.rx
        if joined:
            stream.tx[n] = word.tx
            stream.tx_ok[n] = int(bool(word.tx_tag & LOCKED) and not word.tx_tag & ERROR)
    return stream, start, rx_ok


def frames_of(stream, start, rx_ok, settings):
    # Frame and window rules on the aligned samples: a frame runs from a good
    # marker for FRAME_LEN good samples and is valid when the next sample is a
    # good marker. Anything else ends it, and its window, as invalid.
    windows = []
    window = frame = None
    hold_end = -HOLD_SAMPLES
    for n in range(stream.count):
        marker = start[n] and rx_ok[n]
        if frame is not None:
            taken = n - frame.start
            if taken < settings.frame_len:
                if rx_ok[n] and not start[n]:
                    continue
                frame.end = n
                window, frame = None, None
                hold_end = n + HOLD_SAMPLES
                continue
            frame.end = n
            frame.valid = bool(marker)
            frame = None
            if not marker or len(window.frames) == settings.window_len:
                window.valid = bool(marker)
                window = None
            if not marker:
                hold_end = n + HOLD_SAMPLES
                continue
        if marker:
            if n < hold_end + 64:
                if n >= hold_end - 64:
                    raise AmbiguousStimulus(f"marker {n} too close to the end of the marker hold")
                continue
            if window is None:
                window = Window(seq=len(windows), settings=settings, start_slot=n)
                windows.append(window)
                stream.window_start[n] = True
            frame = Frame(window=window.seq, index=len(window.frames), start=n, slot=n)
            window.frames.append(frame)
    if frame is not None:
        window.frames.remove(frame)
    return windows


def expected_stream(words, settings):
    stream, start, rx_ok = aligned_stream(words)
    windows = frames_of(stream, start, rx_ok, settings)
    first = int(np.flatnonzero(stream.window_start)[0])
    stream.settings_id[first:] = 1
    stream.settings_list = [Settings(), settings]
    references = reference_streams(stream)

    expected = []
    for window in windows:
        for frame in window.frames:
            end = frame.start + settings.frame_len if frame.valid else frame.end
            length = end - frame.start
            count = 0 if length < 1024 else (length - 1024) // 512 + 1
            tx_ok = stream.tx_ok[frame.start:end]
            ref_ok = np.array([np.all(tx_ok[512 * k:512 * k + 1024] == 1) for k in range(count)], dtype=bool)
            frame.ref_valid = frame.valid and bool(np.all(tx_ok == 1))
            refs = [(out_re[frame.start:end], out_im[frame.start:end]) for out_re, out_im, _, _ in references]
            frame.synth_saturations = sum(int(events[frame.start:end].sum()) for _, _, _, events in references)
            frame.sums = frame_sums(stream.rx[frame.start:end], refs, settings.fft_schedule, settings.frame_len,
                                    count, ref_ok)
            expected += [(kind << 64) | payload for kind, payload in frame_entries(window, frame)]
    return expected, [f for w in windows for f in w.frames]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("none", "delay"), default="none")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = build(rng)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    output = work / "drain.txt"
    product = SETTINGS.band_product[0] | (SETTINGS.band_product[1] << 1)
    lines = [f"{SETTINGS.frame_len} {SETTINGS.window_len} {SETTINGS.fft_schedule:x} {product} "
             f"{SETTINGS.band_nco[0]:08x} {SETTINGS.band_nco[1]:08x} "
             f"{SETTINGS.band_ref_delay[0]} {SETTINGS.band_ref_delay[1]} 1 {TX_LEAD}"]
    lines += [f"{w.idle} {w.rx_tag:x} {w.tx_tag:x} " + " ".join(f"{x:08x}" for x in (*w.rx, *w.tx)) for w in words]
    stimulus.write_text("\n".join(lines) + "\n")
    if output.exists():
        output.unlink()
    run = subprocess.run([args.sim, f"+stim={stimulus}", f"+out={output}"], cwd=REPO,
                         capture_output=True, text=True, timeout=1200)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: DSP chain simulation stopped with an error")
        return 1

    settings = SETTINGS
    if args.corrupt == "delay":
        settings = dataclasses.replace(SETTINGS, band_ref_delay=(SETTINGS.band_ref_delay[0] + 1,
                                                                 SETTINGS.band_ref_delay[1]))
    want, frames = expected_stream(words, settings)
    text = output.read_text().split()
    got = [int(x, 16) for x in text if x != "OVERRUN"]
    errors = []
    if "OVERRUN" in text:
        errors.append(f"{text.count('OVERRUN')} overrun pulses")
    if len(got) != len(want):
        errors.append(f"{len(got)} drain words, expected {len(want)}")
    for i, (g, w) in enumerate(zip(got, want)):
        if g != w:
            errors.append(f"word {i} (frame {i // 14338}, offset {i % 14338}): {g:017x}, expected {w:017x}")
            if len(errors) > 8:
                break
    if errors:
        for error in errors:
            print(error)
        print("FAIL: DSP chain")
        return 1
    saturations = sum(f.synth_saturations for f in frames)
    print(f"PASS: DSP chain, {len(frames)} frames drained, {len(want)} words compared, "
          f"{saturations} synthesizer saturations, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
