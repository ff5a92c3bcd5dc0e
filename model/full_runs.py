import argparse
import datetime
import math
import multiprocessing
import pathlib
import subprocess
import time

import numpy as np

from model import detectors, synth
from model.accumulate import WindowSum
from model.direct import cross_sum, power_sum, spectra
from model.stimulus import Pim, air_product, band_limited, dbfs_power, quantize, scale_pim, white_noise
from model.tables import HANN

FRAME = 614400
SEGMENTS = (FRAME - 1024) // 512 + 1
SCHEDULE = 0x3F0
SEED = 20260
FLOOR_DBFS = -70.0
PIM_CASES = {
    "narrow": {"width": 4.9152, "nco": 0x06000000, "bins": (-72, 168)},     # +2.88 MHz
    "wide": {"width": 40.0, "nco": 0x97D55555, "bins": (-409, 166)},        # -50.00 MHz
}
PIM_HISTORY = 64
PIM_TAIL = 192                                 # 614,656 samples in all, 7-smooth for the FFTs of the air product
FOLD_WIDTHS = (4.9152, 10.0, 20.0, 30.0, 40.0, 40.96)
FOLD_SHIFTS = tuple(round(-61.44 + 5.12 * j, 2) for j in range(24)) + (-50.0, 50.0)
LEVELS = (-12.0, -14.0, -16.0, -18.0, -20.0, -22.0)
LEVEL_CASES = ((40.0, -50.0), (40.0, 0.0), (4.9152, 2.88))
NR_RANGE = (-180, 180)
TRACK_RANGES = ((-180, -1), (-40, 180))       # overlapping, union equal to NR_RANGE
TRACK_STEPS = ((0.0, 80), (3.5, 80), (0.0, 80), (2.5, 80))
TONE_BIN = 60.3
WORK = {}


def work(function):
    WORK[function.__name__] = function
    return function


def rng_for(test, index):
    return np.random.default_rng(np.random.SeedSequence([SEED, sum(map(ord, test)), index]))


def int_power(re, im):
    return power_sum(spectra(re, im, SCHEDULE, FRAME))


def float_power(re, im):
    starts = np.arange(SEGMENTS) * 512
    x = (re + 1j * im)[starts[:, None] + np.arange(1024)]
    window = np.sin(np.pi * (np.arange(1024) + 0.5) / 1024) ** 2
    return (np.abs(np.fft.fft(x * window, axis=-1)) ** 2).sum(axis=0)


# WORK ITEMS

@work
def noise_frame(index):
    rng = rng_for("noise_frame", index)
    re, im = quantize(white_noise(rng, FRAME, FLOOR_DBFS))
    out = spectra(re, im, SCHEDULE, FRAME)
    return {"power": power_sum(out), "saturations": out[2]}


@work
def linearity(index):
    kind, step = divmod(index, 21)
    level = FLOOR_DBFS + 2 * step
    rng = rng_for("linearity", kind)
    base = rng.standard_normal(FRAME) + 1j * rng.standard_normal(FRAME)
    if kind == 0:
        signal = base * math.sqrt(dbfs_power(level) / 2)
    else:
        n = np.arange(FRAME)
        tone = math.sqrt(dbfs_power(level)) * np.exp(2j * np.pi * (TONE_BIN / 1024) * n + 0.7j)
        signal = base * math.sqrt(dbfs_power(FLOOR_DBFS) / 2) + tone
    re, im = quantize(signal)
    out = spectra(re, im, SCHEDULE, FRAME)
    bins = detectors.BinRange(*NR_RANGE).bins()
    return {"kind": kind, "level": level, "band": int(power_sum(out)[bins].sum()), "saturations": out[2]}


def pim_carriers(rng, width, count, level=-12.0):
    carriers = [quantize(band_limited(rng, count, width / synth.SAMPLE_RATE_MHZ, 0.0, dbfs_power(level)))
                for _ in range(2)]
    return carriers, [re + 1j * im for re, im in carriers]


def pim_window(rng, case, delay, with_pim, with_tone):
    setup = PIM_CASES[case]
    count = PIM_HISTORY + FRAME + PIM_TAIL
    frame = slice(PIM_HISTORY, PIM_HISTORY + FRAME)
    carriers, (t1, t2) = pim_carriers(rng, setup["width"], count)
    rx = white_noise(rng, FRAME, FLOOR_DBFS)
    if with_pim:
        pim = Pim(branch=0, product=0, level_db=-20.0, delay=delay, nco=setup["nco"],
                  phase=rng.uniform(0, 2 * np.pi), occupied=setup["bins"])
        product = scale_pim(air_product(t1, t2, 0, setup["nco"], pim.phase), pim, FLOOR_DBFS)
        rx = rx + product[PIM_HISTORY - delay:PIM_HISTORY - delay + FRAME]
    if with_tone:
        n = np.arange(FRAME)
        rx = rx + math.sqrt(dbfs_power(-40.0)) * np.exp(2j * np.pi * ((TONE_BIN + 48) / 1024) * n)
    x_re, x_im = quantize(rx)
    start = np.zeros(count, dtype=bool)
    start[PIM_HISTORY] = True
    (a_re, a_im), (b_re, b_im) = carriers
    r_re, r_im, events = synth.synthesize_band(a_re, a_im, b_re, b_im, start, 0, setup["nco"])
    x = spectra(x_re, x_im, SCHEDULE, FRAME)
    r = spectra(r_re[frame], r_im[frame], SCHEDULE, FRAME)
    sums = WindowSum()
    sums.power[0] = power_sum(x)
    sums.cross_re[0], sums.cross_im[0] = cross_sum(x, r)
    sums.reference[0] = power_sum(r)
    bins = detectors.BinRange(*setup["bins"])
    settings = detectors.DetectorSettings(ref_range=bins)
    decision = detectors.BandDetector(0).decide(0, sums, True, True, SEGMENTS, SEGMENTS, settings)
    return {"delay": delay, "statistic": decision.coherence[0] * SEGMENTS / (2**16 * len(bins.bins())),
            "alarm": any(decision.pim_alarms), "saturations": x[2] + r[2], "synth_events": int(events[frame].sum())}


@work
def pim_detect(index):
    return pim_window(rng_for("pim_detect", index), "narrow", index % 65, True, False)


@work
def pim_false(index):
    return pim_window(rng_for("pim_false", index), "narrow", 0, False, True)


@work
def pim_detect_wide(index):
    return pim_window(rng_for("pim_detect_wide", index), "wide", index % 65, True, False)


@work
def pim_false_wide(index):
    return pim_window(rng_for("pim_false_wide", index), "wide", 0, False, True)


def welch_power(signal):
    starts = np.arange(SEGMENTS) * 512
    window = np.sin(np.pi * (np.arange(1024) + 0.5) / 1024) ** 2
    segments = signal[starts[:, None] + np.arange(1024)] * window
    return np.fft.fftshift((np.abs(np.fft.fft(segments, axis=-1)) ** 2).mean(axis=0))


# The reference is compared with the product formed on air, shifted by the NCO's exact phase
# and cut to the receive band. The peak is the product's largest bin with its centre at bin 0.
def fold_error(rng, width, shift, level=-12.0):
    count = PIM_HISTORY + FRAME + PIM_TAIL
    frame = slice(PIM_HISTORY, PIM_HISTORY + FRAME)
    carriers, (t1, t2) = pim_carriers(rng, width, count, level)
    nco = round(shift / synth.SYNTH_RATE_MHZ * 2**32) & 0xFFFFFFFF
    start = np.zeros(count, dtype=bool)
    start[PIM_HISTORY] = True
    (a_re, a_im), (b_re, b_im) = carriers
    r_re, r_im, events = synth.synthesize_band(a_re, a_im, b_re, b_im, start, 0, nco)
    unfolded = air_product(t1, t2, 0, nco, 0.0, PIM_HISTORY)[frame] * 2.0**-31
    centred = air_product(t1, t2, 0, 0, 0.0, PIM_HISTORY)[frame] * 2.0**-31
    error = welch_power((r_re + 1j * r_im)[frame] - unfolded)
    peak = float(welch_power(centred).max())
    bins = np.arange(-512, 512)
    rule = np.isin(bins, synth.unfolded_bins(width, shift))
    passband = np.abs(bins) <= synth.PASS_BIN
    relative = 10 * np.log10(np.maximum(error, 1e-30) / peak)
    return {"width": width, "shift": shift, "level": level, "nco": nco, "bins": int(rule.sum()), "peak": peak,
            "worst_rule": float(relative[rule].max()) if rule.any() else float("nan"),
            "worst_rule_bin": int(bins[rule][np.argmax(relative[rule])]) if rule.any() else 0,
            "worst_passband": float(relative[passband].max()),
            "synth_events": int(events[frame].sum())}


@work
def pim_fold(index):
    width = FOLD_WIDTHS[index // len(FOLD_SHIFTS)]
    shift = FOLD_SHIFTS[index % len(FOLD_SHIFTS)]
    return fold_error(rng_for("pim_fold", index), width, shift)


@work
def pim_level(index):
    width, shift = LEVEL_CASES[index // len(LEVELS)]
    return fold_error(rng_for("pim_level", index), width, shift, LEVELS[index % len(LEVELS)])


def nr_window(test, index, rise_db):
    rng = rng_for(test, index)
    bins = detectors.BinRange(*NR_RANGE).bins()
    fixed = 0
    floating = 0.0
    saturations = 0
    for _ in range(2):
        re, im = quantize(white_noise(rng, FRAME, FLOOR_DBFS + rise_db))
        out = spectra(re, im, SCHEDULE, FRAME)
        saturations += out[2]
        fixed += int(power_sum(out)[bins].sum())
        floating += float(float_power(re.astype(float), im.astype(float))[bins].sum())
    return {"rise": rise_db, "fixed": fixed, "float": floating, "saturations": saturations}


@work
def nr_floor(index):
    return nr_window("nr_floor", index, 0.0)


@work
def nr_level(index):
    return nr_window("nr_level", index, float(index // 3))


@work
def nr_high(index):
    return nr_window("nr_high", index, 3.5)


@work
def nr_low(index):
    return nr_window("nr_low", index, 2.5)


def track_rise(index):
    for rise, count in TRACK_STEPS:
        if index < count:
            return rise
        index -= count
    raise IndexError(index)


# One window of the tracked-floor sequence: both branches' power spectra, decided in the report.
@work
def nr_track(index):
    rng = rng_for("nr_track", index)
    rise = track_rise(index)
    power = np.zeros((2, 1024), dtype=np.int64)
    saturations = 0
    for branch in range(2):
        re, im = quantize(white_noise(rng, FRAME, FLOOR_DBFS + rise))
        out = spectra(re, im, SCHEDULE, FRAME)
        saturations += out[2]
        power[branch] = power_sum(out)
    return {"rise": rise, "power": power, "saturations": saturations}


def dispatch(item):
    name, index = item
    return name, index, WORK[name](index)


# EXPECTATIONS

def overlap_correlation():
    w = HANN.astype(float)
    return float((w[:512] * w[512:]).sum() / (w * w).sum())


def bin_correlations():
    w2 = HANN.astype(float) ** 2
    spectrum = np.fft.fft(w2)
    return np.abs(spectrum) ** 2 / np.abs(spectrum[0]) ** 2


def variance_expectation(frames):
    c = overlap_correlation()
    m = frames * SEGMENTS
    return (m + 2 * frames * (SEGMENTS - 1) * c * c) / m**2


def variance_result(frame_powers, frames):
    windows = len(frame_powers) // frames
    sums = np.array([np.sum(frame_powers[w * frames:(w + 1) * frames], axis=0) for w in range(windows)], dtype=float)
    mean = sums.mean(axis=0)
    variance = sums.var(axis=0, ddof=1)
    measured = float(np.mean(variance / mean**2))
    expected = variance_expectation(frames)
    rho = bin_correlations()
    spread = math.sqrt(2.0 / (windows - 1) / 1024 * float((rho**2).sum()))
    low, high = 1 - 2.576 * spread, 1 + 2.576 * spread
    ratio = measured / expected
    return {"frames": frames, "windows": windows, "segments": frames * SEGMENTS, "measured": measured,
            "expected": expected, "ratio": ratio, "low": low, "high": high, "pass": low <= ratio <= high,
            "no_overlap": 1.0 / (frames * SEGMENTS)}


def linear_fit(x, y):
    weights = 1.0 / y
    design = np.stack([np.ones_like(x), x], axis=1) * weights[:, None]
    coefficients, *_ = np.linalg.lstsq(design, y * weights, rcond=None)
    fit = coefficients[0] + coefficients[1] * x
    return coefficients, np.abs(y - fit) / fit


def coverage():
    starts = np.arange(SEGMENTS) * 512
    count = np.zeros(FRAME, dtype=np.int64)
    weight = np.zeros(FRAME, dtype=np.int64)
    for s in starts:
        count[s:s + 1024] += 1
        weight[s:s + 1024] += HANN
    return {"outside": int(np.sum(count == 0)), "max_cover": int(count.max()),
            "zero_weight": np.flatnonzero(weight == 0).tolist()}


# RUN

PLAN = {
    "variance1": [("noise_frame", i) for i in range(120)],
    "variance10": [("noise_frame", 1000 + i) for i in range(400)],
    "linearity": [("linearity", i) for i in range(42)],
    "pim_detect": [("pim_detect", i) for i in range(300)],
    "pim_false": [("pim_false", i) for i in range(300)],
    "pim_detect_wide": [("pim_detect_wide", i) for i in range(300)],
    "pim_false_wide": [("pim_false_wide", i) for i in range(300)],
    "pim_fold": [("pim_fold", i) for i in range(len(FOLD_WIDTHS) * len(FOLD_SHIFTS))],
    "pim_level": [("pim_level", i) for i in range(len(LEVEL_CASES) * len(LEVELS))],
    "nr_floor": [("nr_floor", i) for i in range(10)],
    "nr_level": [("nr_level", i) for i in range(33)],
    "nr_high": [("nr_high", i) for i in range(300)],
    "nr_low": [("nr_low", i) for i in range(300)],
    "nr_track": [("nr_track", i) for i in range(sum(count for _, count in TRACK_STEPS))],
}


def git_state():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    except OSError:
        head = ""
    return head or "no commit"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--only", action="append")
    parser.add_argument("--smoke", type=int, default=0)
    parser.add_argument("--report-only", action="store_true")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = min(args.jobs, 6)
    parts = [p for p in PLAN if not args.only or p in args.only]
    results = {}
    timing = {}
    started = datetime.datetime.now(datetime.timezone.utc)
    if args.report_only:
        import json
        saved = json.loads((out / "timing.json").read_text())
        for part in parts:
            results[part] = list(np.load(out / f"{part}.npy", allow_pickle=True))
        from model.full_report import write_record
        write_record(args.record, results, saved["timing"], datetime.datetime.fromisoformat(saved["started"]),
                     datetime.datetime.fromisoformat(saved["finished"]), saved["jobs"], saved["head"], parts)
        return
    with multiprocessing.Pool(jobs) as pool:
        for part in parts:
            begin = time.time()
            items = PLAN[part][:args.smoke] if args.smoke else PLAN[part]
            collected = {}
            for name, index, result in pool.imap_unordered(dispatch, items):
                collected[index] = result
            results[part] = [collected[index] for _, index in items]
            timing[part] = time.time() - begin
            print(f"{part}: {len(items)} items, {timing[part]:.0f} s", flush=True)
            np.save(out / f"{part}.npy", np.array(results[part], dtype=object), allow_pickle=True)
    finished = datetime.datetime.now(datetime.timezone.utc)
    import json
    (out / "timing.json").write_text(json.dumps({"timing": timing, "started": started.isoformat(),
                                                  "finished": finished.isoformat(), "jobs": jobs,
                                                  "head": git_state()}))
    from model.full_report import write_record
    write_record(args.record, results, timing, started, finished, jobs, git_state(), parts)


if __name__ == "__main__":
    main()
