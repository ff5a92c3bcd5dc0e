import math

import numpy as np

ONE = 1 << 17
LIMIT = ONE - 1


def _round(x):
    return int(math.floor(x + 0.5))


def _clip(v, limit=LIMIT):
    return max(-limit, min(limit, v))


# The end points round to zero at 17 fractional bits, so the table is held at one
# LSB there and every sample of a frame keeps some weight.
def hann_table(points=1024):
    return np.array([max(1, min(_round(ONE * math.sin(math.pi * (n + 0.5) / points) ** 2), LIMIT))
                     for n in range(points)], dtype=np.int64)


def twiddle_table(length):
    cos_part = [_clip(_round(ONE * math.cos(2 * math.pi * k / length))) for k in range(length)]
    sin_part = [_clip(_round(-ONE * math.sin(2 * math.pi * k / length))) for k in range(length)]
    return np.array(cos_part, dtype=np.int64), np.array(sin_part, dtype=np.int64)


# The NCO table is one bit narrower than the twiddles, so that c + s and s - c of the
# synthesizer's three-multiplier form still fit an 18-bit operand.
def nco_table(points=1024):
    one = ONE >> 1
    cos_part = [_clip(_round(one * math.cos(2 * math.pi * k / points)), one - 1) for k in range(points)]
    sin_part = [_clip(_round(one * math.sin(2 * math.pi * k / points)), one - 1) for k in range(points)]
    return np.array(cos_part, dtype=np.int64), np.array(sin_part, dtype=np.int64)


HANN = hann_table()
TWIDDLES = {length: twiddle_table(length) for length in (1024, 256, 64, 16)}
NCO_COS, NCO_SIN = nco_table()
