# Synthesizer, segmenter and fold tests

We ran the new unit benches of the PIM reference synthesizer (pim_carriers and
two pim_synth) and of the windowing segmenter, the coefficient check and the
model's fold test on the working tree on top of 365c468 on 2026-12-21, between
00:40 and 01:35 UTC, with BUILD=build/dsptests and seed 1 unless stated. The
figures below are from the last runs, on the RTL files as saved at 01:22 UTC.

## Results

| check | command | result |
|---|---|---|
| fold test | `pytest tests/model/test_pim_fold.py` | 103 passed in 8 s |
| segmenter bench | `tests/dsp/run_segmenter.py` | pass: 11 frames, 60 segments (41 data, 19 zero) |
| synthesizer bench | `tests/dsp/run_pim_synth.py` | pass: configurations a, b and c |
| coefficients | `tests/dsp/run_pim_coefficients.py` | pass |

The synthesizer bench compares the carriers (z), the squares with their clip
flags, and both bands' references, receive samples, controls, pulses and
saturation counts with model/synth.py, bit for bit. The clips that the
stimulus reaches, from the bench's own summary:

```
PASS: pim_synth configuration a, 5818 samples in each band, 11652 carrier samples, clips of S, W and r (63, 49, 140) and (61, 1, 18), ...
PASS: pim_synth configuration b, 5818 samples in each band, 11652 carrier samples, clips of S, W and r (60, 0, 579) and (60, 0, 138), ...
PASS: pim_synth configuration c, 70403 samples in each band, 140822 carrier samples, clips of S, W and r (0, 0, 70546) and (0, 0, 70546), saturation events per frame [70546, 0] and [70546, 0]
PASS: pim coefficients, interpolator [40800, -11344, 4640, -1752, 488] of 2^17, decimator [82816, -25984, 13792, -8152, 4872, -2816, 1512, -720, 304] of 2^22 with centre 2^17, equal to model/synth.py
```

Configuration c holds one frame of 70,000 samples, so its 16-bit count
saturates at 65,535.

`make dsp-test` itself did not complete. It stops when it builds
tests/dsp/tb_dsp_chain.sv, which still connects the previous pim_synth
(`Pin not found: 'in_tx'`), so the runner lines above were called one by one
on the binaries that make had built.

## Fold test

The reference of model/synth.py is compared with the unfolded product formed
in floating point from the same carriers at 245.76 MS/s. The figure is the
largest Welch power of the difference in a bin of the unfolded-bin rule
(M = 4), against the product's peak bin. Some rows, from
`PYTHONPATH=. python3 tests/model/test_pim_fold.py`:

| B MHz | shift MHz | unfolded bins | 122.88 MS/s synthesizer | 61.44 MS/s synthesizer |
|---|---|---|---|---|
| 40 | -50 | -409 to 210 | -48.9 dB | -0.0 dB |
| 40 | 50 | -210 to 409 | -48.4 dB | -0.1 dB |
| 40.96 | -61.44 | -409 to -4 | -50.0 dB | -0.0 dB |
| 40.96 | -7.038 | -409 to 409 | -47.6 dB | -4.9 dB |
| 5 | 0 | -409 to 409 | -51.2 dB | -45.4 dB |

The worst of the 50 cases is -46.7 dB (40 MHz, shift 11.898 MHz), so the
40 dB bar holds with 6.7 dB to spare. The 61.44 MS/s algorithm fails in 45 of
the 50 cases. It passes only where the shifted product stays inside ±30.72 MHz
(B of 5 to 20.48 MHz with a small shift), at -41.1 to -46.4 dB.

## Checks seen to fail on a bad input

```
fold test, the previous release's 61.44 MS/s algorithm, retyped in the test:
  40 MHz carriers, shift -50 MHz: -0.0 dB, rejected (test_check_rejects_legacy_synthesizer asserts it)
segmenter, two samples in consecutive cycles:
  %Error: segmenter.sv:331: Assertion failed in tb_segmenter.dut: segmenter: samples in consecutive cycles, ...
segmenter, one expected bit spoiled:
  segment 4 sample 700 stream 3: bd22bcdc9, expected bd22bcdc8
synthesizer, two samples in consecutive cycles (configurations a, b, c):
  %Error: pim_carriers.sv:152: ... pim_carriers: samples on consecutive cycles
  %Error: pim_synth.sv:456: ... g_band[0].u_synth: pim_synth: samples on consecutive cycles
synthesizer, one expected reference bit spoiled:
  band 1 sample 2853 (cycle 9132): got O reference 0004fff1 ..., expected O reference 0005fff1 ...
coefficients, the model's fifth decimator tap moved by one step of 8:
  decimator: band 0 taps [..., 4872, ...], model [..., 4880, ...]
```

These runs are the `--corrupt` options of the runners, and `make
dsp-test-negative` calls them. A runner in this mode answers "caught" only
when its own check reported the spoiled input, so a crash does not count.

We also changed copies of the RTL, the segmenter as saved at 00:36 UTC and the
synthesizer as saved at 00:47 UTC, and ran the benches on them:

| change | caught by |
|---|---|
| segmenter: 4x - y + 1 for the second half | segmenter bench, 41 mismatches |
| pim_synth: decimator tap -90 made -91 (of 2^19) | synthesizer bench and coefficient check |
| pim_synth: reference delay one sample longer | synthesizer bench and coefficient check |
| pim_synth: the held r clip left out of the count | synthesizer bench, counts 4 against 8 |
| pim_carriers: interpolator tap -1418 made -1419 (of 2^13) | synthesizer bench and coefficient check |

The fold test, run against copies of the model, fails when the first
interpolator tap is 800 too small (-30 dB), when the last is zero (-36 dB) or
when the decimator keeps the odd phase, and passes with a tap 64 off or the
last decimator tap at zero. Its 40 dB bar does not resolve single
coefficients, which the coefficient check and the bit-exact benches do.

## Not covered

* The benches reset the units once, at the start. A DSP reset in mid-stream is
  not played.
* CI runs seed 1 only. The segmenter bench also passed with seeds 2, 3 and 4,
  and the synthesizer bench with seeds 2 and 3.
* `make model-test` ran 149 tests, 148 passed. tests/model/test_tables.py
  (test_table_shapes) still expects a Hann table of 1,024 lines.
