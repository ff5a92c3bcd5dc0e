import numpy as np


def rhe(value, shift):
    value = np.asarray(value)
    if shift == 0:
        return value.copy()
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat(value, width):
    value = np.asarray(value)
    limit = (1 << (width - 1)) - 1
    clipped = np.clip(value, -limit, limit)
    events = int(np.count_nonzero(clipped != value))
    return clipped, events


def bitrev(index, bits=10):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for b in range(bits):
        result |= ((index >> b) & 1) << (bits - 1 - b)
    return result
