Receive monitor specification
=============================

The monitor takes the four receive branches (A0, A1, B0, B1) and the two transmit carriers (T1, T2) of a two-band FDD radio unit, turns every 10 ms radio frame into averaged power and cross spectra, and reports noise rise and passive intermodulation (PIM) for each band to a host over Ethernet. Every sample of a valid frame lies in one or two analysed segments, so there is no dead time. The device is an LFE5U-85F, speed grade 8, caBGA756.

This note fixes the behaviour of every unit, the formats between them, the budgets and the clock and reset rules. What is seen at the pins and registers, and the host protocol, are in the interface note (``doc/interface.rst``). The SRAM record layout and the SRAM collision rules are in the SRAM controller note (``doc/sram_controller.rst``), and the fixed-point detector arithmetic in the detector note (``doc/model_detectors.rst``). Faults found in the plan and their fixes are in ``doc/design_review.rst``.

Data path
---------

Six streams run through the design at 61.44 MS/s each. The four receive branches and two band references leave the synthesizers in lockstep, with one valid and one tag set, so every FFT engine and every accumulator sees the same cycle for the same sample.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - Link receivers (2)
     - rx_sclk, tx_sclk
     - IDDRX2F capture geared to 122.88 MHz, bit alignment trained on the frame lane, lock tracking, asynchronous FIFO into the DSP domain.
   * - Clock monitors (2)
     - ref_clk
     - Declare a link clock lost after 2 µs without edges and hold that link domain in reset until 16 edges of the divided clock are seen again.
   * - Aligner
     - dsp_clk
     - Paced by the receive FIFO alone. Joins the transmit samples to the receive stream at a receive frame start, and feeds zeros when the transmit link is not joined.
   * - Frame timing
     - dsp_clk
     - Counts frames and windows from the receive marker, checks marker spacing, loads a settings bank at each window start, and issues frame records.
   * - PIM reference synthesizers (2)
     - dsp_clk
     - Form the selected third-order product of the carriers for each band, shift it to the band centre and delay it.
   * - Segmenter
     - dsp_clk
     - Cuts the six streams into half-overlapped 1,024-sample segments and tags them. Emits zero segments to flush a frame out of the FFT engines.
   * - FFT engines (6)
     - dsp_clk
     - Window, then a 1,024-point radix-2² single-path delay-feedback transform, one sample per valid cycle, output in bit-reversed order.
   * - Welch accumulators (6)
     - dsp_clk
     - Per-bin exact sums of power and cross products over the segments of one frame, in two halves that swap at the frame's close.
   * - Drain sequencer
     - dsp_clk
     - Reads the finished halves of all six accumulators and sends one frame drain (header, 14,336 values, trailer) to the SRAM controller.
   * - SRAM controller
     - sram_clk
     - Adds each frame drain into the window sums held in SRAM, writes the IQ snapshot, serves host block reads, and streams the final totals of a closing window to the detectors.
   * - Detectors (2)
     - dsp_clk
     - Noise-rise tracker and PIM detector for each band, with alarm and history.
   * - Host port
     - eth_rx_clk, eth_tx_clk
     - RGMII 1000BASE-T, ARP, IPv4 and UDP, the request protocol onto the register bus, block readout and event datagrams.
   * - Register file
     - eth_tx_clk
     - Register map, pending settings, commit handshake into the DSP domain, status and error bits, host reset count.

Link format
-----------

Both links use the same format. The receive link carries streams A0, A1, B0 and B1 (index 0 to 3) on 16 data lanes ``rx_d[15:0]``, with frame lane ``rx_f`` and forwarded clock ``rx_clk``. The transmit-reference link carries T1 and T2 (index 0 and 1) on 8 data lanes ``tx_d[7:0]``, with ``tx_f`` and ``tx_clk``. All are LVDS25.

* A sample is 32 bits, ``{I[15:0], Q[15:0]}``, each half signed two's complement.
* Stream s uses lanes 4s to 4s+3. Lane 4s+0 carries I[15:8], 4s+1 carries I[7:0], 4s+2 carries Q[15:8] and 4s+3 carries Q[7:0].
* Each lane carries one byte per sample, most significant bit first, at 491.52 Mb/s (DDR on the 245.76 MHz forwarded clock). The clock edges are centred in the bits. The first bit of a byte may fall on either clock edge.
* The frame lane carries one byte per sample: SYNC = 0x17 on ordinary samples and START = 0xE8 on the first sample of every radio frame. No bit rotation of 0x17 equals 0x17 or 0xE8, and none of 0xE8 equals either, so the byte boundary is unambiguous on both words.

The receiver captures four bits per lane in each 122.88 MHz ``sclk`` cycle with IDDRX2F (Q0 is the oldest bit). It searches the eight bit offsets over two ``sclk`` cycles on the frame lane and applies the frame lane's offset to every data lane of the link, so lane skew within a link must stay under 0.25 UI (0.51 ns, a board budget). The receiver locks after 32 consecutive correct frame words and loses lock after 4 consecutive wrong words or when its clock monitor declares the clock lost. From a clean frame lane it is locked within 256 samples.

The link FIFO word is ``{tag[3:0], stream 0, stream 1, ...}``, 132 bits for the receive link and 68 bits for the transmit link. ``tag[0]`` marks a frame start, ``tag[1]`` locked, ``tag[2]`` a wrong frame word on this sample, and ``tag[3]`` is 0. Each FIFO is 512 words deep.

Aligner
-------

The receive FIFO alone paces the aligner, and one sample vector leaves for every receive word. The vector holds valid, the four receive samples, the two transmit samples, frame_start, ``rx_ok`` (locked and no word error) and ``tx_ok`` (joined, locked and no word error).

The transmit stream is joined as follows.

* Unjoined, the aligner pops and discards transmit words until it pops a transmit frame start, and then holds it. If a receive frame start arrives within SKEW_WINDOW receive samples (0 to SKEW_WINDOW inclusive, default 64, at most 256), the held start pairs with it, and from then on one transmit word is popped per receive word. Otherwise the hold is released and discarding goes on. The transmit link must therefore lead the receive link by 0 to SKEW_WINDOW samples.
* Joined, every receive frame start must pair with a transmit frame start, and every paired word must be locked. An empty transmit FIFO, an unlocked word or a missing start unjoins. The transmit samples are then fed as zeros and the frame's reference validity is cleared. An unjoin at a receive frame start tries the unjoined rule again at once.

A stopped transmit link therefore never stalls the receive path, and receive spectra and noise rise stay valid through a transmit outage.

PIM reference synthesizer
-------------------------

Each band has a synthesizer that runs at two DSP cycles per sample. Its product select register picks which third-order product falls in the band, because that depends on the band plan. With product 0 the pair (u, v) is (T1, T2), and with product 1 it is (T2, T1). Both bands may select the same product.

The synthesizer computes, with rhe and sat as defined under `Rounding`_:

#. Square: ``sr = ua² − ub²``, ``si = 2·ua·ub``, each reduced to ``sat(rhe(s, 15), 18)``.
#. Multiply by conj(v): ``pr = sr·va + si·vb``, ``pi = si·va − sr·vb``, each reduced to ``sat(rhe(p, 16), 18)``.
#. Shift by the NCO. The phase φ starts at 0 on the first sample of the window and adds BAND_x_NCO every sample, modulo 2³². The table index is ``φ >> 22``, and the table holds ``c = clip(round(2¹⁷ cos(2π·idx/1024)))`` and ``s = clip(round(2¹⁷ sin(2π·idx/1024)))``, clipped to ±(2¹⁷ − 1). Then ``rr = pr·c − pi·s`` and ``ri = pr·s + pi·c``, each reduced to ``sat(rhe(r, 19), 16)``.
#. Delay by BAND_x_REF_DELAY samples (0 to 511). The delay line runs on the continuous sample stream and is not cleared at window starts.

The NCO frequency is BAND_x_NCO × 61.44 MHz / 2³². The receive streams are delayed by the synthesizer's fixed latency, so A0, A1, B0, B1, RA and RB leave in lockstep. Saturations of steps 1 to 3 are counted per frame and reported in the drain trailer.

The product is formed at the link rate. Its occupied width is about 2·B(u) + B(v) for carrier bandwidths B, and the part of it that lies outside ±30.72 MHz after the NCO shift folds to the other edge of the 61.44 MHz span. Two 40 MHz carriers give a 120 MHz wide product, of which half folds. In a bin that receives a fraction f of its reference power by folding, the expected coherence with a true PIM component drops by the factor 1 − f, and the PIM level needed for detection rises by the same factor. The false-alarm rate does not change, because the coherence of independent signals does not depend on the reference's spectrum. This release does not correct the fold. The reference's occupied range should exclude bins that receive folded power, and the fold is listed under `Open items`_.

Segments and window
-------------------

A frame of L samples (L = FRAME_LEN) starts at a receive marker. Segment k covers frame samples 512k to 512k + 1023, for k = 0 to (L − 1024)/512, which is 1,199 segments at L = 614,400 and 79 at L = 40,960. No segment crosses a frame edge, and every sample lies in one or two segments.

The segmenter keeps a 1,024-sample ring per stream and emits a segment once its last sample has arrived, as 1,024 consecutive valid cycles of raw 32-bit samples of all six streams. Each engine receives its own copy of four tag bits with each sample.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Name
     - Meaning
   * - 0
     - seg_ok
     - Every sample of the segment had rx_ok, and the segment is real data.
   * - 1
     - ref_ok
     - seg_ok, and every sample of the segment had tx_ok.
   * - 2
     - close
     - Last sample of the frame's last segment, or of the first flush segment.
   * - 3
     - bank
     - Settings bank of the window that the segment belongs to.

The window is the half-sample-shifted Hann, ``w[n] = sin²(π(n + ½)/1024)``. The exact shape has no zero and ``w[n] + w[n + 512] = 1``. The engines use ``wq[n] = max(1, min(round(2¹⁷ w[n]), 2¹⁷ − 1))`` and ``x18 = rhe(x16 · wq[n], 15)`` per component, which cannot overflow. The floor of one LSB matters only at the two end points, where ``2¹⁷ w[0] = 0.31`` would round to zero and leave the first and last samples of every frame without weight. Note that a full-scale impulse there still rounds to zero in every bin under the default schedule, because its windowed value of one LSB meets six halving stages.

FFT engine
----------

Each engine transforms one stream. It is a radix-2² decimation-in-frequency pipeline of ten butterfly stages (five pairs), with one complex sample per valid cycle and a stall whenever the input is not valid. The arithmetic is defined on an array ``x[0..1023]`` of windowed samples. For pair p = 0 to 4, with ``L = 1024 >> 2p`` and ``Q = L/4``, every block b (step L) and every m = 0 to Q − 1, with ``i0 = b + m``, ``i1 = i0 + Q``, ``i2 = i0 + 2Q`` and ``i3 = i0 + 3Q``:

* BF2I, scale bit S[2p]: ``u0 = B(x[i0] + x[i2])``, ``u2 = B(x[i0] − x[i2])``, ``u1 = B(x[i1] + x[i3])``, ``u3 = B(x[i1] − x[i3])``, then ``u3 = −j·u3`` exactly, (re, im) → (im, −re).
* BF2II, scale bit S[2p+1]: ``v0 = B(u0 + u1)``, ``v1 = B(u0 − u1)``, ``v2 = B(u2 + u3)``, ``v3 = B(u2 − u3)``.
* For p < 4: ``x[i0] = v0``, ``x[i1] = T(v1, W_L^(2m))``, ``x[i2] = T(v2, W_L^m)``, ``x[i3] = T(v3, W_L^(3m))``. For p = 4 the four values are stored unrotated.

``B(z)`` takes the 19-bit sum, applies ``rhe(z, 1)`` if the stage's scale bit is set, and then ``sat(·, 18)``. The twiddle ``W_L^k = (c, d)`` has ``c = clip(round(2¹⁷ cos(2πk/L)))`` and ``d = clip(round(−2¹⁷ sin(2πk/L)))``, clipped to ±(2¹⁷ − 1), and k = 0 is multiplied like any other. ``T(z, W) = (sat(rhe(zr·c − zi·d, 17), 18), sat(rhe(zr·d + zi·c, 17), 18))``.

Output position n holds bin ``bitrev10(n)``. Output n of a segment leaves when input n + D of the stream enters, for a fixed valid-count latency D that is the same in all six engines (1,090 in the current RTL). The tag given with input n leaves with output n. The number of values clipped by sat in B and T over one segment is reported with that segment's last output.

Scaling schedule
^^^^^^^^^^^^^^^^

FFT_SCHEDULE bit j set means stage j divides by two, and the default is 0x3F0 (stages 4 to 9 scale, s = 6 scaled stages). The operating point is an input noise floor of −70 dBFS, where 0 dBFS is the power of a full-scale complex sine, 32,767² = 1.074·10⁹ LSB². The schedule must resolve that floor and pass a tone or noise 40 dB above it without saturation.

The derivation for s scaled stages:

* The window stage gives x18 = 4·w[n]·x16, because 2¹⁷/2¹⁵ = 4. Its coherent gain is Σw = 512 and its noise power gain is Σw² = 384.
* A complex tone of amplitude A centred on a bin leaves with ``|X| = 4·512·A / 2^s = 2048·A / 2^s``.
* White noise of complex power σ² gives a mean bin power ``E|X|² = 16·384·σ² / 4^s = 6144·σ² / 4^s``.
* Inside the transform the peak never exceeds the output peak. Because ``w[n] + w[n + 512] = 1``, the first butterfly cannot grow a tone beyond 4A, and each further unscaled stage at most doubles it, so the peak after the four unscaled stages is 32A. Each scaled stage then keeps it there.

With s = 6:

* Floor. σ² = 1.074·10⁹ · 10⁻⁷ = 107.4 LSB², so the bin mean is 1.5 · 107.4 = 161.1 LSB² (9.0 LSB rms per component). The rounding of the six scaled stages, the four twiddle points and the window adds about 0.6 LSB² per bin, 24 dB below the floor, so the floor is resolved.
* Tone 40 dB above the floor, −30 dBFS. A = 32,767 · 10⁻¹·⁵ = 1,036.2, so ``|X| = 32A = 33,158`` against the 18-bit limit of 131,071. The headroom is 11.9 dB, and saturation starts at A = 4,096 (−18.1 dBFS).
* Noise 40 dB above the floor. The bin mean is 1.61·10⁶ LSB², 898 LSB rms per component, so the limit is 146 standard deviations away. The 16-bit input itself is 45 standard deviations from its limit.
* With s = 5 (0x3E0) the tone peak is 66,317, 5.9 dB of headroom. With s = 4 it is 132,634 and saturates, so at least five stages must scale.

Schedule 0x3F0 meets the operating point and stays the default. Scaling the last six stages, not the first, keeps the rounding of early stages from being amplified by later unscaled ones. These figures are arithmetic. A run of the bit-exact model's FFT at these levels is not part of any make target yet.

Welch accumulators
------------------

Each receive engine's accumulator forms, per bin and frame, ``P = Σ|X|²`` and ``C = Σ X·conj(R)``, where R is the output of its band's reference engine (RA for A0 and A1, RB for B0 and B1). The cross product is ``(xr·rr + xi·ri) + j(xi·rr − xr·ri)``. Each reference engine's accumulator forms ``Q = Σ|R|²``. Products are exact (36 bits) and sums are 54 bits, held in three 18-bit RAM lanes.

* P is added only from segments with seg_ok. C and Q are added only from segments with ref_ok.
* The first added segment of a frame writes, and later segments read, add and write. Bins are addressed in bit-reversed order, so no reorder buffer is needed.
* A lane that no segment of the frame was added to still holds the sums of an older frame. The drain sequencer sends such a lane as zero, as the frame's segment counts show.
* Each accumulator has two halves, each its own set of RAMs. The halves swap after the bin that carries close, and the finished half drains while the active half keeps its read and write ports.
* All six accumulators see close in the same cycle, because the six datapaths are in lockstep with equal latency. An assertion in the DSP core checks it, and checks that the receive and reference tags agree at every cross multiply.

Frames and windows
------------------

Frame rules
^^^^^^^^^^^

A frame starts at a good receive marker (frame start with rx_ok while the link is up). FRAME_LEN takes multiples of 512 from 40,960 to 614,400 (the default). Any other value answers with an error status and is not written, because a shorter frame cannot drain in time (see `Budgets`_) and any other length leaves samples outside the segments.

* A frame is rx-valid when every sample had rx_ok and the sample after its last is a good marker, so the marker spacing equals FRAME_LEN exactly.
* A frame is ref-valid when it is rx-valid and every sample also had tx_ok.
* A frame ends abnormally when a sample inside it is bad, a marker comes early, or the link goes down. It is invalid.
* A frame whose samples are all in but whose next sample is not a good marker is also invalid (late marker).

Windows
^^^^^^^

A window is WINDOW_LEN consecutive frames (1 to 1,000). Windows are numbered by a 32-bit sequence that restarts at 0 after a DSP reset.

* An rx-invalid frame ends its window as invalid, and its header is marked as the window's last frame. The next window starts at the next good marker. Its sums reach the SRAM before its trailer does, so they are added to the set, but the set is never marked valid and its sums are never used. The frame is left out of the window's counts.
* A ref-invalid frame adds P, and also the C and Q of each of its segments that had tx_ok throughout (ref_ok). These values are drained ahead of the trailer that marks the frame, so the SRAM cannot leave them out. The window's reference validity is cleared, so its C and Q sums are never used for a decision.
* Power sums and reference and cross sums keep separate counts. ``frames`` and ``segs`` count the rx-valid frames and their segments. ``ref_frames`` counts the ref-valid frames, and ``ref_segs`` the ref_ok segments of the rx-valid frames, those of a ref-invalid frame included. A valid window of n frames has ``segs = n·(L − 1024)/512 + n``.
* A change of FRAME_LEN in the committed settings ends the current window as invalid at the end of its current frame.
* After an abandoned frame the frame timing ignores markers for 4,096 DSP cycles (about 2,000 samples) while the flush segments leave the segmenter.
* A window whose drain or decision is in flight when the DSP domain resets ends as invalid.

Close and flush
^^^^^^^^^^^^^^^

In normal running the next frame's segments push the last segment of a frame out of the FFT engines, and the close tag rides on the last sample of that segment. A frame therefore closes without waiting for anything but the next frame's data, about 25 µs after the next marker (the next frame's second segment is complete 1,536 samples after its marker, and D = 1,090 inputs push the last bin out).

When a frame ends abnormally the segmenter emits a flush segment of 1,024 zero samples with seg_ok = 0, ref_ok = 0 and close on its last sample, followed by ⌈D/1024⌉ zero segments without close (two for D = 1,090) that push it out of the FFT engines. When a frame's samples are all in but the marker is late, only the push segments are emitted, because the frame's own last segment already carries close. The segmenter then waits for the next good marker. Zero segments carry seg_ok = 0 and add nothing.

Drain stream
^^^^^^^^^^^^

After each close the drain sequencer sends one frame to the SRAM controller through a 68-bit asynchronous FIFO, each entry ``{kind[3:0], payload[63:0]}``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Payload
   * - 1 header
     - [63:32] window sequence number, [31:22] frame index in the window, [21] first frame of window, [20] last frame of window, [19] bank, [18:0] zero.
   * - 2 value (× 14,336)
     - One 54-bit sum, sign-extended to 64 bits. Natural bin k = 0 to 1,023 (RAM address bitrev10(k)), and per bin v = 0 to 13 in the order A0.P, A0.Cr, A0.Ci, A1.P, A1.Cr, A1.Ci, B0.P, B0.Cr, B0.Ci, B1.P, B1.Cr, B1.Ci, RA.Q, RB.Q.
   * - 3 trailer
     - [0] rx-valid, [1] ref-valid, [12:2] receive segments added, [23:13] reference segments added, [39:24] FFT saturations (sum of six engines, saturating 16-bit), [55:40] synthesizer saturations (saturating 16-bit), [56] drain overrun seen, [63:57] zero.

Window sums in SRAM are 56 bits and saturating (P unsigned, C and Q as signed values). The first frame of a window writes, later frames read, add and write. A window set becomes valid only when the trailer of its last frame arrives complete. A reset on either side, a missing trailer or an invalid frame marks it invalid. Three sets rotate, skipping a set that the host has locked. The layout, the window record and the collision rules are in the SRAM controller note. The controller streams the final totals of a closing window to the detectors as it writes them.

Settings and commit
-------------------

The settings that shape a window are double-buffered: FRAME_LEN, WINDOW_LEN, FFT_SCHEDULE, SKEW_WINDOW, the band product, NCO and reference delay, SNAPSHOT_STREAM, and the detector settings of both bands (ranges, floor mode, floor and thresholds). The host writes a pending set in the register file, then writes CONTROL.commit.

* The commit copies the whole pending set into a transfer register and flips a request toggle. The DSP domain takes the transfer register into its committed copy when the synchronized toggle differs from its acknowledge, and returns the acknowledge. The commit is outstanding until the acknowledge is back in the host domain (a few cycles of each clock).
* While a commit is outstanding, a write to a pending register or another commit answers with a busy error and changes nothing. A commit while the DSP domain is in reset answers with an error.
* At the first receive marker that starts a window after the copy, frame timing loads the committed copy into the settings bank of that window, which is the window parity. The bank bit travels with every sample, segment and drain of the window, so the FFT engines pick their schedule and the detectors their settings from the closing window's own bank while the next window already runs on the other.
* A commit reaches either the window start that its copy precedes or, if it arrives later, the next window start. The host cannot tell which in advance. The window record holds only the window's settings bank, so the host cannot yet read back which commit a window ran with (see `Open items`_).
* A newer commit that reaches the DSP copy before the older one has loaded replaces it. A window never mixes two commits, because a commit moves the whole set.
* The committed copy in the DSP domain keeps its value through a DSP reset and a host reset, and starts from the defaults at configuration. A host reset returns only the pending set to its defaults.

The DSP domain keeps the settings of the two windows in flight in the two banks, and the model follows the same load rule.

Detectors
---------

Each band has a noise-rise tracker and a PIM detector, fed with the final totals of a closing window as the SRAM controller writes them, and deciding with the settings of that window's bank. Only the bin ranges are copied when the window's totals begin. The other settings are read from the bank until the decision, which is safe because the bank is loaded again only when the window after next begins, at least one frame after the last total, and the decision takes at most about 1,340 dsp_clk cycles. The exact fixed-point arithmetic is in the detector note. That note and the model cover one noise-rise range and the programmed floor. The second range, the range enables and the tracked floor are specified here and are not yet in the model.

Bin ranges
^^^^^^^^^^

Bin ranges are signed indices b from −512 to 511, with natural bin ``k = b mod 1024`` and a frequency of b × 60 kHz from the band centre. Each band is centred on bin 0, so a range from low to high (low ≤ high) is one contiguous piece of the band. A 45 MHz band, for example, is the single range −375 to 375.

Noise rise
^^^^^^^^^^

The tracker sums the receive power P of both branches of the band over the union of its two noise-rise ranges (each with its own enable). It divides by twice the window's receive segments to get the band power per segment and branch, and divides that by the floor to get the noise-rise ratio, held as a 32-bit Q16 value. The alarm fires when the window is rx-valid, a floor exists, and the ratio reaches NR_THRESHOLD (default 3 dB, Q16 130,762).

* Floor mode 0 (default) uses the programmed FLOOR, band power per segment and branch with 8 fractional bits. A floor of 0 disables the alarm.
* Floor mode 1 tracks the floor as the smallest band power per segment and branch over the last FLOOR_TRACK valid windows of the band (1 to 1,024, default 64). Until one valid window has been seen there is no floor and no alarm.

The ratio and the alarm bits of every window go into the band's history of 1,024 windows.

At one frame the estimate is tight. With the default range of 361 bins, two branches and 1,199 segments, adjacent Hann bins correlate in power by (2/3)² and next-but-one by (1/6)², so the effective count is 2 · 361 · 1,136 / 1.94 ≈ 4.2·10⁵ and the relative standard deviation 0.15% (0.007 dB). The 0.5 dB between the 3 dB threshold and the 2.5 dB and 3.5 dB test points is many standard deviations of the estimate, so the rate targets rest on the floor and the arithmetic, not on averaging.

PIM coherence
^^^^^^^^^^^^^

For each receive branch the detector forms the per-bin coherence ``γ²[k] = |C[k]|² / (P[k]·Q[k])`` over the reference's occupied range (REF_RANGE), each bin clipped to 1, and sums it. A strong tone in one bin can then add no more than 1 to the sum, where the unnormalized coherent power let it dominate (review case R9). The alarm fires when the window is ref-valid and, for either branch of the band,

``K · Σγ² ≥ T · M``,

where K is the window's reference segment count, M the number of bins in REF_RANGE, and T the PIM_THRESHOLD register (Q16, default 2.0).

The threshold follows from the distribution of the statistic without PIM:

* With K independent segments, the coherence of independent signals is Beta(1, K − 1) distributed, with mean 1/K and standard deviation close to 1/K, whatever the reference's spectrum.
* Hann segments at 50% overlap correlate by ρ = Σw[n]w[n + 512]/Σw² = 1/6 over the overlap, so the mean rises to (1 + 2ρ²)/K = 1.056/K. The normalized statistic ``K·mean(γ²)`` has a mean of 1.056 for any window length.
* Adjacent bins of the same segments correlate by 2/3 in amplitude for this window, so the coherence of neighbouring bins correlates by about (2/3)⁴ = 0.20, and by (1/6)⁴ for the next. The variance of the sum grows by 1 + 2·0.198 + 2·0.001 = 1.40.
* The standard deviation of ``K·mean(γ²)`` is therefore 1.056·√(1.40/M), 0.080 for the default M = 241.

The default T = 2.0 lies 11.8 standard deviations above the mean for M = 241, so the false-alarm rate is far below the 1% target even for a tail much heavier than Gaussian. A PIM component 20 dB below the branch noise has a true coherence of 0.01/1.01 = 0.0099 per bin, so the statistic approaches 1,199 · 0.0099 + 1.05 ≈ 12.9 for a one-frame window, with a standard deviation near 0.4. A delay of 64 samples between PIM and reference lowers the coherence by the window's correlation at that lag, a factor of 0.950 in power. Because the statistic scales with K, the same register value holds for any window length, and the detection margin grows with K. On the 40,960-sample frames used in CI (K = 79) a −20 dB PIM gives about 1.8 and is not detected, so CI compares decisions with the model and does not measure rates.

Detector outputs
^^^^^^^^^^^^^^^^

For each decided window and band the detector produces the noise-rise ratio, the two coherence sums (Q16), the alarm bits and the window sequence number. These go to the history, to the detector result registers, to the snapshot trigger, and to the host port as event datagrams. The last-window register changes only after the history entry is written.

SRAM use
--------

The SRAM is a 1M × 36 pipelined NoBL SRAM clocked at 150 MHz, with its clock forwarded inverted by ODDRX1F. It holds the snapshot (words 0 to 614,399) and three window sets of 28,672 words from word 614,400, each sum in two words, and the window records after them. The SRAM controller note defines the layout, the record and the outcomes where accesses meet.

One sequencer issues every access, one per cycle, and groups them by direction. Writes go snapshot, window record, drain. Reads go host, drain. The direction changes only when the current one has no request, with one idle cycle between, because a read followed at once by a write would drive the data bus from both ends. The snapshot waits in its FIFO, the drain waits through its ready signal, and a host read waits at most one write burst. A host read is one word per handshake between eth_tx_clk and sram_clk.

The snapshot is one-shot and its capture logic runs in the DSP domain. CONTROL.arm arms it. The first trigger after arming (a detector alarm of either band, or CONTROL.trigger) starts the capture at the next receive marker, and the frame of the stream selected by SNAPSHOT_STREAM (A0, A1, B0, B1, RA, RB) is written up to the next marker or 614,400 words, each word ``{tag[3:0], I, Q}`` with tag[0] frame start, tag[1] rx_ok, tag[2] tx_ok and tag[3] on the last word. The snapshot is then held until the host arms it again. An arm while the capture waits for its marker or runs is ignored. Triggers that arrive while the snapshot is waiting, capturing, held or not armed are ignored and counted, and the captured frame is reported by its number, counted in receive markers since the DSP reset. Because there is no frame buffer, an alarm captures the frame after the one that raised it.

Host port
---------

The host port runs RGMII at 1000 Mb/s full duplex with the PHY's internal delays on both directions, answers ARP for its address, and carries a request and response protocol over UDP onto the register bus. It also serves block reads of window sums, window records and the snapshot, and sends event datagrams for alarms and completed windows. The formats are in the interface note. The history block read is defined there but not built, because the detectors' history read port is not connected, so it answers RANGE.

The host port sits at the top edge of the device, and the register file and the SRAM controller's status block lie far from it, so the top level registers the register bus once in each direction. A register file access then takes five eth_tx_clk cycles from request to acknowledge, because the register file also passes it through request, check and write stages before any settings register is touched, and an SRAM status access takes three. A block read goes to the block reader, which checks the set lock (or the held snapshot) once at the start and turns the request into single-word SRAM host reads, with one register stage each way between it and the SRAM controller. The receive side (eth_rx_clk) only captures frames and checks the FCS, and all parsing runs on eth_tx_clk. The port holds one request at a time, and a request that arrives while the previous one is still being handled is dropped, which the host's resend covers like any loss.

The protocol was model-checked before any of its RTL (``murphi/host_protocol.m``, ``make docs-model``, record in ``runs/murphi_host.md``). The model has a host, the device's request handler and replay buffer, a network that loses, duplicates and reorders datagrams in both directions, and host-domain resets at any point between requests. It checks that no request executes twice, that no request from before a reset and no delayed duplicate ever executes, that every response the host accepts answers its own request, that the host's count never runs ahead of the device, and that the host can always finish. The rules it settled are these:

* A request executes only if its reset count equals the device's and its sequence number is one more than the last executed one. A request that repeats the last executed one (number, operation, address, data and source) gets the stored response again, marked as a replay, and is not executed again. Every other request is refused (stale count, or sequence) without any effect, and a refusal is not stored.
* A host-domain reset clears the last executed number to 0 and empties the replay buffer, so the first request after a reset carries sequence number 1.
* Every response echoes the request's reset count, sequence number, operation and address, and carries the device's current reset count. The host accepts a response only when the echo matches its outstanding request. Without the echoed count, a late copy of a stale-count refusal can close a newer request with the same sequence number while that request can still execute (the model shows the case when the echo is removed, see the run record).
* A refusal for a stale count proves that the request can never execute. Its outcome is unknown to the host, which takes the new count from the refusal or from a count query and restarts at sequence number 1. Registers are at their defaults after the reset, so the host writes its settings again.
* The count query has no count or sequence check and changes nothing, so a host that starts, or has lost its place, learns the count and the last executed number without side effects.
* The host keeps at most one sequenced request outstanding.

The model does not cover a host that restarts and reuses sequence numbers while requests of its previous run are still in the network. Such a host must wait one datagram lifetime of its network (2 s assumed for a local segment) before its first request.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Clock
     - MHz
     - Source
     - Use
   * - rx_eclk, tx_eclk
     - 245.76
     - forwarded link clock on a PCLK pin, ECLKSYNCB
     - IDDRX2F only
   * - rx_sclk, tx_sclk
     - 122.88
     - CLKDIVF (divide by 2) of the edge clock
     - link receiver, FIFO write
   * - dsp_clk
     - 125
     - EHXPLLL CLKOP from ref_clk (VCO 750 MHz, CLKOP divide 6, feedback divide 5)
     - aligner to detectors
   * - sram_clk
     - 150
     - same PLL, CLKOS divide 5 (net sram_pll_clk)
     - SRAM controller, forwarded to the SRAM
   * - sram_fb_clk
     - 150
     - board return of the SRAM clock on PCLKT6_0
     - SRAM read data capture
   * - eth_rx_clk
     - 125
     - PHY RXC on a PCLK pin of bank 0
     - RGMII receive, FIFO write
   * - eth_tx_clk
     - 125
     - same PLL, CLKOS2 divide 6
     - host port, register file, RGMII transmit
   * - ref_clk
     - 25
     - oscillator on ULC_GPLL1T_IN
     - PLL input, clock monitors

Clock crossings
^^^^^^^^^^^^^^^

Every crossing is an asynchronous FIFO with Gray-coded pointers, a two-flop synchronizer on a level, a toggle handshake, or a dual-clock block RAM whose read and write never meet on one address by rule. The bound is the largest routed delay allowed from the launching register to the first synchronizer flop (or to the capturing register for held data). For Gray pointers and toggles it keeps one code step inside one period of the faster clock. Synthesis cannot time these paths, so the flow must read the routed delays of every crossing and compare them with the bounds. That check is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - From → to
     - Signals
     - Synchronizer
     - Routed bound
   * - rx_sclk → dsp_clk
     - receive samples and tags, 132 bits
     - async FIFO 512 deep, Gray pointers, two flops each way, open flags two flops
     - 8.0 ns
   * - tx_sclk → dsp_clk
     - transmit samples and tags, 68 bits
     - async FIFO 512 deep, as above
     - 8.0 ns
   * - rx_sclk, tx_sclk → dsp_clk
     - locked
     - two flops
     - 8.0 ns
   * - rx_sclk, tx_sclk → ref_clk
     - link clock divided by 16
     - two flops, edge counted
     - 8.0 ns
   * - ref_clk → rx_sclk, tx_sclk
     - clock lost, as link reset
     - reset synchronizer, asynchronous assert, two-flop release
     - release 8.0 ns
   * - eth_tx_clk → dsp_clk
     - committed settings (settings_t and detector settings)
     - request toggle through two flops, data held stable from the toggle until the acknowledge returns
     - toggle 8.0 ns, data 8.0 ns
   * - dsp_clk → eth_tx_clk
     - commit acknowledge
     - two flops
     - 8.0 ns
   * - several → eth_tx_clk
     - status levels (locked, clock ok, joined, PLL lock, snapshot held, overflows, drain overrun, DSP and SRAM reset), each held at least two eth_tx_clk cycles
     - two flops per bit
     - 8.0 ns
   * - eth_tx_clk → dsp_clk
     - snapshot arm and manual trigger
     - toggle handshake (pulses at least three destination cycles apart)
     - 8.0 ns
   * - eth_tx_clk → sram_clk
     - set lock and unlock
     - toggle handshake
     - 6.67 ns
   * - dsp_clk → sram_clk
     - drain stream, 68 bits
     - async FIFO, Gray pointers
     - 6.67 ns
   * - dsp_clk → sram_clk
     - snapshot samples, 36 bits
     - async FIFO, Gray pointers
     - 6.67 ns
   * - sram_fb_clk → sram_clk
     - SRAM read data, 36 bits
     - eight-entry ring written on sram_fb_clk, read on sram_clk at a fixed distance from the free-running write pointer, latency measured after each reset
     - 6.67 ns
   * - sram_clk → dsp_clk
     - final window totals to the detectors
     - async FIFO, Gray pointers
     - 6.67 ns
   * - eth_tx_clk ↔ sram_clk
     - host read of one SRAM word: address and data
     - four-phase handshake, address and data held stable while the request and done levels cross on two flops
     - 6.67 ns
   * - sram_clk, dsp_clk → eth_tx_clk
     - set and snapshot status words
     - toggle handshake with the word held stable until acknowledged
     - 8.0 ns
   * - dsp_clk → eth_tx_clk
     - detector results, one word per band
     - toggle handshake, word held stable until the band's next decision (at least 64 DSP cycles later, testbench assertion)
     - 8.0 ns
   * - dsp_clk → eth_tx_clk
     - window record for the window-complete event
     - toggle handshake, record held stable until the next window end (at least 16 DSP cycles later, testbench assertion)
     - 8.0 ns
   * - dsp_clk → eth_tx_clk
     - noise-rise history
     - dual-clock block RAM, write on dsp_clk, read port on eth_tx_clk but not connected in this release
     - 8.0 ns
   * - eth_rx_clk → eth_tx_clk
     - received frames with end marks
     - async FIFO, Gray pointers, open flags
     - 8.0 ns
   * - rst_n, PLL lock → every domain
     - domain resets
     - reset synchronizer per domain, asynchronous assert, two-flop release
     - release 1 period of the domain

Interface timing
^^^^^^^^^^^^^^^^

Each external interface has a budget at the FPGA pins. Figures marked (a) are assumed: they stand for the datasheets of the parts and the board, which are not part of this work, and must be replaced by the board's figures. The SRAM figures are the ones the testbench's SRAM and board models use. None of these budgets is checked against routed delays yet.

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - Interface
     - Window
     - Taken by
     - Margin
   * - Link data capture, per bit
     - 2.035 ns (1 UI)
     - transmitter skew ±0.15 ns (a), lane-to-clock skew 0.25 UI = 0.51 ns (board), jitter 0.1 ns (a), IDDRX2F capture window at the pins 0.6 ns (a)
     - 0.53 ns, 0.26 ns each side
   * - SRAM address, control and write data
     - 6.67 ns
     - clock forwarded half a period late (ODDRX1F, D0 = 0, D1 = 1), traces 0.8 ns and 1.3 ns for bank 4 (a), output skew ±0.3 ns (a), SRAM setup 1.5 ns and hold 0.5 ns (a)
     - setup 1.03 ns, hold 2.53 ns
   * - SRAM read data on sram_fb_clk
     - 6.67 ns
     - feedback trace matched to the data traces, clock to output 3.4 ns and output hold 1.5 ns (a), skew 0.3 ns (a), input window at the pins 0.5 ns setup and 0.5 ns hold (a)
     - setup 2.47 ns, hold 0.7 ns
   * - RGMII receive, per edge
     - 4.0 ns
     - PHY clock delay 1.5 to 2.5 ns and skew ±0.5 ns (a), IDDRX1F window 0.5 ns setup and 0.5 ns hold at the pins (a)
     - 0.5 ns each side
   * - RGMII transmit, per edge
     - 4.0 ns
     - clock and data from ODDRX1F cells of one bank, skew ±0.3 ns (a), PHY adds its own delay, limit ±0.5 ns at the transmitter
     - 0.2 ns

A forwarded SRAM clock in phase with the data would leave a hold margin of −0.8 ns at the SRAM with these figures, so the clock leaves half a period after the address and data. The SRAM controller note fixes the phase that the RTL uses.

Resets
------

Each domain has its own reset synchronizer, asserted asynchronously from rst_n and, for the PLL domains, from PLL lock (for the link domains, from the clock monitor), and released on two flops of its own clock. No port accepts a transfer while the logic behind it is in reset: a FIFO refuses writes while its other side is in reset, and the register bus answers an access whose target logic is in reset with an error and changes nothing. Each reset alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Domain
     - Reset alone
   * - ref_clk
     - The clock monitors restart and declare both link clocks lost, so both link domains are held in reset until their clocks are seen again (16 divided edges, about 2 µs).
   * - rx_sclk
     - The receive FIFO is flushed and the link reports unlocked. The DSP side sees the link down, abandons the frame in progress with a flush and ends the window as invalid. After release the receiver retrains, locks and waits for a marker, and valid frames resume within two frames of the clock's return.
   * - tx_sclk
     - The transmit FIFO is flushed and the aligner unjoins. Frames lose reference validity and receive spectra stay valid. The link rejoins at the first receive frame start after relock.
   * - dsp_clk
     - Every window in progress, in drain or in decision ends as invalid. A drain cut short has no trailer, so the SRAM controller marks its set invalid. The window sequence restarts at 0 and windows restart at the next good marker. Registers, the committed copy and the host count keep their values. The detector history is cleared and the snapshot capture loses its arm.
   * - sram_clk
     - All three window sets are marked invalid, complete ones included, because the engine cannot tell a reset from power-up, and the lock is released. Drain and snapshot words that arrive during the reset are discarded, so the window in drain ends invalid and a capture in progress sets its overrun bit. Host reads and the registers at 0x200 answer err until two eth_tx_clk cycles after the release, and the engine measures its read latency again (about 110 cycles) before it takes a drain entry or a host read. The SRAM controller note has the details.
   * - eth_rx_clk
     - Frames in flight on the receive side are dropped.
   * - eth_tx_clk
     - Registers return to their defaults (the pending set, error bits, event destination, host addresses), the replay buffer is emptied, the last executed sequence number becomes 0, and the host reset count steps when the reset ends. Requests arriving during the reset are dropped and events produced meanwhile are lost. The committed copy in the DSP domain and the windows in progress are not touched.

The host reset count has no reset. It takes its zero from the configuration and steps on every release of the host-domain reset, the power-up release included, so the first count the host sees is 1.

Budgets
-------

Every figure below is arithmetic from the rates and formats above. The measured ones named in the targets (SRAM busy fraction, readout rate, alarm time) come from full-length runs that are not written yet.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Quantity
     - Derivation
     - Value
     - Limit
   * - Link payload
     - 6 streams × 61.44 MS/s × 32 b
     - 11.80 Gb/s
     - 24 lanes × 491.52 Mb/s = 11.80 Gb/s
   * - FFT load per frame
     - 1,199 segments × 1,024 cycles
     - 1,227,776 cycles
     - 1,249,750 cycles (10 ms at 125 MHz, 100 ppm slow, link 100 ppm fast)
   * - FFT load per segment
     - one segment per 512 samples = 1,041.7 cycles
     - 1,024 cycles
     - 1.7% spare
   * - SRAM capacity
     - 614,400 snapshot + 3 × 28,672 sums + 3 × 16 record words
     - 700,464 words
     - 1,048,576 (66.8%)
   * - SRAM cycles, default frame
     - per 10 ms: snapshot 614,400 + drain 57,361 with 3,584 turnarounds + readout 28,672 with 57,344 turnarounds (SRAM controller note)
     - 761,361 of 1,500,000 (50.8%)
     - 70%
   * - Drain time, last frame of a window
     - 60,945 cycles at 150 − 61.44 M/s with a snapshot running (0.41 ms without)
     - 0.688 ms
     - one frame, 0.667 ms at the shortest FRAME_LEN
   * - Shortest frame that drains during a snapshot
     - 1.441·L SRAM cycles left per frame of L samples ≥ 60,945
     - 42,496 samples
     - FRAME_LEN minimum 40,960
   * - Host readout, every spectrum every frame
     - 70 datagrams of up to 206 sums: 14,336 × 7 B + 70 × 90 B overhead, per 10 ms
     - 85.3 Mb/s
     - 100 Mb/s
   * - Alarm latency
     - close 25 µs + drain 688 µs + decision allowance 20 µs + one queued datagram 12.3 µs + event 1 µs
     - 0.75 ms
     - one radio frame, 10 ms
   * - Per-frame sum
     - exact product below 2·131,071² < 2³⁵, × 1,199 segments
     - 46 bits (P), 47 bits signed (C)
     - 54-bit RAM word
   * - Window sum
     - per-frame maximum × 1,000 frames = 4.12·10¹⁶
     - P below 2⁵⁶ = 7.21·10¹⁶, C needs 57 signed bits
     - 56 bits stored, saturating

Notes on the budgets:

* The drain of a frame that is not the first of its window reads, adds and writes both words of all 14,336 values, and the bus turnarounds between its read and write bursts add 3,584 idle cycles (SRAM controller note). Without a snapshot it takes 0.41 ms, 61% of the shortest frame. With a snapshot running it takes 0.688 ms, which does not fit the 0.667 ms of a 40,960-sample frame. A drain and a snapshot together fit only frames of 42,496 samples or more, and a drain, a snapshot and a readout of every sum every frame only frames of 102,400 or more. FRAME_LEN still accepts 40,960, so at lengths from 40,960 to 41,984 a snapshot capture makes the drain of the frame it overlaps overrun. The overrun is detected, flagged in the trailer and ERROR.drain_overrun, and ends the window invalid. This contradicts the reason given for the minimum and is listed under `Open items`_.
* A host read waits at most one write burst and takes two turnarounds in the worst case, so the host's reads slow the drain at short frames. At the default length they take 5.7% of the SRAM and leave a wide margin.
* The 70% SRAM target applies at the default frame length. At the shortest frame with a snapshot the SRAM is 98% busy and host reads wait, which the priority rule allows.
* Requests are stop-and-wait, so 70 block reads must fit in a 10 ms frame. A sums block read is 412 single-word SRAM reads, each a four-phase handshake between eth_tx_clk and sram_clk plus the 11-cycle read latency. We estimate that at 175 ns from the synchronizer and latency cycles, and the register stage each way between the block reader and the SRAM controller adds two eth_tx_clk cycles, so a read takes about 191 ns and a request 79 µs. With 12.3 µs of wire time each, the 70 requests take 6.4 ms, and the host must turn each response around within about 52 µs to read every spectrum every frame. The full-length run that measures this is not written.
* P never saturates in 56 bits. C saturates only when both of its FFT outputs stay above about 93% of their 18-bit range, coherent, for a whole 1,000-frame window. With schedule 0x3F0 that takes inputs near −18 dBFS. Every saturation is counted and reported with its window.
* The decision allowance follows from the detector note's serial divider, about 17,000 cycles per band and window (136 µs). With a snapshot running the drain delivers a bin every 84 DSP cycles, and the divider needs 70 for both branches, so it keeps pace and finishes within 20 µs of the last value. Without a snapshot the drain is faster (0.41 ms) and the divider may trail by up to 136 µs, which still ends within 0.58 ms of the marker.
* The alarm bound of 0.75 ms holds at every frame length. At frames shorter than about 46,000 samples it exceeds one frame length, which the requirement does not ask for, because it measures against the 10 ms radio frame.

Logic
^^^^^

The plan estimated 52,000 LUTs. The synthesis of the whole design at commit bc92198 (``make synth``) gives the figures below, counted per unit from the cell names of the netlist as LUT4 plus two per CCU2C carry cell. LUT RAM (420 TRELLIS_DPR16X4) is not included.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - LUTs
     - Flip-flops
     - Plan LUTs
   * - FFT engines, 6
     - 26,255
     - 26,766
     - 25,200
   * - Welch accumulators, 6
     - 3,804
     - 6,633
     - 7,200
   * - PIM synthesizers, 2
     - 2,277
     - 2,078
     - 6,400
   * - Link receivers, aligner, slices, register file
     - 2,471
     - 4,231
     - 2,800 + part of 1,200
   * - Frame timing, segmenter, drain sequencer, DSP core
     - 1,670
     - 3,273
     - part of 1,200
   * - Host port, block reader, event queue
     - 3,326
     - 2,682
     - 3,000
   * - Detectors, 2
     - 8,309
     - 6,204
     - 4,000
   * - SRAM controller
     - 2,173
     - 2,823
     - 2,200
   * - Total
     - 50,587
     - 54,890
     - 52,000

The whole design uses 60% of the device's 83,640 LUTs and 66% of its flip-flops. The FFT engines are within 5% of their estimate. The detectors take twice theirs, because each bin needs two exact 114-bit quotients at the rate the totals arrive (``runs/det_ooc.md``).

Block RAM
^^^^^^^^^

Counted in DP16KD blocks (1K × 18 or 512 × 36).

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - Unit
     - Contents
     - EBR
     - Plan
   * - Link receivers
     - receive FIFO 512 × 132 (4), transmit FIFO 512 × 68 (2)
     - 6
     - 6
   * - Segmenter
     - 1,024 × 32 ring per stream, 2 each
     - 12
     - (in FFT)
   * - FFT engines
     - per engine: Hann ROM 1, delay lines of 512, 256, 128 and 64 words × 36 bits 4, twiddle ROMs for L = 1,024, 256 and 64 4, tag delay of D = 1,090 × 4 bits 1
     - 60
     - 60
   * - Welch accumulators
     - 54-bit sums, 1,024 bins, two halves: receive P, Cr, Ci (18 each), reference Q (6 each)
     - 84
     - 84
   * - PIM synthesizers
     - NCO table 1,024 × 36 (2), reference delay 512 × 32 (1), receive delay ring 32 × 72 (2), per band
     - 10
     - 8
   * - Detectors
     - history 1,024 × 36 and tracked floors 1,024 × 32 per band (``runs/det_ooc.md``)
     - 8
     - 4
   * - SRAM controller
     - drain, snapshot and totals FIFOs, 16 deep in LUT RAM
     - 0
     - 4
   * - Host port
     - readout and replay buffer 2, receive FIFO 16 deep in LUT RAM (``runs/host_ooc.md``)
     - 2
     - 6
   * - Total
     -
     - 182
     - 172 of 208

The plan's 60 blocks for the FFT engines included the segment buffers, which now sit in the segmenter. The synthesis of the whole design at bc92198 places 178 blocks: the detector history memories are removed there, because their read port is not connected (see `Open items`_), which leaves 4 of the 8 in the detector row. 182 of 208 leaves 26 spare.

Multipliers
^^^^^^^^^^^

Counted in 18 × 18 multipliers from the arithmetic above, without sharing except where the rate allows it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Unit
     - Products
     - Count
     - Plan
   * - FFT engines, 6
     - window 2 (I and Q by wq) + four twiddle points × 4 real products, 18 per engine
     - 108
     - 72
   * - Welch accumulators, 6
     - receive xr², xi², xr·rr, xi·ri, xi·rr and xr·ri (6 each), reference rr² and ri² (2 each)
     - 28
     - 28
   * - PIM synthesizers, 2
     - 3 (square) + 4 (times conj(v)) + 4 (NCO) = 11 products per sample, two cycles per sample, 6 each
     - 12
     - 12
   * - Detectors, 2
     - coherence products time-shared over the drain, 2 each
     - 4
     - 4
   * - Total
     -
     - 152
     - 116 of 156

The plan counted 12 multipliers per FFT engine. The twiddle arithmetic above rounds the exact sum of four products, and a three-multiplier form would need 19-bit operands that an 18 × 18 multiplier does not take, so each engine needs 18. That leaves 4 of the device's 156 spare. The unit synthesis runs of ``make fft-ooc`` and ``make dsp-ooc`` (``runs/fft_ooc.md``, ``runs/dsp_ooc.md``) gave 18 multipliers per FFT engine, 6 per receive accumulator and 6 per synthesizer, as counted here.

The device has 13 multiplier blocks per multiplier row (tile rows 10, 34 and 58), 52 multipliers, of which 28 lie left of the centre (columns 4 to 58) and 24 right of it (columns 69 to 114). One receive engine with its accumulator needs 24, the reference engine with its accumulator 20, and a synthesizer 6. Band B's reference row then needs 26 on a 24-multiplier half, so the floorplan must place synthesizer B and both detectors in the left half (10 needed, 10 spare there). These placement regions are not built yet (see `Open items`_). Address arithmetic with constant factors (k × 14 + v in the SRAM controller, for example) must be written with shifts and adds, because a multiplier inferred for it has nowhere to go.

Pins and banks
^^^^^^^^^^^^^^

The SRAM needs 67 pins: 20 address, 36 data, 4 byte writes, 5 control, the forwarded clock and the feedback clock. The bottom edge of the caBGA756 package has 24 user pins in bank 4 and the 13 pins of configuration bank 8, 37 in all. The requirement to put the SRAM on the bottom side therefore contradicts the device's pinout, and we keep the pinout. The SRAM takes all 24 pins of bank 4 (address and byte writes) and 43 pins of the lower-left bank 6 (data, control and both clocks), and bank 8 stays with the configuration flash. The pin plan (``doc/pin_plan.rst``) has the balls.

Rounding
--------

Two helpers are used everywhere, and the model and the RTL agree on them bit for bit.

* ``rhe(v, s)`` rounds v/2^s to nearest with ties to even: q = v >> s (arithmetic), r = v − (q << s), and q is incremented if r > 2^(s−1), or if r = 2^(s−1) and q is odd.
* ``sat(v, w)`` saturates symmetrically to ±(2^(w−1) − 1), and every clipped value counts as one saturation event.

Status of units
---------------

This is the state of the RTL when this note was last checked against the work tree.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Unit
     - State
   * - Link receivers, clock monitors, aligner, register file
     - written and in the top level (``rtl/link``, ``rtl/regs``)
   * - Frame timing, synthesizers, segmenter, FFT engines, accumulators, drain sequencer
     - written (``rtl/dsp``, ``rtl/fft``) and in the DSP core
   * - SRAM controller
     - written and in the top level (``rtl/sram``), summing pipeline model-checked (``murphi/sram_pipeline.m``)
   * - Host port
     - written and in the top level (``rtl/host``), unit testbench ``tests/host/tb_host.sv`` (make host-test), protocol model-checked (``murphi/host_protocol.m``). The history block read (region 3) answers RANGE, and MDC and MDIO are not driven.
   * - Detectors
     - written (``rtl/det``) and in the top level, fed by the SRAM controller's totals stream, with their registers in ``rtl/regs/register_file.sv`` and their events in ``rtl/det/detector_events.sv`` (make det-test). The history read port is not connected.
   * - Floorplan
     - not built. The constraints hold no placement regions.

Open items
----------

* The PIM product folds when its width exceeds 61.44 MHz. Not fixed in this release, with its effect stated under `PIM reference synthesizer`_.
* A snapshot at FRAME_LEN 40,960 to 41,984 makes the drain overrun, because of the SRAM bus turnarounds. The register range stays as specified, and a window whose drain overruns closes invalid with its overrun flag set.
* The window record holds the settings bank but not the settings, so the host cannot read back which commit a window ran with.
* The FFT needs 108 multipliers where the plan had 72, leaving 4 spare on the device.
* The detectors take 8,309 LUTs against their estimate of 4,000 (synthesis at bc92198).
* The routed-delay check of the clock crossings is not written, and the interface timing budgets rest on assumed figures.
* The detector history cannot be read by the host. Its read port is unconnected, and block read region 3 answers RANGE.
* The PHY management interface is not driven (MDC low, MDIO released), so the PHY must be configured by its straps.
* The floorplan binds only the multipliers of each FFT engine and its accumulator to one half of a multiplier row (``scripts/flow/floorplan.py``). Regions holding every cell of an engine were tried and dropped, because the placers could not legalise them (``runs/pnr_full_size.md``, run 5). Synthesizer B and the detectors are not placed by region.
* The detector note and the model cover one noise-rise range and the programmed floor. The second range, the range enables and the tracked floor are in the interface note and the detector RTL only.
* The model closes a frame whose last sample has arrived as valid, where the frame timing also needs the next marker on time. The test cases avoid the difference.
