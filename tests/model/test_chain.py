import numpy as np
import pytest

from model import cases, chain, detectors
from model.accumulate import segment_starts
from model.direct import cross_sum, power_sum, spectra
from model.stimulus import Pim, band_limited, build_links, dbfs_power, generate_samples, quantize
from model.synth import nco_phase, synthesize_band
from model.tables import HANN

FRAME = 40960
TXDROP_REF_SEGMENTS = 19


def run_case(case):
    rx_stream, tx_stream, markers = build_links(case.scenario)
    windows, stream = chain.run(rx_stream, tx_stream, case.writes)
    return windows, markers


def independent_sums(scenario, markers, window_starts, joined, product, increment, delay, frames, ref_counts=None):
    # frame sums straight from the stimulus samples, without link, aligner or chain
    slots = scenario.pre + scenario.frames * scenario.frame_len + scenario.tail
    rx, tx = generate_samples(scenario, slots + scenario.lead, np.random.default_rng(scenario.seed))
    count = slots
    t = [(np.where(joined, re[:count], 0), np.where(joined, im[:count], 0)) for re, im in tx]
    start = np.zeros(count, dtype=bool)
    start[list(window_starts)] = True
    references = []
    for band in range(2):
        r_re, r_im, _ = synthesize_band(t[0][0], t[0][1], t[1][0], t[1][1], start, product[band], increment[band])
        d = delay[band]
        references.append((np.concatenate([np.zeros(d, np.int64), r_re[:count - d]]),
                           np.concatenate([np.zeros(d, np.int64), r_im[:count - d]])))
    # C and Q of a frame come from its first ref_counts[f] segments only
    ref_counts = ref_counts or {}
    sums = {}
    for f in frames:
        span = slice(markers[f], markers[f] + scenario.frame_len)
        head = slice(0, ref_counts.get(f))
        ref_spectra = [spectra(r[0][span], r[1][span], 0x3F0, scenario.frame_len) for r in references]
        ref_head = [(r[0][head], r[1][head]) for r in ref_spectra]
        power, cross, reference = [], [], [power_sum(r) for r in ref_head]
        for e in range(4):
            x = spectra(rx[e][0][span], rx[e][1][span], 0x3F0, scenario.frame_len)
            power.append(power_sum(x))
            cross.append(cross_sum((x[0][head], x[1][head]), ref_head[(0, 0, 1, 1)[e]]))
        sums[f] = (np.array(power), np.array([c[0] for c in cross]), np.array([c[1] for c in cross]),
                   np.array(reference))
    return sums


@pytest.fixture(scope="module")
def txdrop():
    case = next(c for c in cases.case_list() if c.name == "txdrop")
    windows, markers = run_case(case)
    slots = len(markers) and case.scenario.pre + case.scenario.frames * FRAME + case.scenario.tail
    # The transmit link stops 10,256 samples into frame 1 and rejoins at frame 2, so segments 0
    # to 18 of frame 1 (samples 0 to 10,239) keep their reference. Their last 13 reference samples
    # look ahead into samples 10,240 to 10,252, which the aligner still delivers.
    joined = np.ones(slots, dtype=bool)
    joined[:markers[0]] = False
    joined[markers[1] + 10256:markers[2]] = False
    expected = independent_sums(case.scenario, markers, [markers[0], markers[3]], joined, (0, 1),
                                (cases.BAND_A_NCO, cases.BAND_B_NCO), (3, 5), range(6), {1: TXDROP_REF_SEGMENTS})
    return windows, expected


# SEGMENTS AND WINDOW WEIGHT

@pytest.mark.parametrize("frame_len", [40960, 41472, 614400])
def test_every_sample_in_one_or_two_segments(frame_len):
    starts = segment_starts(frame_len)
    assert len(starts) == (frame_len - 1024) // 512 + 1
    cover = np.zeros(frame_len, dtype=np.int64)
    for s in starts:
        cover[s:s + 1024] += 1
    assert cover.min() >= 1 and cover.max() <= 2
    assert starts[-1] + 1024 == frame_len


@pytest.mark.parametrize("frame_len", [40960, 614400])
def test_every_sample_has_window_weight(frame_len):
    weight = np.zeros(frame_len, dtype=np.int64)
    for s in segment_starts(frame_len):
        weight[s:s + 1024] += HANN
    zero = np.flatnonzero(weight == 0)
    assert zero.size == 0, f"samples with zero window weight: {zero[:8].tolist()}"


def test_window_shape_has_no_zero():
    n = np.arange(1024)
    shape = np.sin(np.pi * (n + 0.5) / 1024) ** 2
    assert shape.min() > 0
    assert np.allclose(shape[:512] + shape[512:], 1.0)


# The schedule is 0 here so that the window weight alone decides: with the default schedule the
# 2^-6 of the scaled stages also rounds a full-scale impulse at sample 1 (weight 3) to zero in every bin.
@pytest.mark.parametrize("position", [0, 1, 512, 20000, FRAME - 1])
def test_impulse_reaches_spectrum(position):
    re = np.zeros(FRAME, dtype=np.int64)
    im = np.zeros(FRAME, dtype=np.int64)
    re[position] = 32767
    power = power_sum(spectra(re, im, 0x000, FRAME))
    assert power.sum() > 0, f"impulse at sample {position} adds nothing"


# ACCUMULATORS AND WINDOWS

def test_txdrop_window_records(txdrop):
    windows, _ = txdrop
    assert [(w.seq, w.valid, w.ref_valid, w.counts()) for w in windows] == [
        (0, True, False, (3, 2, 237, 158 + TXDROP_REF_SEGMENTS)), (1, True, True, (3, 3, 237, 237))]


def test_ref_invalid_frame_adds_its_ref_ok_segments(txdrop):
    windows, expected = txdrop
    sums = windows[0].sums
    assert windows[0].frames[1].sums.ref_segments == TXDROP_REF_SEGMENTS
    assert np.array_equal(sums.power, sum(expected[f][0] for f in (0, 1, 2)))
    assert np.array_equal(sums.cross_re, sum(expected[f][1] for f in (0, 1, 2)))
    assert np.array_equal(sums.cross_im, sum(expected[f][2] for f in (0, 1, 2)))
    assert np.array_equal(sums.reference, sum(expected[f][3] for f in (0, 1, 2)))
    assert not np.array_equal(sums.reference, expected[0][3] + expected[2][3])


def test_next_window_starts_from_its_own_frames(txdrop):
    windows, expected = txdrop
    sums = windows[1].sums
    assert np.array_equal(sums.power, sum(expected[f][0] for f in (3, 4, 5)))
    assert np.array_equal(sums.cross_re, sum(expected[f][1] for f in (3, 4, 5)))
    assert np.array_equal(sums.reference, sum(expected[f][3] for f in (3, 4, 5)))


def test_invalid_frame_never_added():
    from model.drain import HEADER, TRAILER, VALUE, frame_entries
    pre = 4096
    marker = [pre + FRAME * f for f in range(8)]
    scenario = cases.base_scenario(frames=6, seed=21, rx_glitches=((marker[1] + 9000, 0x33),))
    case = cases.Case("faults", "", scenario, cases.setup_writes(16, FRAME, 2, (cases.BAND_A_NCO, cases.BAND_B_NCO),
                                                               (3, 5)))
    windows, markers = run_case(case)
    assert [(w.seq, w.valid, w.counts()) for w in windows] == [
        (0, False, (1, 1, 79, 79)), (1, True, (2, 2, 158, 158)), (2, True, (2, 2, 158, 158))]
    kinds = [[kind for kind, _ in frame_entries(windows[0], frame)] for frame in windows[0].frames]
    assert kinds == [[HEADER] + [VALUE] * 14336 + [TRAILER], [HEADER, TRAILER]]
    slots = pre + 6 * FRAME + scenario.tail
    joined = np.zeros(slots, dtype=bool)
    joined[markers[0]:] = True
    expected = independent_sums(scenario, markers, [markers[0], markers[2], markers[4]], joined, (0, 1),
                                (cases.BAND_A_NCO, cases.BAND_B_NCO), (3, 5), (2, 3, 4, 5))
    assert np.array_equal(windows[1].sums.power, expected[2][0] + expected[3][0])
    assert np.array_equal(windows[2].sums.power, expected[4][0] + expected[5][0])
    assert np.array_equal(windows[2].sums.cross_im, expected[4][2] + expected[5][2])


def test_window_sum_saturates():
    from model.accumulate import C_MAX, P_MAX, FrameSum, WindowSum
    big = FrameSum(np.full((4, 1024), 2**55), np.full((4, 1024), 2**54), np.full((4, 1024), -2**54),
                   np.full((2, 1024), 2**55), 1, 0)
    total = WindowSum()
    for _ in range(3):
        total.add(big)
    assert total.power.max() == P_MAX and total.cross_re.max() == C_MAX and total.cross_im.min() == -C_MAX


# PRODUCT SELECTION

# Narrow carriers leave the product unfolded at 61.44 MS/s, so the ideal can be formed there.
# The tolerance covers the NCO's 10-bit phase (6.1e-3 rad), the ripple of both half-bands
# (1.1e-3 and 7.1e-4) and the final rounding.
def test_synthesizer_products_follow_selection():
    rng = np.random.default_rng(5)
    count = 4096
    carriers = [quantize(band_limited(rng, count, 0.08, 0.0, dbfs_power(-12.0))) for _ in range(2)]
    (a_re, a_im), (b_re, b_im) = carriers
    a = a_re + 1j * a_im
    b = b_re + 1j * b_im
    start = np.zeros(count, dtype=bool)
    start[100] = True
    rotation = np.exp(2j * np.pi * nco_phase(0x01234567, start)[0::2] / 2**32)
    inner = slice(120, count - 20)
    for product, ideal in ((0, a * a * np.conj(b)), (1, b * b * np.conj(a))):
        r_re, r_im, events = synthesize_band(a_re, a_im, b_re, b_im, start, product, 0x01234567)
        expected = ideal * rotation / 2**31
        error = np.abs(r_re + 1j * r_im - expected)[inner]
        assert events.sum() == 0
        assert np.max(error) < 0.01 * np.max(np.abs(expected[inner])) + 3


@pytest.mark.parametrize("selected", [0, 1])
def test_band_detects_only_its_selected_product(selected):
    pims = (Pim(branch=0, product=selected, level_db=-10.0, delay=0, nco=cases.BAND_A_NCO),)
    scenario = cases.base_scenario(frames=1, seed=30 + selected, pims=pims, tones=())
    results = {}
    for register in (0, 1):
        writes = cases.setup_writes(16, FRAME, 1, (cases.BAND_A_NCO, cases.BAND_B_NCO), (0, 0), (register, 1))
        windows, _ = run_case(cases.Case("product", "", scenario, writes))
        decision = detectors.decide_windows(windows, lambda window: [detectors.DetectorSettings()] * 2)[0][0]
        results[register] = decision
    assert results[selected].pim_alarms[0]
    assert not any(results[1 - selected].pim_alarms)
    assert results[selected].coherence[0] > 4 * results[1 - selected].coherence[0]


# SIGNED BIN RANGES

def test_interferer_in_negative_half_raises_noise_rise():
    rng = np.random.default_rng(40)
    sigma = np.sqrt(32767.0**2 * 1e-7 / 2)
    n = np.arange(FRAME)
    settings = detectors.DetectorSettings()
    powers = {}
    for name, frequency in (("floor", None), ("negative", -100.5 / 1024), ("outside", -300.5 / 1024)):
        branches = []
        for _ in range(2):
            x = sigma * (rng.standard_normal(FRAME) + 1j * rng.standard_normal(FRAME))
            if frequency is not None:
                x = x + 32767 * 10 ** (-55 / 20) * np.exp(2j * np.pi * frequency * n)
            branches.append(power_sum(spectra(np.rint(x.real), np.rint(x.imag), 0x3F0, FRAME)))
        powers[name] = branches
    bins = detectors.noise_rise_bins(settings)
    assert set(bins.tolist()) == set(range(0, 181)) | set(range(844, 1024))
    segments = len(segment_starts(FRAME))

    def ratio(branches):
        return detectors.noise_rise_ratio(sum(int(b[bins].sum()) for b in branches), segments, floor)

    floor = detectors.per_segment_floor(sum(int(b[bins].sum()) for b in powers["floor"]), segments)
    assert ratio(powers["negative"]) >= settings.nr_threshold
    assert ratio(powers["outside"]) < settings.nr_threshold


# DETECTOR ARITHMETIC

def test_coherence_sum_exact_and_clamped():
    power = np.array([4, 9, 0, 2**55], dtype=np.int64)
    reference = np.array([1, 4, 7, 2**55], dtype=np.int64)
    cross_re = np.array([2, 3, 1, 2**55 - 1], dtype=np.int64)
    cross_im = np.array([0, 3, 1, 0], dtype=np.int64)
    # bin 0 fully coherent, bin 1 18/36, bin 2 no power, bin 3 at 56-bit scale
    total = detectors.coherence_sum(cross_re, cross_im, power, reference, [0, 1, 2, 3])
    expected = 65536 + 32768 + 0 + ((2**55 - 1) ** 2 << 16) // (2**110)
    assert total == expected


def test_noise_rise_ratio_units():
    assert detectors.noise_rise_ratio(2 * 100 * 5000, 100, 5000 * 256) == 1 << 16
    assert detectors.noise_rise_ratio(1, 0, 5) == 0
    assert abs(detectors.ratio_db(detectors.DetectorSettings().nr_threshold) - 3.0) < 1e-4


def test_register_reset_values_decode():
    settings = detectors.settings_from_registers({0x00: 0x80B4034C, 0x04: 0, 0x08: 0x00780388, 0x0C: 0x00400000,
                                                  0x10: 0, 0x14: 0x0001FECA, 0x18: 0x00020000})
    assert settings == detectors.DetectorSettings()
    assert detectors.range_register(settings.nr_range0) == 0x80B4034C
    assert detectors.range_register(settings.ref_range, False) == 0x00780388


def test_overlapping_ranges_count_bins_once():
    settings = detectors.DetectorSettings(nr_range0=detectors.BinRange(-10, 10),
                                          nr_range1=detectors.BinRange(5, 20, True))
    bins = detectors.noise_rise_bins(settings)
    assert len(bins) == 31 and len(set(bins.tolist())) == 31
    off = detectors.DetectorSettings(nr_range0=detectors.BinRange(-10, 10, False))
    assert len(detectors.noise_rise_bins(off)) == 0


class _Sums:
    def __init__(self, level):
        self.power = np.full((4, 1024), level, dtype=np.int64)
        self.cross_re = np.zeros((4, 1024), dtype=np.int64)
        self.cross_im = np.zeros((4, 1024), dtype=np.int64)
        self.reference = np.ones((2, 1024), dtype=np.int64)


def test_tracked_floor_uses_previous_valid_windows():
    settings = detectors.DetectorSettings(floor_mode=1, floor_track=2)
    detector = detectors.BandDetector(0)
    first = detector.decide(0, _Sums(1000), True, True, 10, 10, settings)
    assert not first.floor_present and first.ratio == 0 and not first.nr_alarm
    second = detector.decide(1, _Sums(1500), True, True, 10, 10, settings)
    assert second.floor == 1000 * 361 * 2 * 256 // 20 and second.ratio == 98304 and not second.nr_alarm
    detector.decide(2, _Sums(900), False, False, 10, 10, settings)
    fourth = detector.decide(3, _Sums(2200), True, True, 10, 10, settings)
    assert fourth.floor == second.floor and fourth.nr_alarm and fourth.flags() & 0x1F == 0x1F
    fifth = detector.decide(4, _Sums(2200), True, True, 10, 10, settings)
    assert fifth.floor == 1500 * 361 * 2 * 256 // 20


# DRAIN

def test_drain_of_window_ended_by_word_error():
    from model.drain import HEADER, TRAILER, VALUE, frame_entries
    case = next(c for c in cases.case_list() if c.name == "badmarker")
    windows, _ = run_case(case)
    faulted = windows[1]
    frame = faulted.frames[0]
    entries = frame_entries(faulted, frame)
    assert [kind for kind, _ in entries] == [HEADER, TRAILER]
    header = entries[0][1]
    assert header >> 32 == 1 and (header >> 21) & 1 == 1 and (header >> 20) & 1 == 1 and (header >> 19) & 1 == 1
    trailer = entries[-1][1]
    # word error 7,424 samples after the marker: segments 0 to 12 have arrived whole
    assert trailer & 3 == 0
    assert (trailer >> 2) & 0x7FF == 13 and (trailer >> 13) & 0x7FF == 13
    good = windows[0].frames[0]
    entries = frame_entries(windows[0], good)
    assert [kind for kind, _ in entries] == [HEADER] + [VALUE] * 14336 + [TRAILER]
    trailer = entries[-1][1]
    assert trailer & 3 == 3 and (trailer >> 2) & 0x7FF == 79
    assert (entries[0][1] >> 19) & 1 == 0


def test_unmodelled_frame_len_change_is_refused():
    from model.link import AmbiguousCase
    pre = 4096
    scenario = cases.base_scenario(frames=2, seed=50)
    writes = cases.setup_writes(16, FRAME, 2) + [(pre + FRAME + 20480, 0x010, 41472), (pre + FRAME + 20480, 0x004, 1)]
    with pytest.raises(AmbiguousCase, match="frame_len change"):
        run_case(cases.Case("framelen", "", scenario, writes))
