import numpy as np

from model.accumulate import WindowSum, transform_stream
from model.fft import natural_order
from model.synth import synthesize_band


def spectra(re, im, schedule, frame_len):
    out_re, out_im, saturations = transform_stream(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64),
                                                   schedule, frame_len)
    return out_re, out_im, saturations


def power_sum(spectrum):
    out_re, out_im = spectrum[:2]
    return natural_order((out_re * out_re + out_im * out_im).sum(axis=0))


def cross_sum(x, r):
    xr, xi = x[:2]
    rr, ri = r[:2]
    return (natural_order((xr * rr + xi * ri).sum(axis=0)),
            natural_order((xi * rr - xr * ri).sum(axis=0)))


def reference(t1, t2, product, increment, delay, history=None):
    count = len(t1[0])
    start = np.zeros(count, dtype=bool)
    start[0] = True
    r_re, r_im, events = synthesize_band(t1[0], t1[1], t2[0], t2[1], start, product, increment)
    if delay:
        before = history if history is not None else (np.zeros(delay, dtype=np.int64), np.zeros(delay, dtype=np.int64))
        r_re = np.concatenate([before[0][-delay:], r_re[:-delay]])
        r_im = np.concatenate([before[1][-delay:], r_im[:-delay]])
    return r_re, r_im, events


def band_window(branches, reference_samples, schedule, frame_len):
    sums = WindowSum()
    r = spectra(reference_samples[0], reference_samples[1], schedule, frame_len)
    sums.reference[0] = power_sum(r)
    for e, (re, im) in enumerate(branches):
        x = spectra(re, im, schedule, frame_len)
        sums.power[e] = power_sum(x)
        sums.cross_re[e], sums.cross_im[e] = cross_sum(x, r)
    return sums
