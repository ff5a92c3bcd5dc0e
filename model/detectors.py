import dataclasses
import math

import numpy as np

Q16 = 1 << 16
WORD_MAX = (1 << 32) - 1
BAND_BRANCHES = ((0, 1), (2, 3))
HISTORY = 1024


@dataclasses.dataclass(frozen=True)
class BinRange:
    low: int
    high: int
    enable: bool = True

    def bins(self):
        if not (-512 <= self.low <= self.high <= 511):
            raise ValueError("bin range must satisfy -512 <= low <= high <= 511")
        return np.arange(self.low, self.high + 1) % 1024


@dataclasses.dataclass(frozen=True)
class DetectorSettings:
    nr_range0: BinRange = BinRange(-180, 180, True)
    nr_range1: BinRange = BinRange(0, 0, False)
    ref_range: BinRange = BinRange(-120, 120)
    floor_mode: int = 0                        # 0 programmed, 1 tracked
    floor_track: int = 64
    floor: int = 0                             # band power per segment and branch, 8 fractional bits
    nr_threshold: int = 130762                 # Q16, 3 dB
    pim_threshold: int = 131072                # Q16, 2.0


# REGISTER FIELDS

def _signed10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


def range_from_register(value, with_enable=True):
    return BinRange(_signed10(value), _signed10(value >> 16), bool(value >> 31 & 1) if with_enable else True)


def range_register(bin_range, with_enable=True):
    word = (bin_range.low & 0x3FF) | ((bin_range.high & 0x3FF) << 16)
    return word | (int(bin_range.enable) << 31 if with_enable else 0)


def settings_from_registers(words):
    return DetectorSettings(
        nr_range0=range_from_register(words[0x00]), nr_range1=range_from_register(words[0x04]),
        ref_range=range_from_register(words[0x08], False), floor_mode=words[0x0C] & 1,
        floor_track=(words[0x0C] >> 16) & 0x7FF, floor=words[0x10], nr_threshold=words[0x14],
        pim_threshold=words[0x18])


def chain_settings(settings, band):
    # the committed register words of one band, as the chain model carries them in its settings
    return settings_from_registers({
        0x00: settings.nr_range0[band], 0x04: settings.nr_range1[band], 0x08: settings.ref_range[band],
        0x0C: settings.floor_mode[band], 0x10: settings.floor[band], 0x14: settings.nr_threshold[band],
        0x18: settings.pim_threshold[band]})


# ARITHMETIC

def noise_rise_bins(settings):
    enabled = [r.bins() for r in (settings.nr_range0, settings.nr_range1) if r.enable]
    return np.unique(np.concatenate(enabled)) if enabled else np.zeros(0, dtype=np.int64)


def band_power(power, band, bins):
    return sum(int(v) for e in BAND_BRANCHES[band] for v in power[e][bins])


def per_segment_floor(power_sum, segments, branches=2):
    return min(WORD_MAX, (int(power_sum) << 8) // (branches * int(segments)))


def noise_rise_ratio(power_sum, segments, floor, branches=2):
    if segments == 0 or floor == 0:
        return 0
    return min(WORD_MAX, (int(power_sum) << 24) // (branches * int(segments) * int(floor)))


def coherence_sum(cross_re, cross_im, power, reference, bins):
    total = 0
    for k in bins:
        denominator = int(power[k]) * int(reference[k])
        if denominator == 0:
            continue
        numerator = int(cross_re[k]) ** 2 + int(cross_im[k]) ** 2
        total += min(Q16, (numerator << 16) // denominator)
    return total


def pim_alarm(coherence, ref_segments, threshold, bins):
    return coherence * ref_segments >= threshold * bins


@dataclasses.dataclass
class Decision:
    seq: int
    valid: bool
    ref_valid: bool
    band_power: int
    floor: int
    floor_present: bool
    ratio: int
    nr_alarm: bool
    coherence: tuple
    pim_alarms: tuple

    def flags(self):
        return (1 | int(self.valid) << 1 | int(self.ref_valid) << 2 | int(self.floor_present) << 3
                | int(self.nr_alarm) << 4 | int(self.pim_alarms[0]) << 5 | int(self.pim_alarms[1]) << 6)


class BandDetector:
    def __init__(self, band):
        self.band = band
        self.tracked = []                      # per-segment band power of past valid windows, newest last
        self.nr_alarms = 0
        self.pim_alarms = 0

    def decide(self, seq, sums, valid, ref_valid, segs, ref_segs, settings):
        bins = noise_rise_bins(settings)
        power_sum = band_power(sums.power, self.band, bins)
        if settings.floor_mode == 0:
            floor = settings.floor
            present = floor != 0
        else:
            recent = self.tracked[-settings.floor_track:] if settings.floor_track else []
            floor = min(recent) if recent else 0
            present = bool(recent)
        ratio = noise_rise_ratio(power_sum, segs, floor) if present else 0
        nr_alarm = bool(valid) and present and ratio >= settings.nr_threshold

        ref_bins = settings.ref_range.bins()
        coherence = tuple(coherence_sum(sums.cross_re[e], sums.cross_im[e], sums.power[e], sums.reference[self.band],
                                        ref_bins) for e in BAND_BRANCHES[self.band])
        alarms = tuple(bool(ref_valid) and ref_segs > 0 and pim_alarm(c, ref_segs, settings.pim_threshold,
                                                                       len(ref_bins)) for c in coherence)

        if valid and segs > 0:
            self.tracked = (self.tracked + [per_segment_floor(power_sum, segs)])[-HISTORY:]
        self.nr_alarms = min(0xFFFF, self.nr_alarms + int(nr_alarm))
        self.pim_alarms = min(0xFFFF, self.pim_alarms + int(any(alarms)))
        return Decision(seq, bool(valid), bool(ref_valid), power_sum, floor, present, ratio, nr_alarm, coherence,
                        alarms)


def decide_windows(windows, settings_of_window):
    detectors = [BandDetector(0), BandDetector(1)]
    decisions = []
    for window in windows:
        frames, ref_frames, segs, ref_segs = window.counts()
        pair = settings_of_window(window)
        decisions.append([detectors[b].decide(window.seq, window.sums, window.valid, window.ref_valid, segs, ref_segs,
                                              pair[b]) for b in range(2)])
    return decisions


def ratio_db(ratio):
    return 10 * math.log10(ratio / Q16) if ratio > 0 else float("-inf")
