import numpy as np

from model.fixed import bitrev, rhe, sat


def test_rhe_ties_to_even():
    values = np.array([3, 5, -3, -5, 7, -7, 6, 1, -1, 2, -2])
    assert list(rhe(values, 1)) == [2, 2, -2, -2, 4, -4, 3, 0, 0, 1, -1]
    assert list(rhe(np.array([12, 20, -12, -20, 13, -13]), 3)) == [2, 2, -2, -2, 2, -2]


def test_rhe_matches_round_half_even():
    values = np.arange(-5000, 5000)
    for shift in (1, 2, 5, 15):
        expected = np.round(values / 2.0**shift)
        assert np.array_equal(rhe(values, shift), expected.astype(np.int64))


def test_sat_is_symmetric_and_counts():
    clipped, events = sat(np.array([-131072, -131071, 0, 131071, 131072, 200000]), 18)
    assert list(clipped) == [-131071, -131071, 0, 131071, 131071, 131071]
    assert events == 3


def test_bitrev():
    assert list(bitrev(np.array([0, 1, 2, 512, 1023]))) == [0, 512, 256, 1, 1023]


def test_lane_bytes_round_trip():
    from model.link import lane_bytes, pack_iq, unpack_iq, words_from_lanes
    i_part = np.array([-32768, -1, 0, 1, 32767, 0x1234])
    q_part = np.array([5, -300, 32767, -32768, 0, -0x1234])
    words = pack_iq(i_part, q_part)
    lanes = lane_bytes(words[None, :4])
    assert list(lanes[0, :4]) == [(i_part[0] >> 8) & 0xFF, i_part[0] & 0xFF, (q_part[0] >> 8) & 0xFF, q_part[0] & 0xFF]
    assert np.array_equal(words_from_lanes(lanes)[0], words[:4])
    back_i, back_q = unpack_iq(words)
    assert np.array_equal(back_i, i_part) and np.array_equal(back_q, q_part)


def test_frame_words_have_no_false_rotation():
    from model.link import START, SYNC
    for shift in range(1, 8):
        rotated = ((SYNC << shift) | (SYNC >> (8 - shift))) & 0xFF
        assert rotated not in (SYNC, START)
