# Full-length model runs

Command: `make model-full` (model/full_runs.py, 6 jobs), run on a clean clone of 7856363 from 2026-12-23 00:29 to 00:41 UTC. Base seed 20260, frames of 614400 samples (1199 segments), schedule 0x3F0, floor -70 dBFS complex sample power relative to a full-scale sine.

Parts run: variance1 (12 s), variance10 (39 s), linearity (4 s), pim_detect (145 s), pim_false (74 s), pim_detect_wide (117 s), pim_false_wide (65 s), pim_fold (47 s), pim_level (6 s), nr_floor (2 s), nr_level (5 s), nr_high (41 s), nr_low (55 s), nr_track (71 s).

| run | target | result | figure |
|---|---|---|---|
| white-noise bin variance, 1-frame windows | inside 99% interval | met | measured/expected 0.9942, interval 0.9877 to 1.0123, 120 windows of 1199 segments |
| white-noise bin variance, 10-frame windows | inside 99% interval | met | measured/expected 1.0012, interval 0.9785 to 1.0215, 40 windows of 11990 segments |
| samples outside every segment | none | met | 0 of 614400 |
| samples with zero window weight | none | met | 0 per frame (samples []) |
| band power linearity, noise | within 0.5% | met | worst 0.015% at -64 dBFS, 21 levels -70 to -30 dBFS |
| band power linearity, tone over the floor | within 0.5% | met | worst 0.009% at -66 dBFS, 21 levels -70 to -30 dBFS |
| PIM detection, -20 dB, delay 0 to 64, 4.9152 MHz carriers | at least 99% | met | 300 of 300 windows (100.00%) |
| PIM false alarm, noise, tone, 4.9152 MHz carriers | at most 1% | met | 0 of 300 windows (0.00%) |
| PIM detection, -20 dB, delay 0 to 64, 40 MHz carriers | at least 99% | met | 300 of 300 windows (100.00%) |
| PIM false alarm, noise, tone, 40 MHz carriers | at most 1% | met | 0 of 300 windows (0.00%) |
| reference against unfolded product in the A1 rule's bins, carriers up to 40.96 MHz | 40 dB below the peak bin | met | worst -46.7 dB (4.9152 MHz, shift -20.48 MHz, bin -331) over 156 settings |
| noise rise against floating point, 0 to 10 dB | within 0.2 dB | met | worst 0.0158 dB over 33 windows |
| noise-rise alarm at 3.5 dB | at least 99% | met | 300 of 300 windows (100.00%), readings 3.470 to 3.505 dB |
| noise-rise alarm at 2.5 dB | at most 1% | met | 0 of 300 windows (0.00%), readings 2.475 to 2.513 dB |
| tracked floor (FLOOR_TRACK 64), alarm in the 64 windows after a 3.5 dB step | at least 99% | met | 64 of 64 windows, readings 3.476 to 3.511 dB |
| tracked floor (FLOOR_TRACK 64), alarm in the 64 windows after a 2.5 dB step | at most 1% | met | 0 of 64 windows, readings 2.486 to 2.520 dB |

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

Band A, product T1^2 conj(T2), PIM into A0 at -20 dB against the noise in the occupied bins, threshold 2.0 (K times the mean coherence per bin). The statistic below is K/N times the coherence sum, about 1 + 2c^2 = 1.056 for noise alone. The stimulus forms the PIM from the carriers at 245.76 MS/s, cuts it to the receive band and decimates it, and the reference comes from the bit-exact synthesizer at 122.88 MS/s.

| case | carriers | BAND_NCO | shift | REF_RANGE |
|---|---|---|---|---|
| narrow | two of 4.9152 MHz at -12 dBFS | 0x06000000 | +2.88 MHz | -72 to 168 |
| wide | two of 40 MHz at -12 dBFS | 0x97D55555 | -50.00 MHz | -409 to 166 |

| run | windows | alarms | statistic min | mean | max | FFT saturations | synthesizer saturations |
|---|---|---|---|---|---|---|---|
| pim_detect | 300 | 300 | 11.007 | 12.575 | 13.863 | 0 | 0 |
| pim_false | 300 | 0 | 0.862 | 1.049 | 1.340 | 0 | 0 |
| pim_detect_wide | 300 | 300 | 11.654 | 12.538 | 13.505 | 0 | 0 |
| pim_false_wide | 300 | 0 | 0.903 | 1.046 | 1.194 | 0 | 0 |

Lowest statistic of pim_detect by PIM delay: 0 to 15: 11.59, 16 to 31: 11.68, 32 to 47: 11.64, 48 to 63: 11.50, 64 to 64: 11.01.

Lowest statistic of pim_detect_wide by PIM delay: 0 to 15: 12.15, 16 to 31: 11.69, 32 to 47: 11.91, 48 to 63: 11.65, 64 to 64: 11.66.

## Fold

Each point is one frame of two carriers at -12 dBFS, product 0, at one of 6 widths and 26 shifts (-61.44 to +56.32 MHz in 5.12 MHz steps, and -50 and +50 MHz). The error is the Welch bin power of the reference minus the unfolded product, relative to the product's peak bin, in the bins that the A1 rule leaves unfolded (margin 4 bins) and, for comparison, in every bin from -409 to 409.

| carrier width (MHz) | worst in rule bins (dB) | worst in all bins (dB) |
|---|---|---|
| 4.9152 | -46.7 | -46.7 |
| 10 | -47.7 | -47.7 |
| 20 | -47.6 | -47.6 |
| 30 | -47.5 | -13.6 |
| 40 | -47.4 | -6.7 |
| 40.96 | -47.4 | -6.4 |

The review's case (40 MHz carriers, shift -50 MHz) keeps 620 bins, with a worst error of -49.7 dB there and -12.6 dB over all bins, where the wrapped edge lands. Synthesizer saturations over all points: 0.

## Fold error against carrier level

The final rounding of the reference does not scale with the carriers, so the same comparison was run at lower carrier levels. Worst error in the rule bins, dB against the peak bin:

| carriers, shift | -12 dBFS | -14 dBFS | -16 dBFS | -18 dBFS | -20 dBFS | -22 dBFS |
|---|---|---|---|---|---|---|
| 40 MHz, -50 MHz | -49.6 | -48.7 | -45.8 | -41.2 | -35.4 | -29.7 |
| 40 MHz, +0 MHz | -54.9 | -51.8 | -47.0 | -41.4 | -35.6 | -29.6 |
| 4.9152 MHz, +2.88 MHz | -52.9 | -52.6 | -51.4 | -48.8 | -44.2 | -38.7 |

The 40 dB bar holds for two 40 MHz carriers down to -18 dBFS and fails from about -19 dBFS. The specification lists this as an open item.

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

## Tracked floor

One sequence of 320 one-frame windows of white noise on two branches, in steps of 80 at +0.0 dB, 80 at +3.5 dB, 80 at +0.0 dB, 80 at +2.5 dB against the -70 dBFS floor, decided in order by the band detector with FLOOR_MODE 1, NR_RANGE0 -180 to -1 and NR_RANGE1 -40 to 180, both enabled. The band power of every window equals the sum over the single range -180 to 180, so the overlap is counted once. FFT saturation events: 0. The tracked floor at the end of the first step is -0.0181 dB from the mean band power of that step, the bias of a minimum over 64 estimates.

Alarms per step, in the first FLOOR_TRACK windows of the step and in the rest, with the first window of the step without an alarm:

| FLOOR_TRACK | step | first windows | rest | first without alarm | readings |
|---|---|---|---|---|---|
| 64 | 80 at +0.0 dB | 0 of 64 | 0 of 16 | 0 | -0.008 to 0.030 dB |
| 64 | 80 at +3.5 dB | 64 of 64 | 0 of 16 | 64 | -0.004 to 3.511 dB |
| 64 | 80 at +0.0 dB | 0 of 64 | 0 of 16 | 0 | -3.471 to 0.028 dB |
| 64 | 80 at +2.5 dB | 0 of 64 | 0 of 16 | 0 | 0.005 to 2.520 dB |
| 1 | 80 at +0.0 dB | 0 of 1 | 0 of 79 | 0 | -0.021 to 0.022 dB |
| 1 | 80 at +3.5 dB | 1 of 1 | 0 of 79 | 1 | -0.017 to 3.494 dB |
| 1 | 80 at +0.0 dB | 0 of 1 | 0 of 79 | 0 | -3.485 to 0.024 dB |
| 1 | 80 at +2.5 dB | 0 of 1 | 0 of 79 | 0 | -0.034 to 2.480 dB |
| 1024 | 80 at +0.0 dB | 0 of 80 | 0 of 0 | 0 | -0.008 to 0.030 dB |
| 1024 | 80 at +3.5 dB | 80 of 80 | 0 of 0 | - | 3.488 to 3.515 dB |
| 1024 | 80 at +0.0 dB | 0 of 80 | 0 of 0 | 0 | 0.005 to 0.034 dB |
| 1024 | 80 at +2.5 dB | 0 of 80 | 0 of 0 | 0 | 2.492 to 2.526 dB |

After a sustained step the tracked floor follows it once FLOOR_TRACK windows have passed (first window without an alarm: 64 at FLOOR_TRACK 64, 1 at FLOOR_TRACK 1), and at FLOOR_TRACK 1,024 the floor never follows within the run, as the rule says.

## Not covered

These are model runs. No RTL or Verilator run is part of this record. The noise-rise floor is programmed from floor windows of the same chain. The tracked floor runs on white noise only, in steps, with every window valid, and no window in it is decided on the programmed floor.

## Earlier records

This run follows the model change of 76b0e46, which drains an rx-invalid frame as its header and trailer alone. No full-length part abandons a frame, and every figure equals that of the run of 17:50 UTC on 22 December (clean clone of 3a7003d) to the digits shown. The record writer drops this file's handwritten sections and calls a clean clone a working tree, so those sections and the command line were restored from the previous version. This run took 12 minutes.

### 3a7003d

That run followed the model change of 3a7003d, which unjoins the aligner at a receive clock stop and drains an rx-invalid frame as zeros. No full-length part stops a link or abandons a frame, and every figure equalled that of the run of 08:49 UTC on 21 December (clean checkout of 049ccd7, 37 minutes) to the digits shown. That run took 14 minutes.

### 049ccd7

That run follows the model change of 9ece50c, which drops exactly the last receive word before a clock stop instead of leaving four words undecided. No full-length part stops a link, and every figure equals that of the run of 00:21 UTC on 365c468 to the digits shown. That run was the first with the synthesizer at 122.88 MS/s.

### 365c468 against de5130e

The previous record (model files of de5130e, run 2026-12-20 17:12 to 17:23 UTC with `MODEL_JOBS=6`, 11 minutes) had the synthesizer at 61.44 MS/s and a stimulus that formed the PIM as u^2 conj(v) at 61.44 MS/s, the same arithmetic as that synthesizer. This run has the synthesizer at 122.88 MS/s, a PIM formed at 245.76 MS/s and cut to the receive band, the new wide case, and the fold sweep. The NCO now counts at 122.88 MS/s, so the narrow case keeps its 2.88 MHz shift with BAND_NCO 0x06000000 in place of 0x0C000000. It took 45 minutes with four jobs on a shared machine.

| run | previous record | this run |
|---|---|---|
| PIM detection, narrow carriers | 300 of 300, statistic 10.943 to 14.207 | 300 of 300, statistic 11.007 to 13.863 |
| PIM false alarm, narrow carriers | 0 of 300, statistic 0.793 to 1.314 | 0 of 300, statistic 0.862 to 1.340 |
| PIM detection, 40 MHz carriers, shift -50 MHz | not run | 300 of 300, statistic 11.654 to 13.505 |
| PIM false alarm, 40 MHz carriers, shift -50 MHz | not run | 0 of 300, statistic 0.903 to 1.194 |
| fold error in the rule's bins | not run | worst -46.7 dB against the 40 dB bar |

The fold check fails as it should when it is measured over every bin from -409 to 409 instead of the rule's bins, with a worst error of -6.4 dB (Fold table above).

The other parts do not use the synthesizer or the stimulus PIM, and their figures equal the previous record's to the digits shown. The previous record ended by calling its zero-weight row a listed miss while its table said met. The table was right: the window table has been held at one LSB at both ends since de5130e. The generator no longer writes that sentence. This run also comes after 70a519b, which changed how the model sums a reference-invalid frame, but no full-length part contains such a frame.

### Earlier run: zero window weight at the frame ends

The first full-length run (2026-12-20 15:10 to 15:41 UTC, model files of cc57562 before
they were committed, `MODEL_JOBS=2`) met every target but one. The stored
window rounded positions 0 and 1023 to zero at 17 fractional bits, so the
first and last sample of every frame had no weight:

| run | target | result | figure |
|---|---|---|---|
| samples with zero window weight | none | missed | 2 per frame (samples [0, 614399]) |

Every other figure of that run equals the previous record's to the digits shown.
Fix (de5130e): the table is held at one LSB at both end points
(`model/tables.py`, `rtl/gen/hann.hex`). Note that a full-scale impulse at sample 0 still rounds to zero in every
bin under the default schedule 0x3F0, because its windowed value is one LSB
before six halving stages, so the model test of the impulse runs with schedule 0.
