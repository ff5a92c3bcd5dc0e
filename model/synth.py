import dataclasses

import numpy as np

from model.fixed import rhe
from model.tables import NCO_COS, NCO_SIN

INTERPOLATOR = (40800, -11344, 4640, -1752, 488)            # odd taps, over 2^16
DECIMATOR = (82816, -25984, 13792, -8152, 4872, -2816, 1512, -720, 304)    # odd taps, over 2^22
LOOK_AHEAD = 13                                             # samples of x after n that r[n] needs
REACH = 13                                                  # samples of x before n that r[n] needs
SAMPLE_RATE_MHZ = 61.44
SYNTH_RATE_MHZ = 122.88
BIN_MHZ = 0.06
PASS_BIN = 409
FOLD_MARGIN = 4                                             # bins between a wrapped edge and an unfolded bin
MASK32 = 0xFFFFFFFF


def _sat(value, width):
    limit = (1 << (width - 1)) - 1
    clipped = np.clip(value, -limit, limit)
    return clipped, (clipped != value).astype(np.int64)


def _as_int(values):
    return np.asarray(values, dtype=np.int64)


def _per_sample(value, count):
    return np.broadcast_to(_as_int(value), (count,))


# INTERPOLATION AND SQUARES (SHARED)

def interpolate(x):
    x = _as_int(x)
    count = len(x)
    taps = len(INTERPOLATOR)
    padded = np.concatenate([np.zeros(taps - 1, np.int64), x, np.zeros(taps, np.int64)])
    odd = np.zeros(count, dtype=np.int64)
    for k, coefficient in enumerate(INTERPOLATOR, 1):
        # x[n + 1 - k] + x[n + k]
        odd += coefficient * (padded[taps - k:taps - k + count] + padded[taps - 1 + k:taps - 1 + k + count])
    z = np.empty(2 * count, dtype=np.int64)
    z[0::2] = x
    z[1::2] = rhe(odd, 16)
    return z


def square(z_re, z_im):
    s_re, clip_re = _sat(rhe((z_re + z_im) * (z_re - z_im), 16), 17)
    s_im, clip_im = _sat(rhe(2 * z_re * z_im, 16), 17)
    return s_re, s_im, clip_re + clip_im


@dataclasses.dataclass
class Carriers:
    z: tuple                                   # ((T1 re, T1 im), (T2 re, T2 im)) at 122.88 MS/s
    squares: tuple                             # ((T1^2 re, im, events), (T2^2 re, im, events))

    def __len__(self):
        return len(self.z[0][0]) // 2


def carriers(t1_re, t1_im, t2_re, t2_im):
    z1 = (interpolate(t1_re), interpolate(t1_im))
    z2 = (interpolate(t2_re), interpolate(t2_im))
    return Carriers((z1, z2), (square(*z1), square(*z2)))


# NCO

def nco_phase(increment, window_start):
    count = len(window_start)
    step = np.repeat(_per_sample(increment, count) & MASK32, 2)
    total = np.concatenate([[0], np.cumsum(step[1:])])
    first = np.maximum.accumulate(np.where(np.asarray(window_start, dtype=bool), np.arange(count), 0))
    return (total - total[2 * np.repeat(first, 2)]) & MASK32


def nco_frequency_mhz(increment):
    signed = (int(increment) & MASK32) - ((int(increment) >> 31 & 1) << 32)
    return signed * SYNTH_RATE_MHZ / 2**32


# ONE BAND

def decimate(y1):
    count = len(y1) // 2
    taps = len(DECIMATOR)
    reach = 2 * taps - 1
    padded = np.concatenate([np.zeros(reach, np.int64), y1, np.zeros(reach, np.int64)])
    centre = reach + 2 * np.arange(count)
    total = (padded[centre] << 17)
    for k, coefficient in enumerate(DECIMATOR, 1):
        total += coefficient * (padded[centre + 1 - 2 * k] + padded[centre - 1 + 2 * k])
    return total


def band(shared, product, increment, window_start):
    count = len(shared)
    select = np.repeat(_per_sample(product, count) == 1, 2)
    (z1, z2), (q1, q2) = shared.z, shared.squares
    s_re = np.where(select, q2[0], q1[0])
    s_im = np.where(select, q2[1], q1[1])
    s_events = np.where(select, q2[2], q1[2])
    v_re = np.where(select, z1[0], z2[0])
    v_im = np.where(select, z1[1], z2[1])

    # W = conj(V) (c + js)
    index = nco_phase(increment, window_start) >> 22
    c = NCO_COS[index]
    s = NCO_SIN[index]
    w_re, w_events_re = _sat(rhe(v_re * c + v_im * s, 16), 17)
    w_im, w_events_im = _sat(rhe(v_re * s - v_im * c, 16), 17)

    # Y = S W
    y_re = rhe(s_re * w_re - s_im * w_im, 11)
    y_im = rhe(s_re * w_im + s_im * w_re, 11)

    r_re, r_events_re = _sat(rhe(decimate(y_re), 22), 16)
    r_im, r_events_im = _sat(rhe(decimate(y_im), 22), 16)
    per_m = s_events + w_events_re + w_events_im
    events = per_m[0::2] + per_m[1::2] + r_events_re + r_events_im
    return r_re, r_im, events


def synthesize_band(t1_re, t1_im, t2_re, t2_im, window_start, product, increment):
    return band(carriers(t1_re, t1_im, t2_re, t2_im), product, increment, window_start)


def reference_known(certain):
    # r[n] reads x[n - REACH] to x[n + LOOK_AHEAD], and nothing past the stream end is known
    certain = np.asarray(certain, dtype=bool)
    count = len(certain)
    padded = np.concatenate([np.ones(REACH, bool), certain, np.zeros(LOOK_AHEAD, bool)])
    bad = np.concatenate([[0], np.cumsum(~padded)])
    span = REACH + LOOK_AHEAD + 1
    return bad[span:span + count] == bad[:count]


# UNFOLDED BINS (A1 RULE)

def wrapped_intervals(width_mhz, shift_mhz):
    if not 0 <= width_mhz <= SYNTH_RATE_MHZ / 3:
        raise ValueError("carrier width must lie between 0 and 40.96 MHz")
    shift = (shift_mhz + SYNTH_RATE_MHZ / 2) % SYNTH_RATE_MHZ - SYNTH_RATE_MHZ / 2
    low, high = shift - 1.5 * width_mhz, shift + 1.5 * width_mhz
    intervals = []
    if high > SYNTH_RATE_MHZ / 2:
        intervals.append((-SYNTH_RATE_MHZ / 2, high - SYNTH_RATE_MHZ))
    if low < -SYNTH_RATE_MHZ / 2:
        intervals.append((low + SYNTH_RATE_MHZ, SYNTH_RATE_MHZ / 2))
    return intervals


def unfolded_bins(width_mhz, shift_mhz, margin=FOLD_MARGIN):
    bins = np.arange(-PASS_BIN, PASS_BIN + 1)
    frequency = bins * BIN_MHZ
    keep = np.ones(len(bins), dtype=bool)
    for first, last in wrapped_intervals(width_mhz, shift_mhz):
        keep &= (frequency <= first - margin * BIN_MHZ + 1e-9) | (frequency >= last + margin * BIN_MHZ - 1e-9)
    return bins[keep]

