import pathlib

import numpy as np

from model import gen_tables, tables
from model.fixed import rhe

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_regenerated_tables_identical():
    texts = gen_tables.table_texts()
    assert sorted(texts) == ["hann.hex", "nco.hex", "twiddle_L1024.hex", "twiddle_L16.hex",
                             "twiddle_L256.hex", "twiddle_L64.hex"]
    for name, text in texts.items():
        committed = (ROOT / "rtl" / "gen" / name).read_text()
        assert committed == text, f"rtl/gen/{name} differs from its generator"


def test_table_shapes():
    texts = gen_tables.table_texts()
    for name, digits, lines in [("hann.hex", 5, 512), ("nco.hex", 9, 1024),
                                ("twiddle_L1024.hex", 9, 1024), ("twiddle_L256.hex", 9, 256),
                                ("twiddle_L64.hex", 9, 64), ("twiddle_L16.hex", 9, 16)]:
        rows = texts[name].splitlines()
        assert len(rows) == lines
        assert all(len(row) == digits for row in rows)


def test_hann_halves():
    rom = np.array([int(row, 16) for row in gen_tables.table_texts()["hann.hex"].splitlines()])
    assert np.array_equal(rom, tables.HANN[:512])
    assert np.all(rom + tables.HANN[512:] == 2**17)


# The segmenter forms the second-half value as 4x - y from the first-half
# product y, which must equal the windowing of model/fft.py.
def test_hann_second_half_from_first():
    x = np.arange(-32768, 32768, dtype=np.int64)
    for p in range(512):
        first = rhe(x * tables.HANN[p], 15)
        second = 4 * x - first
        assert np.array_equal(second, rhe(x * tables.HANN[p + 512], 15)), f"position {p}"
        assert first.min() >= -(2**17 - 1) and first.max() <= 2**17 - 1
        assert second.min() >= -(2**17 - 1) and second.max() <= 2**17 - 1


def test_twiddle_values():
    for length, (cos_part, sin_part) in tables.TWIDDLES.items():
        k = np.arange(length)
        assert np.all(np.abs(cos_part - 2**17 * np.cos(2 * np.pi * k / length)) <= 1)
        assert np.all(np.abs(sin_part + 2**17 * np.sin(2 * np.pi * k / length)) <= 1)
        assert cos_part.max() == 2**17 - 1 and cos_part.min() == -(2**17 - 1)
