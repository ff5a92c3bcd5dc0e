import numpy as np
import pytest

from model import fft
from model.fixed import bitrev
from model.tables import HANN, TWIDDLES

# ERROR BOUND
# The reference is numpy.fft of x16 * wq / 2^15 (the stored window, no rounding) scaled by 2^-S, S the
# number of set schedule bits. Let a be a bound on the complex error of every element after a step.
#   window rounding: a = sqrt(2)/2 (each component rounded once)
#   butterfly stage j with scale bit s: a <- 2a / 2^s + s * sqrt(2)/2
#   twiddle after stage 2p+1, p < 4: a <- a (1 + 2^-17) + A 2^-17 + sqrt(2)/2
# where A bounds the element magnitude and 2^-17 bounds |W_q - W| (the clip of W^0 to 2^17-1 is the
# largest term). A is the input peak grown by 2 per stage and halved per scaled stage. Without
# saturation the output error per component is at most a; the test checks the bound on every bin.
# For the RMS the same walk runs on variances: 1/12 per rounded product or window value, 1/8 per
# scaled butterfly (half of the values drop a bit of 1/2), 2v/4^s through a butterfly. Twiddle
# error power is below 2^-34 of the signal and is neglected; the measured RMS must lie between half and
# 1.3 times this figure.


def error_bound(schedule, peak):
    a = np.sqrt(2) / 2
    amplitude = float(peak)
    for j in range(10):
        s = (schedule >> j) & 1
        a = 2 * a / 2**s + s * np.sqrt(2) / 2
        amplitude = 2 * amplitude / 2**s
        if j % 2 == 1 and j < 9:
            a = a * (1 + 2.0**-17) + amplitude * 2.0**-17 + np.sqrt(2) / 2
    return a


def rms_prediction(schedule):
    v = 1 / 12
    for j in range(10):
        s = (schedule >> j) & 1
        v = 2 * v / 4**s + s / 8
        if j % 2 == 1 and j < 9:
            v = v + 1 / 12
    return np.sqrt(v)


def reference(samples, schedule):
    x = (samples[..., 0] + 1j * samples[..., 1]) * HANN / 2**15
    return np.fft.fft(x, axis=-1) / 2 ** bin(schedule).count("1")


@pytest.mark.parametrize("schedule,amplitude", [(0x3F0, 2000), (0x3FF, 30000), (0x2AA, 1500), (0x000, 40),
                                                (0x3F0, 20)])
def test_against_numpy(schedule, amplitude):
    rng = np.random.default_rng(schedule + amplitude)
    samples = rng.integers(-amplitude, amplitude + 1, size=(64, 1024, 2))
    out_re, out_im, saturations = fft.fft_segment(samples, schedule)
    assert np.all(saturations == 0)
    measured = fft.natural_order(out_re) + 1j * fft.natural_order(out_im)
    expected = reference(samples, schedule)
    peak = np.max(np.abs(samples[..., 0] + 1j * samples[..., 1]) * HANN / 2**15)
    bound = error_bound(schedule, peak)
    error = measured - expected
    worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
    assert worst <= bound, f"max error {worst:.3f} above bound {bound:.3f}"
    rms = np.sqrt(np.mean(np.concatenate([error.real.ravel(), error.imag.ravel()]) ** 2))
    predicted = rms_prediction(schedule)
    assert 0.5 * predicted <= rms <= 1.3 * predicted, f"rms {rms:.3f}, predicted {predicted:.3f}"


def scalar_transform(x_re, x_im, schedule):
    # stage rules transcribed on Python integers
    def rhe(v, s):
        q = v >> s
        r = v - (q << s)
        if r > (1 << (s - 1)) or (r == (1 << (s - 1)) and q & 1):
            q += 1
        return q

    events = 0

    def sat(v):
        nonlocal events
        if v > 131071 or v < -131071:
            events += 1
            return 131071 if v > 0 else -131071
        return v

    def scale(z, bit):
        return (sat(rhe(z[0], 1) if bit else z[0]), sat(rhe(z[1], 1) if bit else z[1]))

    def rotate(z, w):
        c, d = w
        return (sat(rhe(z[0] * c - z[1] * d, 17)), sat(rhe(z[0] * d + z[1] * c, 17)))

    x = [(int(r), int(i)) for r, i in zip(x_re, x_im)]
    for p in range(5):
        length = 1024 >> (2 * p)
        q = length // 4
        cos_part, sin_part = TWIDDLES.get(length, (None, None))
        for b in range(0, 1024, length):
            for m in range(q):
                i0, i1, i2, i3 = b + m, b + m + q, b + m + 2 * q, b + m + 3 * q
                s0 = (schedule >> (2 * p)) & 1
                s1 = (schedule >> (2 * p + 1)) & 1
                u0 = scale((x[i0][0] + x[i2][0], x[i0][1] + x[i2][1]), s0)
                u2 = scale((x[i0][0] - x[i2][0], x[i0][1] - x[i2][1]), s0)
                u1 = scale((x[i1][0] + x[i3][0], x[i1][1] + x[i3][1]), s0)
                u3 = scale((x[i1][0] - x[i3][0], x[i1][1] - x[i3][1]), s0)
                u3 = (u3[1], -u3[0])
                v0 = scale((u0[0] + u1[0], u0[1] + u1[1]), s1)
                v1 = scale((u0[0] - u1[0], u0[1] - u1[1]), s1)
                v2 = scale((u2[0] + u3[0], u2[1] + u3[1]), s1)
                v3 = scale((u2[0] - u3[0], u2[1] - u3[1]), s1)
                if p < 4:
                    x[i0] = v0
                    x[i1] = rotate(v1, (int(cos_part[2 * m]), int(sin_part[2 * m])))
                    x[i2] = rotate(v2, (int(cos_part[m]), int(sin_part[m])))
                    x[i3] = rotate(v3, (int(cos_part[3 * m]), int(sin_part[3 * m])))
                else:
                    x[i0], x[i1], x[i2], x[i3] = v0, v1, v2, v3
    return [z[0] for z in x], [z[1] for z in x], events


@pytest.mark.parametrize("schedule,amplitude", [(0x3F0, 32767), (0x000, 3000), (0x155, 32767)])
def test_vectorized_equals_scalar_with_saturation(schedule, amplitude):
    rng = np.random.default_rng(7)
    samples = rng.integers(-amplitude, amplitude + 1, size=(2, 1024, 2))
    samples[1, :, 0] = amplitude                # constant: saturates the DC path
    out_re, out_im, saturations = fft.fft_segment(samples, schedule)
    for segment in range(2):
        x_re, x_im = fft.window(samples[segment, :, 0].astype(np.int64), samples[segment, :, 1].astype(np.int64))
        re, im, events = scalar_transform(x_re, x_im, schedule)
        assert list(out_re[segment]) == re
        assert list(out_im[segment]) == im
        assert saturations[segment] == events
    assert saturations.max() > 0


def test_output_order_is_bit_reversed():
    n = np.arange(1024)
    for k in (0, 1, 5, 300, 700, 1023):
        tone = 8000 * np.exp(2j * np.pi * k * n / 1024)
        samples = np.stack([np.round(tone.real), np.round(tone.imag)], axis=-1).astype(np.int64)
        out_re, out_im, _ = fft.fft_segment(samples)
        position = int(np.argmax(out_re.astype(float) ** 2 + out_im.astype(float) ** 2))
        assert position == bitrev(np.array([k]))[0]


def test_complex_input_and_leading_axes():
    rng = np.random.default_rng(3)
    samples = rng.integers(-500, 500, size=(3, 2, 1024, 2))
    out_re, out_im, saturations = fft.fft_segment(samples)
    complex_re, complex_im, _ = fft.fft_segment(samples[..., 0] + 1j * samples[..., 1])
    assert out_re.shape == (3, 2, 1024) and saturations.shape == (3, 2)
    assert np.array_equal(out_re, complex_re) and np.array_equal(out_im, complex_im)
