import numpy as np

from model.fixed import bitrev, rhe
from model.tables import HANN, TWIDDLES

POINTS = 1024
STAGES = 5
DEFAULT_SCHEDULE = 0x3F0
LIMIT18 = (1 << 17) - 1
BIN_OF_POSITION = bitrev(np.arange(POINTS))
POSITION_OF_BIN = np.argsort(BIN_OF_POSITION)


def _split_samples(samples_iq16):
    samples = np.asarray(samples_iq16)
    if np.iscomplexobj(samples):
        return samples.real.astype(np.int64), samples.imag.astype(np.int64)
    if samples.shape[-1] != 2:
        raise ValueError("samples need a last axis of (I, Q) or complex values")
    return samples[..., 0].astype(np.int64), samples[..., 1].astype(np.int64)


def window(re, im):
    return rhe(re * HANN, 15), rhe(im * HANN, 15)


class _Counter:
    def __init__(self, lead_shape):
        self.lead_ndim = len(lead_shape)
        self.count = np.zeros(lead_shape, dtype=np.int64)

    def sat18(self, value):
        clipped = np.clip(value, -LIMIT18, LIMIT18)
        hit = clipped != value
        axes = tuple(range(self.lead_ndim, hit.ndim))
        self.count += np.count_nonzero(hit, axis=axes)
        return clipped


def _butterfly_scale(counter, value, scale):
    if scale:
        value = rhe(value, 1)
    return counter.sat18(value)


def _rotate(counter, zr, zi, c, d):
    return (counter.sat18(rhe(zr * c - zi * d, 17)),
            counter.sat18(rhe(zr * d + zi * c, 17)))


def transform(re, im, schedule=DEFAULT_SCHEDULE):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    lead = re.shape[:-1]
    counter = _Counter(lead)

    for p in range(STAGES):
        length = POINTS >> (2 * p)
        quarter = length // 4
        shape = lead + (POINTS // length, 4, quarter)
        xr = re.reshape(shape)
        xi = im.reshape(shape)
        scale_first = (schedule >> (2 * p)) & 1
        scale_second = (schedule >> (2 * p + 1)) & 1

        # BF2I
        u0r = _butterfly_scale(counter, xr[..., 0, :] + xr[..., 2, :], scale_first)
        u0i = _butterfly_scale(counter, xi[..., 0, :] + xi[..., 2, :], scale_first)
        u2r = _butterfly_scale(counter, xr[..., 0, :] - xr[..., 2, :], scale_first)
        u2i = _butterfly_scale(counter, xi[..., 0, :] - xi[..., 2, :], scale_first)
        u1r = _butterfly_scale(counter, xr[..., 1, :] + xr[..., 3, :], scale_first)
        u1i = _butterfly_scale(counter, xi[..., 1, :] + xi[..., 3, :], scale_first)
        t3r = _butterfly_scale(counter, xr[..., 1, :] - xr[..., 3, :], scale_first)
        t3i = _butterfly_scale(counter, xi[..., 1, :] - xi[..., 3, :], scale_first)
        u3r, u3i = t3i, -t3r

        # BF2II
        v0r = _butterfly_scale(counter, u0r + u1r, scale_second)
        v0i = _butterfly_scale(counter, u0i + u1i, scale_second)
        v1r = _butterfly_scale(counter, u0r - u1r, scale_second)
        v1i = _butterfly_scale(counter, u0i - u1i, scale_second)
        v2r = _butterfly_scale(counter, u2r + u3r, scale_second)
        v2i = _butterfly_scale(counter, u2i + u3i, scale_second)
        v3r = _butterfly_scale(counter, u2r - u3r, scale_second)
        v3i = _butterfly_scale(counter, u2i - u3i, scale_second)

        # TWIDDLES
        if p < STAGES - 1:
            cos_part, sin_part = TWIDDLES[length]
            m = np.arange(quarter)
            v1r, v1i = _rotate(counter, v1r, v1i, cos_part[2 * m], sin_part[2 * m])
            v2r, v2i = _rotate(counter, v2r, v2i, cos_part[m], sin_part[m])
            v3r, v3i = _rotate(counter, v3r, v3i, cos_part[3 * m], sin_part[3 * m])

        re = np.stack([v0r, v1r, v2r, v3r], axis=-2).reshape(lead + (POINTS,))
        im = np.stack([v0i, v1i, v2i, v3i], axis=-2).reshape(lead + (POINTS,))

    return re, im, counter.count


def fft_segment(samples_iq16, schedule=DEFAULT_SCHEDULE):
    re, im = _split_samples(samples_iq16)
    if re.shape[-1] != POINTS:
        raise ValueError(f"segments must be {POINTS} samples long")
    re, im = window(re, im)
    return transform(re, im, schedule)


def natural_order(out):
    return np.asarray(out)[..., POSITION_OF_BIN]
