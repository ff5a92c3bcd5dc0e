import numpy as np

from model.fixed import rhe
from model.tables import NCO_COS, NCO_SIN


def _sat(value, width, events):
    limit = (1 << (width - 1)) - 1
    clipped = np.clip(value, -limit, limit)
    events += clipped != value
    return clipped


def synthesize(t1_re, t1_im, t2_re, t2_im, product, phase):
    t1_re, t1_im, t2_re, t2_im = (np.asarray(a, dtype=np.int64) for a in (t1_re, t1_im, t2_re, t2_im))
    product = np.broadcast_to(np.asarray(product, dtype=np.int64), t1_re.shape)
    swap = product == 1
    ua = np.where(swap, t2_re, t1_re)
    ub = np.where(swap, t2_im, t1_im)
    va = np.where(swap, t1_re, t2_re)
    vb = np.where(swap, t1_im, t2_im)
    events = np.zeros(t1_re.shape, dtype=np.int64)

    # SQUARE
    sr = _sat(rhe(ua * ua - ub * ub, 15), 18, events)
    si = _sat(rhe(2 * ua * ub, 15), 18, events)

    # TIMES CONJ(V)
    pr = _sat(rhe(sr * va + si * vb, 16), 18, events)
    pi = _sat(rhe(si * va - sr * vb, 16), 18, events)

    # NCO
    index = (np.asarray(phase, dtype=np.int64) & 0xFFFFFFFF) >> 22
    c = NCO_COS[index]
    s = NCO_SIN[index]
    rr = _sat(rhe(pr * c - pi * s, 19), 16, events)
    ri = _sat(rhe(pr * s + pi * c, 19), 16, events)
    return rr, ri, events


def nco_phase(increment, length, start=0):
    steps = np.arange(length, dtype=np.int64)
    return (start + steps * (int(increment) & 0xFFFFFFFF)) & 0xFFFFFFFF
