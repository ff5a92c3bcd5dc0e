# Model unit tests and test cases

Run on the working tree (HEAD 6c75cb5, later 4d2f317, model files uncommitted) on 2026-12-20
between 14:20 and 15:45 UTC with `make model-test` and `make model-cases`.

## make model-test

46 tests, 42 passed and 4 failed, in 24 s. The failures are one finding, kept
in the suite as a listed miss:

| test | result |
|---|---|
| test_every_sample_has_window_weight[40960] | failed: samples 0 and 40959 have zero weight |
| test_every_sample_has_window_weight[614400] | failed: samples 0 and 614399 have zero weight |
| test_impulse_reaches_spectrum[0] | failed: impulse at sample 0 adds nothing |
| test_impulse_reaches_spectrum[40959] | failed: impulse at sample 40959 adds nothing |

Cause: the stored window is min(round(2^17 sin^2(pi (n + 1/2)/1024)), 2^17 - 1),
and 2^17 sin^2(pi/2048) = 0.31 rounds to 0. The first sample of a frame lies
only at position 0 of segment 0 and the last only at position 1023 of the last
segment, so both carry no weight although the window shape has no zero. A
table clamped to at least 1 would give them weight. Note that under the
default schedule a full-scale impulse at sample 1 (weight 3) is also rounded
away by the scaled stages, so the impulse test runs with schedule 0.

FFT against numpy.fft, 64 random segments each, bound derived in
tests/model/test_fft.py:

| schedule | input peak | max error | bound | RMS error | predicted RMS |
|---|---|---|---|---|---|
| 0x3F0 | 2,000 | 1.857 | 25.93 | 0.495 | 0.547 |
| 0x3FF | 30,000 | 1.607 | 15.71 | 0.472 | 0.527 |
| 0x2AA | 1,500 | 5.324 | 73.93 | 0.960 | 1.021 |
| 0x000 | 40 | 51.44 | 971.6 | 10.01 | 10.66 |

## Checks seen to fail on a bad input

One twiddle of the L = 64 table was changed in memory and the tests were
called on it:

```
bad input 1: W_64^5 imaginary part +40 LSB
test_against_numpy[0x3F0-2000] PASSED
test_twiddle_values FAILED: assert
test_regenerated_tables_identical FAILED: rtl/gen/twiddle_L64.hex differs from its generator
bad input 2: W_64^5 imaginary part sign flipped
test_against_numpy[0x3F0-2000] FAILED: max error 1181.843 above bound 25.926
```

The comparison with numpy.fft does not see a twiddle that is 40 LSB off,
because the worst-case bound is loose. The table tests catch it.

## make model-cases

Seven cases on 40,960-sample frames, each with 4,096 samples before the first
marker, in build/model/cases (6 to 20 MB each, 88,064 to 292,864 slots).

| case | windows closed (seq: valid, ref_valid, frames, ref_frames) |
|---|---|
| basic1 | 0 to 3: 1, 1, 1, 1 |
| basic3 | 0 and 1: 1, 1, 3, 3 |
| rxdrop | 0, 1: 1, 1, 1, 1; 2: 0, 0, 0, 0; 3: 1, 0, 1, 0; 4: 1, 1, 1, 1 |
| txdrop | 0: 1, 0, 3, 2; 1: 1, 1, 3, 3 |
| regwrite | 0: 1, 1, 2, 2; 1 to 3: 1, 1, 1, 1 |
| badmarker | 0: 1, 1, 1, 1; 1 to 3: 0, 0, 0, 0; 4 to 6: 1, 1, 1, 1 |
| sameproduct | 0 and 1: 1, 1, 1, 1 |

The RTL has not been run on these cases here. No FFT or synthesizer
saturation occurs in any case.
