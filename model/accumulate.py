import dataclasses

import numpy as np

from model.fft import fft_segment, natural_order
from model.link import unpack_iq

P_MAX = (1 << 56) - 1
C_MAX = (1 << 55) - 1
RECEIVE_REFERENCE = (0, 0, 1, 1)                # A0, A1 use RA; B0, B1 use RB
VALUE_NAMES = ("A0.P", "A0.Cr", "A0.Ci", "A1.P", "A1.Cr", "A1.Ci", "B0.P", "B0.Cr", "B0.Ci",
               "B1.P", "B1.Cr", "B1.Ci", "RA.Q", "RB.Q")


def segment_starts(frame_len):
    return np.arange(0, frame_len - 1023, 512)


def segment_view(samples, frame_len, count=None):
    starts = segment_starts(frame_len)[:count]
    index = starts[:, None] + np.arange(1024)[None, :]
    return samples[index]


@dataclasses.dataclass
class FrameSum:
    power: np.ndarray                          # (4, 1024) receive P, natural bin order
    cross_re: np.ndarray                       # (4, 1024)
    cross_im: np.ndarray                       # (4, 1024)
    reference: np.ndarray                      # (2, 1024) Q
    segments: int
    fft_saturations: int
    ref_segments: int = 0


def transform_stream(re, im, schedule, frame_len, count=None):
    segments = np.stack([segment_view(re, frame_len, count), segment_view(im, frame_len, count)], axis=-1)
    out_re, out_im, sat_count = fft_segment(segments, schedule)
    return out_re, out_im, int(sat_count.sum())


def frame_sums(rx_words, references, schedule, frame_len, count=None, ref_ok=None):
    count = len(segment_starts(frame_len)) if count is None else count
    ref_ok = np.ones(count, dtype=bool) if ref_ok is None else np.asarray(ref_ok, dtype=bool)
    rx_words = np.asarray(rx_words)
    power = np.zeros((4, 1024), dtype=np.int64)
    cross_re = np.zeros((4, 1024), dtype=np.int64)
    cross_im = np.zeros((4, 1024), dtype=np.int64)
    reference_power = np.zeros((2, 1024), dtype=np.int64)
    if count == 0:
        return FrameSum(power, cross_re, cross_im, reference_power, 0, 0, 0)

    saturations = 0
    reference_spectra = []
    for band, (ref_re, ref_im) in enumerate(references):
        out_re, out_im, events = transform_stream(ref_re, ref_im, schedule, frame_len, count)
        saturations += events
        reference_spectra.append((out_re, out_im))
        reference_power[band] = natural_order((out_re * out_re + out_im * out_im)[ref_ok].sum(axis=0))

    for stream in range(4):
        re, im = unpack_iq(rx_words[:, stream])
        xr, xi, events = transform_stream(re, im, schedule, frame_len, count)
        saturations += events
        rr, ri = reference_spectra[RECEIVE_REFERENCE[stream]]
        power[stream] = natural_order((xr * xr + xi * xi).sum(axis=0))
        cross_re[stream] = natural_order((xr * rr + xi * ri)[ref_ok].sum(axis=0))
        cross_im[stream] = natural_order((xi * rr - xr * ri)[ref_ok].sum(axis=0))
    return FrameSum(power, cross_re, cross_im, reference_power, count, saturations, int(ref_ok.sum()))


class WindowSum:
    def __init__(self):
        self.power = np.zeros((4, 1024), dtype=np.int64)
        self.cross_re = np.zeros((4, 1024), dtype=np.int64)
        self.cross_im = np.zeros((4, 1024), dtype=np.int64)
        self.reference = np.zeros((2, 1024), dtype=np.int64)

    # A ref-invalid frame still brings the C and Q of its ref_ok segments, because the drain
    # carries them before the trailer that marks the frame.
    def add(self, frame):
        self.power = np.minimum(self.power + frame.power, P_MAX)
        self.cross_re = np.clip(self.cross_re + frame.cross_re, -C_MAX, C_MAX)
        self.cross_im = np.clip(self.cross_im + frame.cross_im, -C_MAX, C_MAX)
        self.reference = np.minimum(self.reference + frame.reference, P_MAX)

    def values(self):
        table = np.zeros((1024, 14), dtype=np.int64)
        for stream in range(4):
            table[:, 3 * stream] = self.power[stream]
            table[:, 3 * stream + 1] = self.cross_re[stream]
            table[:, 3 * stream + 2] = self.cross_im[stream]
        table[:, 12] = self.reference[0]
        table[:, 13] = self.reference[1]
        return table
