import types

import numpy as np
import pytest

from model import cases, chain, detectors, settings
from model.stimulus import build_links


# REGISTERS IN THE CHAIN

def test_detector_registers_decode_for_each_band():
    registers = settings.RegisterFile()
    writes = {0x104: 0x80140005, 0x10C: 0x00100001, 0x110: 12345, 0x140: 0x00B4034C, 0x158: 0x00018000}
    for address, data in writes.items():
        assert registers.write(address, data)
    registers.write(settings.CONTROL, settings.COMMIT)
    committed = registers.take_commit()
    band_a = detectors.chain_settings(committed, 0)
    band_b = detectors.chain_settings(committed, 1)
    assert band_a.nr_range1 == detectors.BinRange(5, 20, True)
    assert (band_a.floor_mode, band_a.floor_track, band_a.floor) == (1, 16, 12345)
    assert band_a.nr_range0 == detectors.DetectorSettings().nr_range0
    assert band_b.nr_range0 == detectors.BinRange(-180, 180, False)
    assert band_b.pim_threshold == 0x18000 and band_b.floor_mode == 0


@pytest.mark.parametrize("address, data", [
    (0x100, 0x00050014),      # low above high
    (0x144, 0x80000400),      # reserved bit 10
    (0x104, 0x04000000),      # reserved bit 26
    (0x10C, 0x00000001),      # FLOOR_TRACK 0
    (0x14C, 0x04010000),      # FLOOR_TRACK 1,025
    (0x10C, 0x00400002),      # reserved bit 1
    (0x110, 2**32),
])
def test_illegal_detector_words_are_refused(address, data):
    registers = settings.RegisterFile()
    assert not registers.write(address, data)
    assert registers.pending == settings.Settings()
    assert registers.errors[-1][0] == "illegal"


def test_detector_settings_load_with_their_window():
    case = next(c for c in cases.case_list() if c.name == "regwrite")
    first_commit = next(slot for slot, address, _ in case.writes[1:] if address == cases.REGISTERS["CONTROL"]
                        and slot > cases.SETUP_SLOT)
    writes = list(case.writes)
    position = writes.index(next(w for w in writes if w[0] == first_commit and w[1] == cases.REGISTERS["CONTROL"]))
    writes[position:position] = [(first_commit, cases.REGISTERS["BAND_A_FLOOR_MODE"], 0x00020001),
                                 (first_commit, cases.REGISTERS["BAND_B_NR_RANGE1"], 0x80640032)]
    rx_stream, tx_stream, _ = build_links(case.scenario)
    windows, _ = chain.run(rx_stream, tx_stream, writes, compute=False)
    loaded = [cases.detector_settings(window) for window in windows]
    assert loaded[0] == [detectors.DetectorSettings()] * 2
    for pair in loaded[1:]:
        assert (pair[0].floor_mode, pair[0].floor_track) == (1, 2)
        assert pair[1].nr_range1 == detectors.BinRange(50, 100, True)
        assert pair[0].nr_range1 == detectors.DetectorSettings().nr_range1


# NOISE-RISE RANGES AND TRACKED FLOOR

def _sums(levels):
    power = np.zeros((4, 1024), dtype=np.int64)
    power[:] = levels
    return types.SimpleNamespace(power=power, cross_re=np.zeros((4, 1024), dtype=np.int64),
                                 cross_im=np.zeros((4, 1024), dtype=np.int64),
                                 reference=np.ones((2, 1024), dtype=np.int64))


def test_band_power_takes_the_union_of_enabled_ranges():
    levels = np.arange(1024, dtype=np.int64) + 1
    sums = _sums(levels)

    def power(nr0, nr1):
        chosen = detectors.DetectorSettings(nr_range0=detectors.BinRange(*nr0), nr_range1=detectors.BinRange(*nr1))
        return detectors.BandDetector(0).decide(0, sums, True, True, 1, 1, chosen).band_power

    expected = 2 * int(levels[np.r_[1014:1024, 0:31]].sum())
    assert power((-10, 20, True), (5, 30, True)) == expected
    assert power((-10, 20, False), (5, 30, True)) == 2 * int(levels[5:31].sum())
    assert power((-10, 20, True), (5, 30, False)) == 2 * int(levels[np.r_[1014:1024, 0:21]].sum())
    assert power((-10, 20, False), (5, 30, False)) == 0


def test_tracked_floor_of_depth_one_follows_the_last_valid_window():
    chosen = detectors.DetectorSettings(floor_mode=1, floor_track=1)
    detector = detectors.BandDetector(0)
    decisions = [detector.decide(seq, _sums(level), valid, True, 10, 10, chosen)
                 for seq, (level, valid) in enumerate(((100, True), (300, False), (250, True), (260, True)))]
    floors = [detectors.per_segment_floor(361 * 2 * level, 10) for level in (100, 250)]
    assert not decisions[0].floor_present
    assert decisions[1].floor == decisions[2].floor == floors[0]
    assert decisions[2].nr_alarm and not decisions[1].nr_alarm
    assert decisions[3].floor == floors[1] and not decisions[3].nr_alarm


def test_tracked_floor_ages_out_after_floor_track_valid_windows():
    track = 5
    chosen = detectors.DetectorSettings(floor_mode=1, floor_track=track)
    detector = detectors.BandDetector(0)
    detector.decide(0, _sums(50), True, True, 10, 10, chosen)
    floors = []
    for seq in range(1, 12):
        valid = seq != 3
        floors.append(detector.decide(seq, _sums(100), valid, True, 10, 10, chosen).floor)
    low = detectors.per_segment_floor(361 * 2 * 50, 10)
    high = detectors.per_segment_floor(361 * 2 * 100, 10)
    # the low window stays for five valid windows after it, the invalid one not counted
    assert floors == [low] * (track + 1) + [high] * (11 - track - 1)


def test_tracked_floor_keeps_windows_decided_on_the_programmed_floor():
    tracked = detectors.DetectorSettings(floor_mode=1, floor_track=1024)
    programmed = detectors.DetectorSettings(floor_mode=0, floor=1)
    detector = detectors.BandDetector(0)
    detector.decide(0, _sums(100), True, True, 10, 10, tracked)
    detector.decide(1, _sums(40), True, True, 10, 10, programmed)
    decision = detector.decide(2, _sums(100), True, True, 10, 10, tracked)
    assert decision.floor == detectors.per_segment_floor(361 * 2 * 40, 10)


def test_tracked_floor_holds_the_last_1024_windows():
    chosen = detectors.DetectorSettings(floor_mode=1, floor_track=1024)
    detector = detectors.BandDetector(0)
    detector.decide(0, _sums(10), True, True, 10, 10, chosen)
    for seq in range(1, 1025):
        decision = detector.decide(seq, _sums(20), True, True, 10, 10, chosen)
    assert decision.floor == detectors.per_segment_floor(361 * 2 * 10, 10)
    decision = detector.decide(1025, _sums(20), True, True, 10, 10, chosen)
    assert decision.floor == detectors.per_segment_floor(361 * 2 * 20, 10)
