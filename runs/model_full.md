# Full-length model runs

Command: `make model-full MODEL_JOBS=6` (model/full_runs.py), run from 2026-12-20 17:12 to 17:23 UTC on a checkout whose model/ and rtl/gen/ were those of commit de5130e (HEAD moved from e009558 to d8ef2e7 during the run without touching them). Base seed 20260, frames of 614400 samples (1199 segments), schedule 0x3F0, floor -70 dBFS complex sample power relative to a full-scale sine.

Parts run: variance1 (23 s), variance10 (69 s), linearity (8 s), pim_detect (176 s), pim_false (184 s), nr_floor (5 s), nr_level (13 s), nr_high (100 s), nr_low (110 s).

| run | target | result | figure |
|---|---|---|---|
| white-noise bin variance, 1-frame windows | inside 99% interval | met | measured/expected 0.9942, interval 0.9877 to 1.0123, 120 windows of 1199 segments |
| white-noise bin variance, 10-frame windows | inside 99% interval | met | measured/expected 1.0012, interval 0.9785 to 1.0215, 40 windows of 11990 segments |
| samples outside every segment | none | met | 0 of 614400 |
| samples with zero window weight | none | met | 0 per frame (samples []) |
| band power linearity, noise | within 0.5% | met | worst 0.015% at -64 dBFS, 21 levels -70 to -30 dBFS |
| band power linearity, tone over the floor | within 0.5% | met | worst 0.009% at -66 dBFS, 21 levels -70 to -30 dBFS |
| PIM detection, -20 dB, delay 0 to 64 | at least 99% | met | 300 of 300 windows (100.00%) |
| PIM false alarm, noise, tone, carriers | at most 1% | met | 0 of 300 windows (0.00%) |
| noise rise against floating point, 0 to 10 dB | within 0.2 dB | met | worst 0.0158 dB over 33 windows |
| noise-rise alarm at 3.5 dB | at least 99% | met | 300 of 300 windows (100.00%), readings 3.470 to 3.505 dB |
| noise-rise alarm at 2.5 dB | at most 1% | met | 0 of 300 windows (0.00%), readings 2.475 to 2.513 dB |

## White-noise variance

The expected relative variance of a bin summed over M segments of F frames is (M + 2 F (S - 1) c^2) / M^2 with S = 1199 and c = 0.166667, the overlap correlation of the stored window (derivation in doc/model_detectors.rst). The figure is the mean over 1,024 bins of the sample variance across windows divided by the squared mean. The interval allows for the correlation of neighbouring bins.

| windows | frames | measured | expected | without overlap term | FFT saturations |
|---|---|---|---|---|---|
| 120 | 1 | 8.7526e-04 | 8.8032e-04 | 8.3403e-04 | 0 |
| 40 | 10 | 8.8136e-05 | 8.8032e-05 | 8.3403e-05 | 0 |

The check was also run on a wrong expectation that leaves out the overlap term. On the 1-frame windows it gives measured/expected 1.0494, outside the interval 0.9877 to 1.0123, so the check fails as it should.

## Linearity, noise

One noise realization is scaled to every level, so the deviation is that of the chain and not of the noise.

The fit is offset-linear, weighted by 1/y, over the band -180 to 180 (signed bins) of one branch. Offset 3.906e+05, slope 6.95196e+14 per unit of relative power.

| dBFS | -70 | -62 | -54 | -46 | -38 | -30 |
|---|---|---|---|---|---|---|
| deviation | 0.008% | 0.001% | 0.006% | 0.003% | 0.004% | 0.003% |

FFT saturation events over the 21 levels: 0.

## Linearity, tone at bin 60.3 over the -70 dBFS floor

The floor is one fixed noise realization and only the tone is scaled.

The fit is offset-linear, weighted by 1/y, over the band -180 to 180 (signed bins) of one branch. Offset 7.014e+07, slope 1.97739e+15 per unit of relative power.

| dBFS | -70 | -62 | -54 | -46 | -38 | -30 |
|---|---|---|---|---|---|---|
| deviation | 0.003% | 0.003% | 0.002% | 0.002% | 0.001% | 0.002% |

FFT saturation events over the 21 levels: 0.

## PIM detector

Band A, product T1^2 conj(T2) shifted by NCO 0x0C000000, occupied bins -72 to 168 (241), threshold 2.0 (K times the mean coherence per bin). The statistic below is K/N times the coherence sum, about 1 + 2c^2 = 1.056 for noise alone.

| run | windows | alarms | statistic min | mean | max | FFT saturations | synthesizer saturations |
|---|---|---|---|---|---|---|---|
| pim_detect | 300 | 300 | 10.943 | 12.562 | 14.207 | 0 | 0 |
| pim_false | 300 | 0 | 0.793 | 1.053 | 1.314 | 0 | 0 |

Lowest detection statistic by PIM delay: 0 to 15: 11.59, 16 to 31: 11.46, 32 to 47: 11.72, 48 to 63: 10.94, 64 to 64: 11.10.

## Noise rise

The floor register is 14964370 (band power per segment and branch, 8 fractional bits), taken from 10 floor windows. Each row is one window of two branches.

| set rise (dB) | fixed point (dB) | floating point (dB) | difference (dB) |
|---|---|---|---|
| 0 | 0.0032 | 0.0038 | -0.00057 |
| 0 | -0.0105 | -0.0103 | -0.00021 |
| 0 | -0.0117 | -0.0122 | +0.00044 |
| 1 | 1.0105 | 1.0143 | -0.00387 |
| 1 | 0.9977 | 1.0011 | -0.00335 |
| 1 | 1.0002 | 1.0035 | -0.00331 |
| 2 | 2.0031 | 2.0097 | -0.00660 |
| 2 | 1.9775 | 1.9835 | -0.00605 |
| 2 | 1.9949 | 2.0017 | -0.00683 |
| 3 | 2.9875 | 2.9964 | -0.00887 |
| 3 | 2.9954 | 3.0039 | -0.00850 |
| 3 | 2.9964 | 3.0046 | -0.00821 |
| 4 | 3.9871 | 3.9974 | -0.01037 |
| 4 | 3.9765 | 3.9872 | -0.01078 |
| 4 | 3.9856 | 3.9960 | -0.01042 |
| 5 | 4.9822 | 4.9940 | -0.01181 |
| 5 | 4.9842 | 4.9961 | -0.01188 |
| 5 | 4.9850 | 4.9965 | -0.01155 |
| 6 | 5.9806 | 5.9939 | -0.01329 |
| 6 | 5.9841 | 5.9971 | -0.01298 |
| 6 | 5.9877 | 6.0008 | -0.01315 |
| 7 | 6.9732 | 6.9868 | -0.01358 |
| 7 | 6.9876 | 7.0017 | -0.01411 |
| 7 | 6.9904 | 7.0041 | -0.01369 |
| 8 | 7.9817 | 7.9964 | -0.01467 |
| 8 | 7.9777 | 7.9924 | -0.01470 |
| 8 | 7.9732 | 7.9880 | -0.01476 |
| 9 | 8.9846 | 8.9999 | -0.01532 |
| 9 | 8.9760 | 8.9913 | -0.01531 |
| 9 | 8.9719 | 8.9873 | -0.01538 |
| 10 | 9.9703 | 9.9860 | -0.01578 |
| 10 | 9.9793 | 9.9950 | -0.01567 |
| 10 | 9.9758 | 9.9915 | -0.01566 |

## Not covered

These are model runs. No RTL or Verilator run is part of this record. The noise-rise floor is programmed from floor windows of the same chain, and the tracked floor (FLOOR_MODE 1) and the second noise-rise range were not run at full length. The zero-weight row above is a listed miss: the stored window is 0 at positions 0 and 1023.

## Earlier run: zero window weight at the frame ends

The first full-length run (15:10 to 15:41 UTC, model files of cc57562 before
they were committed, `MODEL_JOBS=2`) met every target but one. The stored
window rounded positions 0 and 1023 to zero at 17 fractional bits, so the
first and last sample of every frame had no weight:

| run | target | result | figure |
|---|---|---|---|
| samples with zero window weight | none | missed | 2 per frame (samples [0, 614399]) |

Every other figure of that run equals the one above to the digits shown.
Fix (de5130e): the table is held at one LSB at both end points
(`model/tables.py`, `rtl/gen/hann.hex`). The run above is the re-run after the
fix. Note that a full-scale impulse at sample 0 still rounds to zero in every
bin under the default schedule 0x3F0, because its windowed value is one LSB
before six halving stages; the model test of the impulse runs with schedule 0.

## Model changes since the runs above

Commit 70a519b changed how the model sums a reference-invalid frame (its
ref_ok segments now add their cross and reference sums, as the RTL does).
None of the full-length runs above contains a reference-invalid frame, so
their figures do not depend on that rule; they were not run again.
