#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import tables  # noqa: E402

MASK18 = (1 << 18) - 1


def pair_word(high, low):
    return ((int(high) & MASK18) << 18) | (int(low) & MASK18)


def table_texts():
    texts = {}
    texts["hann.hex"] = "".join(f"{int(w) & MASK18:05x}\n" for w in tables.HANN[:512])
    for length, (cos_part, sin_part) in tables.TWIDDLES.items():
        texts[f"twiddle_L{length}.hex"] = "".join(
            f"{pair_word(c, d):09x}\n" for c, d in zip(cos_part, sin_part))
    # 17-bit c and s, each sign-extended into its 18-bit field
    texts["nco.hex"] = "".join(
        f"{pair_word(c, s):09x}\n" for c, s in zip(tables.NCO_COS, tables.NCO_SIN))
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "rtl" / "gen"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in table_texts().items():
        (out / name).write_text(text)
        print(f"wrote {out / name}")


if __name__ == "__main__":
    main()
