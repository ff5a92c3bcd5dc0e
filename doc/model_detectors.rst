Detector arithmetic and model rules
===================================

The detectors work on the window sums that the SRAM controller holds for a
closed window: per natural bin k the 56-bit sums P (receive power), Cr and Ci
(cross spectrum against the band reference) and Q (reference power), together
with the window's counts of receive segments (segs) and reference segments
(ref_segs). This note fixes their arithmetic. The bit-exact model in
``model/detectors.py`` follows it, and ``make det-test`` compares the RTL of
both bands with the model. Every operation is on unsigned or signed integers
without rounding except where a floor is stated.

Band A uses branches A0 and A1 with reference RA, band B uses B0 and B1 with
reference RB.

Settings
--------

The detector settings are the per-band registers of the interface note
(NR_RANGE0, NR_RANGE1, REF_RANGE, FLOOR_MODE, FLOOR, NR_THRESHOLD and
PIM_THRESHOLD). They belong to the window-shaping set, so they are double
buffered and the detectors decide with the settings of the closing window's
bank. ``model/detectors.py`` decodes them from the register words and holds the
reset values as defaults. The chain model carries the seven words of each band
in its pending and committed settings (``model/settings.py``), refuses the
words that the register file refuses, and decides every window with the words
of that window's own commit.

Signed bin s is natural bin s mod 1024, so a band centred on DC is one range.
The default NR_RANGE0 of -180 to 180 covers natural bins 844 to 1023 and 0 to
180.

Noise rise
----------

The band power is the exact sum over both branches of the band and over the
union of the enabled noise-rise ranges, so a bin inside both ranges counts
once and a disabled range adds nothing, even where it overlaps the other.
With both ranges disabled the band power is 0:

    B = sum over e in band, k in union of P_e[k]

B needs 67 bits. With segs the window's receive segments and F the floor, the
ratio is

    ratio = min(2^32 - 1, floor(B * 2^24 / (2 * segs * F)))

in Q16 (2^24 is 2^16 for the result and 2^8 for the fraction of F). The alarm
is raised for an rx-valid window that has a floor and whose ratio is at least
NR_THRESHOLD. The host converts the ratio to decibels as
10 log10(ratio / 2^16), and the reading saturates at 48.2 dB.

The floor depends on FLOOR_MODE:

* Mode 0 uses FLOOR. A FLOOR of 0 means no floor, so the ratio is 0 and there
  is no alarm.
* Mode 1 uses the tracked floor below.

A host that programs the floor from a quiet window uses the same per-segment
band power.

Tracked floor
-------------

Each band keeps a list of the per-segment band powers of its last 1,024
entered windows, newest last. The per-segment band power of a window is

    min(2^32 - 1, floor(B * 2^8 / (2 * segs)))

in the format of FLOOR. The rules are:

* A window enters the list after its own decision when it is rx-valid and has
  at least one segment, whatever its floor mode. Windows decided on the
  programmed floor therefore keep the list current, and a switch to mode 1
  finds it filled.
* Invalid windows and windows without a segment are decided like the others
  but do not enter the list.
* In mode 1 the floor is the minimum over the newest min(FLOOR_TRACK, n)
  entries, n being the length of the list. With n = 0 there is no floor, so
  flag 3 of the result is clear, the ratio is 0 and there is no alarm. A
  minimum of 0 is a floor (flag 3 set) whose ratio is 0.
* FLOOR_TRACK takes 1 to 1,024. With 1 the floor is the previous entered
  window, so a step in power raises the alarm once.
* A DSP reset empties the list. The first valid window after it has no floor.

The RTL keeps the list in a block RAM of 1,024 words per band and scans the
newest entries once per decision in mode 1, one entry a cycle, so a decision
with FLOOR_TRACK 1,024 takes about 1,030 cycles more than one in mode 0.

PIM coherence
-------------

For each branch e of the band and each bin k the model forms the exact
numerator and denominator

    N_k = Cr_k^2 + Ci_k^2        (up to 111 bits)
    D_k = P_k * Q_k              (up to 112 bits)

and the coherence in Q16

    q_k = min(2^16, floor(N_k * 2^16 / D_k)),  q_k = 0 when D_k = 0,

over REF_RANGE. By the Cauchy-Schwarz inequality q_k never exceeds 2^16 for
exact sums, so the clamp only matters after a window sum has saturated. The
statistic of the branch is S_e, the sum of q_k over the range (at most 26 bits).
With K = ref_segs and N bins in the range, the branch raises its PIM alarm when

    S_e * K >= PIM_THRESHOLD * N

and the window is reference-valid. Both sides of the comparison are integers
below 2^58.

A serial divider of 16 steps on 113-bit operands gives q_k exactly, so the RTL
can follow this definition in about 17,000 cycles per band and window.

Threshold for the coherence sum
-------------------------------

We derive the threshold from the coherence distribution for the segments
counted. Consider a branch x and a reference r that are independent, with M
segments of the half-sample-shifted Hann window at 50% overlap. The
correlation of two overlapping segments of one bin is

    c = sum(n = 0..511) w[n] w[n + 512] / sum(n = 0..1023) w[n]^2 = 1/6

(0.1666667 for the stored 18-bit window). Only neighbouring segments of one
frame overlap, so the expected squared cross sum is
Sx Sr (M + 2 (M - 1) c^2), while P Q is close to M^2 Sx Sr. The coherence of a
bin then has the mean

    E[q_k / 2^16] = beta / M,  beta = 1 + 2 c^2 = 1.0556

and a standard deviation of about the same size. Bins are correlated through
the window. Neighbouring bins have a power correlation of 4/9 and bins two
apart 1/36, so the variance of a sum over N bins grows by
kappa = 1 + 2 (4/9)^2 + 2 (1/36)^2 = 1.397. With K = M the normalized
statistic K S_e / (2^16 N) therefore has mean beta and standard deviation
beta sqrt(kappa / N), independent of the number of segments. A threshold of
beta (1 + z sqrt(kappa / N)) gives a false-alarm rate of about the Gaussian
tail at z.

The default of 2.0 puts the threshold 11.8 standard deviations above the
noise mean for N = 241 and 6.1 for N = 64. A strong tone in a bin changes P in
that bin only, so it cannot raise that bin's term above the noise distribution.

A PIM component of per-bin signal-to-noise ratio rho adds about
K eta rho / (1 + rho) per bin, where eta is the loss from a delay tau between
the reference and the branch, eta = (sum w[n] w[n + tau] / sum w[n]^2)^2.
For tau = 16, 32 and 64 samples eta is 0.997, 0.987 and 0.950. With
K = 1,199 and a PIM 20 dB below the branch noise the added term is about 11,
far above the threshold.

White-noise variance of a bin
-----------------------------

The same correlation sets the variance of an averaged white-noise bin. A
window of F frames of S segments has M = F S segments and F (S - 1) pairs of
overlapping segments. For a circular Gaussian input the covariance of |X|^2 in
two segments is the squared magnitude of their correlation, so

    Var(P) / E(P)^2 = (M + 2 F (S - 1) c^2) / M^2.

For S = 1,199 this is 1.0555 / M for one frame and for ten frames. The model
run compares the mean over the 1,024 bins of the sample variance across
windows, divided by the squared mean, with this figure. For W windows the
estimate has a relative standard deviation of sqrt(2 kappa / ((W - 1) 1024)),
which sets the 99% interval at 2.576 times that figure.

Frame and window rules of the model
-----------------------------------

The model follows the settings, segment, accumulator and drain rules of the
specification. Where the specification leaves a choice open, the model takes
the following one. The test cases are generated so that no expected result
depends on a choice that the RTL may make differently, and the chain raises an
error when a case would.

* An invalid frame is never added, and the counts of a window are those of the
  frames it holds. frames and segs count the receive-valid frames and their
  segments, ref_frames the reference-valid frames, and ref_segs the ref_ok
  segments of the receive-valid frames. An invalid window therefore reports the
  frames that closed before the fault and nothing of the frame that failed.
* A reference-invalid frame adds P and the C and Q of its ref_ok segments, as
  the RTL does, and its ref_ok segments count in ref_segs. A frame without a
  ref_ok segment adds zero C and Q. The window is not reference-valid, so no
  PIM decision uses these sums.
* A START word inside a frame ends the frame as invalid, and the same word
  begins the next window.
* A frame whose last sample has arrived closes as valid. A missing marker
  inside a window is not modelled.
* The synthesizer runs on every aligned sample. The NCO phase is 0 on the
  first sample of each window and the delay line keeps its contents across
  windows and settings changes, so the first ref_delay reference samples of a
  window come from the previous window's settings.
* While the aligner is not joined the transmit samples are zero, so the
  reference after a new join starts from zeros.
* In the case files, line i of rx.txt and line i of tx.txt are sent in the
  same sample slot. The transmit markers are tx_lead slots ahead of the receive
  markers, and receive slot s pairs with transmit slot s - tx_lead once joined.

Expected decisions in the case files
------------------------------------

Besides the files that the testbench reads, the case generator writes two
files for the unit owners. drain.txt holds the drain stream of every frame in
closing order, one entry a line as the kind (1, 2 or 3) and the 64-bit payload
in hex. A frame whose content depends on the receiver's own timing at a link
fault is replaced by a comment line. detect.txt holds the decision of every
closed window and band under the reset detector settings:

    DETECT seq=<n> band=<A|B> flags=<RESULT_FLAGS> ratio=<hex> coherence0=<hex> coherence1=<hex> floor=<hex>

For an invalid window only the flags are given, because the values decided
from its partial sums are not fixed by the specification.

Results
-------

The figures from ``make model-full`` (seed 20260, frames of 614,400 samples)
are kept in runs/model_full.md together with the working tree they were run
on. Part ``nr_track`` runs a sequence of one-frame windows with steps of
noise rise through the band detector in mode 1, with two overlapping
noise-rise ranges, at FLOOR_TRACK 64, 1 and 1,024.

Comparison with the RTL
-----------------------

``tests/det/run_detectors.py`` feeds both bands of the RTL with window totals
and compares every decision and history entry with this model. Besides
random settings and sums it runs fixed cases that the runner checks for
sensitivity before the simulation: it fails when a case gives the same
decisions with the rule under test changed.

* Both noise-rise ranges enabled, disjoint and overlapping, each enable off
  and both off, where flipping either enable changes the decisions.
* The tracked floor at FLOOR_TRACK 1, 16 and 300, over 24, 70 and 420 windows
  with low windows that age out, invalid windows and windows without a
  segment, where FLOOR_TRACK one lower or higher changes the decisions.
* FLOOR_TRACK 16 with windows in mode 0 in between, where keeping those
  windows out of the list changes the decisions.
* FLOOR_TRACK 1,024 over 1,100 windows, so the list wraps.
* Windows whose totals stop after their start beat, as an SRAM reset cuts them (after the start beat alone, inside a bin, after band A's reference value, and twice in a row), each followed by a complete window, which must be decided as if alone. The runner refuses a cut that the cut window's ranges do not see or settings under which the decision would not change.

Known issues
------------

* The noise-rise comparison with floating point uses a floor calibrated from
  the same chain. It shows the effect of the fixed-point path and not the
  accuracy of a programmed floor.
* A missing marker inside a window, a FRAME_LEN change while a window is open
  and a SKEW_WINDOW change are not modelled. The chain raises an error on them,
  so no case contains them.
