import numpy as np
import pytest

from model import synth
from model.fixed import rhe

PERIOD = 1 << 15                # carrier period in link samples
LEAD = 64                       # cyclic samples fed before and after one period
LINK_RATE = 61.44
SYNTH_RATE = 122.88
BIN = LINK_RATE / 1024
EDGE_BIN = 409
BAR_DB = -40.0
LEVEL = 6000.0                  # carrier RMS, complex


# The previous release's NCO table, 2^17 full scale
def _legacy_table(function):
    values = np.floor(2**17 * function(2 * np.pi * np.arange(1024) / 1024) + 0.5)
    return np.clip(values, -(2**17 - 1), 2**17 - 1).astype(np.int64)


LEGACY_COS = _legacy_table(np.cos)
LEGACY_SIN = _legacy_table(np.sin)


# STIMULUS
def carriers(seed, width):
    # Periodic noise carriers, so that FFT interpolation is exact band-limited interpolation.
    rng = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(PERIOD, 1.0 / LINK_RATE)
    result = []
    for _ in range(2):
        spectrum = (rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD)) * (np.abs(frequency) < width / 2)
        x = np.fft.ifft(spectrum)
        x *= LEVEL / np.sqrt(np.mean(np.abs(x) ** 2))
        result.append(np.round(x.real).astype(np.int64) + 1j * np.round(x.imag).astype(np.int64))
    return result


def increment_of(shift):
    # NCO settings on the grid of the period, so the shifted product stays periodic
    step = SYNTH_RATE / (1 << 16)
    return (int(round(shift / step)) << 16) & 0xFFFFFFFF


def signed(increment):
    return increment - (1 << 32) if increment >= 1 << 31 else increment


def cyclic(x):
    return np.concatenate([x[-LEAD:], x, x[:LEAD]])


# FLOATING-POINT PRODUCT
def interpolate(x, factor):
    spectrum = np.fft.fft(x)
    wide = np.zeros(len(x) * factor, dtype=complex)
    half = len(x) // 2
    wide[:half] = spectrum[:half]
    wide[-half:] = spectrum[-half:]
    return np.fft.ifft(wide) * factor


def window(length):
    return np.sin(np.pi * (np.arange(length) + 0.5) / length) ** 2


def welch(x, length):
    starts = range(0, len(x) - length + 1, length // 2)
    segments = np.array([x[s:s + length] for s in starts]) * window(length)
    return np.mean(np.abs(np.fft.fft(segments, axis=1)) ** 2, axis=0)


def unfolded_product(u, v, increment):
    # The NCO phase is 0 at the first fed sample, LEAD samples (2 LEAD synthesizer
    # samples) before sample 0 of the period.
    u4, v4 = interpolate(u, 4), interpolate(v, 4)
    product = u4 * u4 * np.conj(v4)
    j = np.arange(4 * PERIOD)
    cycles = (j * signed(increment) % (1 << 33)) / 2.0**33 + (2 * LEAD * increment % (1 << 32)) / 2.0**32
    product *= np.exp(2j * np.pi * cycles)

    # Bins of 60 kHz at 245.76 MS/s carry 16 times the power of those at 61.44 MS/s.
    peak = np.max(welch(product, 4096)) / 16 * 2.0**-62

    spectrum = np.fft.fft(product)
    half = PERIOD // 2
    band = np.concatenate([spectrum[:half], spectrum[-half:]])
    return np.fft.ifft(band) / 4 * 2.0**-31, peak


# RULE
def rule_bins(width, shift, margin):
    bins = np.arange(-EDGE_BIN, EDGE_BIN + 1)
    frequency = bins * BIN
    keep = np.ones(bins.size, dtype=bool)
    high = shift + 1.5 * width
    low = shift - 1.5 * width
    if high > SYNTH_RATE / 2:
        keep &= frequency >= high - SYNTH_RATE + margin * BIN - 1e-9
    if low < -SYNTH_RATE / 2:
        keep &= frequency <= low + SYNTH_RATE - margin * BIN + 1e-9
    return bins[keep]


# SYNTHESIZER AT 61.44 MS/S
# The algorithm of the previous release, kept as the input that the check must reject.
def _legacy_sat(value, width, events):
    limit = (1 << (width - 1)) - 1
    clipped = np.clip(value, -limit, limit)
    events += clipped != value
    return clipped


def legacy_synthesize(ua, ub, va, vb, phase):
    events = np.zeros(ua.shape, dtype=np.int64)
    sr = _legacy_sat(rhe(ua * ua - ub * ub, 15), 18, events)
    si = _legacy_sat(rhe(2 * ua * ub, 15), 18, events)
    pr = _legacy_sat(rhe(sr * va + si * vb, 16), 18, events)
    pi = _legacy_sat(rhe(si * va - sr * vb, 16), 18, events)
    index = (phase & 0xFFFFFFFF) >> 22
    c = LEGACY_COS[index]
    s = LEGACY_SIN[index]
    rr = _legacy_sat(rhe(pr * c - pi * s, 19), 16, events)
    ri = _legacy_sat(rhe(pr * s + pi * c, 19), 16, events)
    return rr, ri, events


# CHECK
def fold_check(width, shift, product, seed, legacy=False):
    increment = increment_of(shift)
    t1, t2 = carriers(seed, width)
    fed = [cyclic(part).astype(np.int64) for part in (t1.real, t1.imag, t2.real, t2.imag)]
    count = PERIOD + 2 * LEAD
    if legacy:
        u, v = (fed[2:], fed[:2]) if product else (fed[:2], fed[2:])
        phase = (np.arange(count, dtype=np.int64) * (2 * increment)) & 0xFFFFFFFF
        r_re, r_im, _ = legacy_synthesize(u[0], u[1], v[0], v[1], phase)
        scale = 4
    else:
        start = np.zeros(count, dtype=bool)
        start[0] = True
        r_re, r_im, _ = synth.synthesize_band(*fed, start, product, increment)
        scale = 1
    reference = (scale * (r_re + 1j * r_im))[LEAD:LEAD + PERIOD]

    u, v = (t2, t1) if product else (t1, t2)
    product_wave, peak = unfolded_product(u, v, increment)
    difference = welch(reference - product_wave, 1024)
    bins = synth.unfolded_bins(width, synth.nco_frequency_mhz(increment))
    worst = 10 * np.log10(np.max(difference[bins % 1024]) / peak) if bins.size else -np.inf
    return bins, worst


# CASES
def sweep():
    rng = np.random.default_rng(2024)
    cases = []
    for width in (5.0, 10.0, 20.48, 30.0, 40.0, 40.96):
        shifts = [0.0, -50.0, 50.0, -61.44] + list(np.round(rng.uniform(-61.44, 61.44, 4), 3))
        for number, shift in enumerate(shifts):
            cases.append((width, float(shift), number % 2, len(cases) + 1))
    return cases


SWEEP = sweep()
A1_CASES = [(40.0, -50.0, 0, 101), (40.0, 50.0, 1, 102)]


@pytest.mark.parametrize("width, shift, product, seed", A1_CASES + SWEEP)
def test_reference_matches_unfolded_product(width, shift, product, seed):
    bins, worst = fold_check(width, shift, product, seed)
    assert bins.size > 0
    assert worst <= BAR_DB, f"difference {worst:.1f} dB against the product's peak bin"


@pytest.mark.parametrize("width, shift, product, seed", A1_CASES)
def test_check_rejects_legacy_synthesizer(width, shift, product, seed):
    _, worst = fold_check(width, shift, product, seed, legacy=True)
    assert worst > BAR_DB, f"61.44 MS/s synthesizer passed at {worst:.1f} dB"


@pytest.mark.parametrize("width, shift", [(c[0], c[1]) for c in A1_CASES + SWEEP])
def test_unfolded_bins_follow_rule(width, shift):
    shift = synth.nco_frequency_mhz(increment_of(shift))
    expected = rule_bins(width, shift, synth.FOLD_MARGIN)
    assert np.array_equal(synth.unfolded_bins(width, shift), expected)


def test_unfolded_bins_of_review_case():
    # 40 MHz carriers, band 50 MHz above the product centre: the far edge wraps to 12.88 MHz
    bins = synth.unfolded_bins(40.0, -50.0)
    assert bins[0] == -EDGE_BIN
    assert bins[-1] == int(np.floor(12.88 / BIN + 1e-9)) - synth.FOLD_MARGIN


if __name__ == "__main__":
    print("width  shift  product  unfolded bins  reference dB  61.44 MS/s synthesizer dB")
    for width, shift, product, seed in A1_CASES + SWEEP:
        bins, worst = fold_check(width, shift, product, seed)
        _, legacy = fold_check(width, shift, product, seed, legacy=True)
        print(f"{width:5.2f} {shift:8.3f} {product:4d} {bins.size:6d} ({bins.min()} to {bins.max()}) "
              f"{worst:7.1f} {legacy:7.1f}")
