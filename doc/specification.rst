Receive monitor specification
=============================

The monitor takes the four receive branches (A0, A1, B0, B1) and the two transmit carriers (T1, T2) of a two-band FDD radio unit, turns every 10 ms radio frame into averaged power and cross spectra, and reports noise rise and passive intermodulation (PIM) for each band to a host over Ethernet. Every sample of a valid frame lies in one or two analysed segments, so there is no dead time. The device is an LFE5U-85F, speed grade 8, caBGA756.

This note fixes the behaviour of every unit, the formats between them, the budgets and the clock and reset rules. What is seen at the pins and registers, and the host protocol, are in the interface note (``doc/interface.rst``). The SRAM record layout and the SRAM collision rules are in the SRAM controller note (``doc/sram_controller.rst``), and the fixed-point detector arithmetic in the detector note (``doc/model_detectors.rst``). The clocks, resets and clock crossings, with what a reset of each domain alone does, are in the clock and reset note (``doc/clocks_resets.rst``), and the placement of the multipliers in the floorplan note (``doc/floorplan.rst``). Faults found in the plan and their fixes are in ``doc/design_review.rst``.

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
     - Windows every sample once, cuts the six streams into half-overlapped 1,024-sample segments and tags them. Emits zero segments to flush a frame out of the FFT engines.
   * - FFT engines (6)
     - dsp_clk
     - 1,024-point radix-2² single-path delay-feedback transform of windowed samples, one sample per valid cycle, output in bit-reversed order.
   * - Welch accumulators (6)
     - dsp_clk
     - Per-bin exact sums of power and cross products over the segments of one frame, in two halves that swap at the close of an rx-valid frame.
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

A byte is selected in the ``sclk`` cycle in which its last bit leaves the IDDRX2F, from that cell's output and the seven bits held before it, and the word is written to the FIFO at the end of the same cycle. No register lies between the selection and the FIFO RAM, because a word still held in the receiver when the link clock stops would never be written. A word therefore reaches the FIFO 5 to 8 bit periods after its last bit is sampled, depending on the bit offset (with the cell models used in simulation), and it is delivered whenever one more whole sample follows it. When the clock stops, the last sample sent keeps 1 to 4 of its bits in the IDDRX2F, which has no clock edge left to pass them on, so it is never delivered (see `Close and flush`_).

The link FIFO word is ``{tag[3:0], stream 0, stream 1, ...}``, 132 bits for the receive link and 68 bits for the transmit link. ``tag[0]`` marks a frame start, ``tag[1]`` locked, ``tag[2]`` a wrong frame word on this sample, and ``tag[3]`` is 0. Each FIFO is 512 words deep.

Aligner
-------

The receive FIFO alone paces the aligner, and one sample vector leaves for every receive word. The vector holds valid, the four receive samples, the two transmit samples, frame_start, ``rx_ok`` (locked and no word error) and ``tx_ok`` (joined, locked and no word error).

Each link FIFO presents its read word from the output register of its block RAMs (REGMODE_B = OUTREG), loaded one cycle after the RAM read, so the RAM's 4.1 ns clock-to-out ends inside the block and not on the first slice's data select. The RAMs are instantiated as 1K × 18 blocks, because in the 512 × 36 mode nextpnr times the DOA half by port A's register mode, and no source that the flow reads says which port's output register and clock serve that half in a RAM with two clocks. Simulation uses the equivalent fabric register. Both links have this register, and each word leaves the FIFO one cycle later than without it. Each link then reaches the aligner through three register stages of one cycle each, and the joining rules below therefore see the two streams with the same delay as at the FIFOs. The receive FIFO and the aligner are on the same side of the device. On the receive link all three stages are register slices, and the aligner's pop decision goes only to the last of them. On the transmit link, two slices are followed by a transmit buffer of four words beside the aligner. The aligner's pop decision moves only the buffer's read pointer, and no logic near the transmit FIFO depends on it. The buffer's ready is a register that counts a popped word's entry as taken for one more cycle, so the buffer never overflows (``dsp_core`` asserts it), and four words still pass one word a cycle while the aligner discards. A slice's ready is its spare flag, and every ready towards a FIFO is gated by the reset and leaves a flip-flop.

A reset of the DSP domain empties the slices and the transmit buffer. The transmit words lost there need no recovery, because the aligner leaves reset unjoined and joins again at the first transmit frame start that falls inside the skew window, as after any unjoin.

The transmit stream is joined as follows.

* Unjoined, the aligner pops and discards transmit words until it pops a transmit frame start, and then holds it. If a receive frame start arrives within SKEW_WINDOW receive samples (0 to SKEW_WINDOW inclusive, default 64, at most 256), the held start pairs with it, and from then on one transmit word is popped per receive word. Otherwise the hold is released and discarding goes on. The transmit link must therefore lead the receive link by 0 to SKEW_WINDOW samples. Whether a lead within one sample of 0 or of SKEW_WINDOW joins is free, so SKEW_WINDOW = 0 joins only by chance.
* Joined, every receive frame start must pair with a transmit frame start, and every paired word must be locked. An empty transmit FIFO, an unlocked word or a missing start unjoins. The transmit samples are then fed as zeros and the frame's reference validity is cleared. An unjoin at a receive frame start starts the unjoined rule at once, so the link joins again at a later receive frame start, never at that one.

A stopped transmit link therefore never stalls the receive path, and receive spectra and noise rise stay valid through a transmit outage.

While the receive link is down and its words have stopped, that is from the start of its zero vectors below, the aligner is unjoined. A loss of lock by wrong frame words, whose words go on, unjoins by the rules above instead. The aligner leaves a hold or a join, and pops and discards transmit words so that the transmit FIFO cannot fill during a receive outage. STATUS[5] (transmit joined) reads 0. After the return it joins at the first receive frame start whose transmit frame start lies inside the skew window, so with the transmit link up the first window after the return is ref-valid.

The transmit zeros of an unjoined link are real samples for the synthesizers, and they enter the filters like any other (see `PIM reference synthesizer`_).

When rx_link_up falls in the DSP domain, because the receive clock monitor has declared the receive clock lost, the aligner issues FLUSH_VECTORS = 16 zero vectors after the last word it popped from the receive FIFO. Each has every receive and transmit sample zero, rx_ok = 0, tx_ok = 0 and no frame start, and they keep the spacing of at least two DSP cycles. They pass through the synthesizers and the lockstep delay lines like any vector, and the NCO phase advances over them. A loss of lock by wrong frame words does not stop the words, so it issues no zero vectors. The model appends the same 16 vectors after the last word delivered before a receive clock stop that reaches the loss time (2 µs).

PIM reference synthesizer
-------------------------

The reference of each band is the third-order product u²·conj(v) of the two carriers, shifted by an NCO so that the band centre lands at 0 Hz. The product of two carriers of occupied width B is 3B wide. Formed at the link rate of 61.44 MS/s it would fold onto itself for any B above 20.48 MHz, so we form it at 122.88 MS/s, where it stays unfolded up to B = 40.96 MHz, and decimate it back to the link rate.

The carriers T1 and T2 pass through shared interpolators and squares (module pim_carriers), and each band has its own synthesizer (module pim_synth) that selects its product, shifts it, decimates it and delays it. Both handle one 122.88 MS/s sample per DSP cycle and stall with valid, which the aligner's spacing of at least two DSP cycles per vector allows. With product 0 the pair (u, v) is (T1, T2), and with product 1 it is (T2, T1). Which product falls in which uplink depends on the band plan, so each band has its own select, and both bands may select the same product.

Arithmetic
^^^^^^^^^^

Here x[n] is one 16-bit component of a carrier at aligned sample n, and m = 2n + p (p = 0 or 1) counts the 122.88 MS/s samples. rhe and sat are defined under `Rounding`_.

#. Interpolation by two, per carrier and component: ``z[2n] = x[n]`` and ``z[2n+1] = rhe(Σ I_k·(x[n+1−k] + x[n+k]), 16)`` over k = 1 to 5, with I = (40800, −11344, 4640, −1752, 488).
#. Squares, per carrier, on z[m] = (a, b): ``S = (sat(rhe((a+b)·(a−b), 16), 17), sat(rhe(2ab, 16), 17))``.
#. Product select, per band and m, from the settings bank of the window that holds sample ⌊m/2⌋. Product 0 takes S = T1² and V = z of T2, product 1 takes S = T2² and V = z of T1.
#. NCO. The 32-bit phase φ[m] is 0 at m = 2·n0, where n0 is the first sample of the window that holds sample ⌊m/2⌋, and adds BAND_x_NCO at every later m, modulo 2³². The NCO frequency is therefore BAND_x_NCO × 122.88 MHz / 2³², with the register read as signed for a negative shift. The table index is ``φ >> 22``, and the table holds ``c = clip(round(2¹⁶ cos(2π·i/1024)))`` and ``s = clip(round(2¹⁶ sin(2π·i/1024)))``, clipped to ±(2¹⁶ − 1). Then ``W = conj(V)·(c + js)``, that is ``Wr = sat(rhe(Vr·c + Vi·s, 16), 17)`` and ``Wi = sat(rhe(Vr·s − Vi·c, 16), 17)``.
#. Cross product: ``Y = S·W`` exactly, and ``Y1 = rhe(Y, 11)`` per component.
#. Decimation by two, keeping the even phase: ``r[n] = sat(rhe(2¹⁷·Y1[2n] + Σ D_k·(Y1[2n+1−2k] + Y1[2n−1+2k]), 22), 16)`` over k = 1 to 9, with D = (82816, −25984, 13792, −8152, 4872, −2816, 1512, −720, 304).
#. Delay by BAND_x_REF_DELAY samples (0 to 511). The receive streams and every per-sample control bit are delayed so that r[n − delay], the receive samples of n and the controls of n leave together.

Every vector that the aligner issues is a sample here, the transmit zeros of an unjoined link and the zero vectors after a receive link loss included. Before the first window start after a DSP reset, n0 is the first sample after the reset, and every value before that sample counts as zero. Until that window start the synthesizers use the reset values of the band settings, and every receive word, locked or not, is a sample.

The overall scale is ``r = u²·conj(v)·e^(jφ)·2⁻³¹`` within the filters' ripple. The interpolator keeps the carrier's scale, S is z²·2⁻¹⁶, W is conj(V)·e^(jφ) because \|c + js\| is about 2¹⁶, Y1 is S·W·2⁻¹¹ and the decimator's gain is 2⁻⁴.

The NCO table (``rtl/gen/nco.hex``, written by ``model/gen_tables.py``) has 1,024 words of 36 bits, ``{c[17:0], s[17:0]}``, each 17-bit value sign-extended to 18 bits.

Filters
^^^^^^^

Both filters are half-bands, so apart from the centre tap every other tap is zero, and their constant coefficients are built from adders. The ripple below is the largest deviation from the passband gain, and by the half-band symmetry it is also the largest stopband gain.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 16 20

   * - Filter
     - Taps (normalized to a passband gain of 1)
     - Passband
     - Stopband
     - Ripple and rejection
   * - Interpolator
     - 1/2 at 0, I_k/2¹⁷ at ±(2k − 1), on the zero-stuffed 122.88 MS/s stream
     - ±20.48 MHz (f/fs ≤ 1/6)
     - from 40.96 MHz
     - 1.103·10⁻³ (−59.1 dB)
   * - Decimator
     - 1/2 at 0, D_k/2¹⁸ at ±(2k − 1)
     - ±24.576 MHz (f/fs ≤ 0.2)
     - from 36.864 MHz
     - 7.13·10⁻⁴ (−62.9 dB)

We found the coefficients as minimax half-bands. The response ``1/2 + Σ a_k cos(2π(2k − 1)f)`` was fitted to 1 over the passband by iteratively reweighted least squares, which gives equal ripple in the mirrored stopband, and the taps were then put on a grid of 8 LSB (a_k in steps of 2⁻¹³ for the interpolator and 2⁻¹⁴ for the decimator). For the decimator, rounding the minimax taps gives D, with a peak error of 7.13·10⁻⁴ against 6.77·10⁻⁴ unquantized. For the interpolator, rounding gives 1.147·10⁻³, and I is the best of the taps within one step of the rounded ones, 1.103·10⁻³ against 1.059·10⁻³ unquantized. ``python3 -m model.synth_design`` repeats the design and prints these figures (run on the working tree), and with ``--search`` also the neighbour search. That search finds a decimator 0.1 dB better than D, which is not worth a change.

The interpolator passes a carrier that lies inside ±20.48 MHz of the transmit link's centre and puts its image at 40.96 MHz or beyond, at least 59.1 dB down. A carrier edge beyond 20.48 MHz would leave an image in the transition band. The decimator's passband covers the signed bins −409 to 409 (±24.54 MHz). Its transition band, 24.576 to 36.864 MHz, aliases to −36.864 to −24.576 MHz, outside those bins, and everything from 36.864 MHz on aliases into the band at least 62.9 dB down. A REF_RANGE outside −409 to 409 is therefore refused with an error status, by the register file and by the model's settings.

Word widths
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Value
     - Bits
     - Largest magnitude
     - Clips
   * - x, carrier input
     - 16
     - 32,768
     - (input)
   * - z
     - 17
     - 59,024 = 2·32,768·Σ\|I_k\| / 2¹⁶
     - never
   * - S, real part
     - 17
     - 53,159 = 59,024² / 2¹⁶
     - never
   * - S, imaginary part
     - 17
     - 106,318 before sat
     - when \|a·b\| reaches about 2³¹, that is both components of z beyond 46,340, which only the interpolator's overshoot can reach
   * - W
     - 17
     - 83,473 before sat
     - when \|V\| exceeds about 65,535, again only after overshoot
   * - Y
     - 35
     - 2·65,535² = 8.6·10⁹
     - never (exact)
   * - Y1
     - 24
     - 4.2·10⁶
     - never
   * - decimator sum
     - 42
     - 4.2·10⁶ · (2¹⁷ + 2·Σ\|D_k\|) = 1.73·10¹²
     - never
   * - r
     - 16
     - 32,767 after sat
     - when \|u\|²·\|v\| exceeds about 2⁴⁶, for example two carriers of magnitude 41,300 at once, 2 dB above a full-scale sine

The squares, the NCO and the cross product take 4 multipliers shared by both bands and 6 per band, each 18 × 18 and used for one product per DSP cycle. Their operands are 17-bit values and sums or differences of two of them, which fit 18 bits:

* Square of (a, b): ``(a + b)·(a − b)`` and ``a·b``, two multipliers per carrier. \|a ± b\| ≤ 118,048 < 2¹⁷.
* NCO: ``k1 = c·(Vr − Vi)``, ``k2 = Vr·(s − c)``, ``k3 = Vi·(c + s)``, then ``Vr·c + Vi·s = k1 + k3`` and ``Vr·s − Vi·c = k1 + k2``. \|Vr − Vi\| ≤ 118,048, and \|s − c\| and \|c + s\| reach 92,682 for this table. With 17 fractional bits they would reach 185,364 and no longer fit, which is why the table has 16.
* Cross product: ``k1 = Wr·(Sr + Si)``, ``k2 = Sr·(Wi − Wr)``, ``k3 = Si·(Wr + Wi)``, then ``Yr = k1 − k3`` and ``Yi = k1 + k2``. Each sum is at most 131,070.

The products are exact, so any other three-multiplier form gives the same Y, W and S. The decimator runs at the output rate and needs no multiplier.

Saturation events
^^^^^^^^^^^^^^^^^

Each band counts, per frame, the clips of its selected S (0 to 2 per m), of W (0 to 2 per m) and of r (0 to 2 per n). The events of m = 2n + p and of r[n] count in the frame that holds receive sample n, that is the frame from its marker up to but not including the sample that ends it, and events of samples outside any frame are dropped. The drain trailer carries the sum of both bands as a saturating 16-bit count. The sample n is the synthesizer's, before BAND_x_REF_DELAY.

Latency, look-ahead and transients
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

r[n] reads Y1 from m = 2n − 17 to 2n + 17, and z[2n ± 17] reads x from n − 13 to n + 13. The reference of sample n therefore needs 13 samples of look-ahead, and the synthesizer cannot emit the reference, the receive samples and the controls of sample n before input n + 13 has arrived. In normal running the following samples push them out. After a receive link loss the aligner's zero vectors do (see `Close and flush`_).

Filter and delay contents advance only on valid vectors, hold through window starts, and are cleared to zero by a DSP reset. The model starts every run with this zero history, so the following transients are the same in the model and the RTL.

* Join at sample n_j. The transmit zeros fed while unjoined enter the filters like any sample, so r[n] for n_j − 13 ≤ n < n_j + 13 mixes zeros and carrier samples. The 13 samples before n_j have no tx_ok and count in no reference sum. The 13 from n_j on count in the joined frame's sums with this transient.
* Unjoin at sample n_u. r[n_u − 13] to r[n_u + 12] see the zeros that follow. The first 13 still have tx_ok, so a ref_ok segment that ends among them is counted with the transient.
* Window start n0. The NCO restarts and the product select may change while the filters keep their contents, so r[n0 − 8] to r[n0 + 8] mix the settings of both windows. The last 8 samples of a window's last frame thus carry a reference made partly with the next window's phase and product.
* DSP reset. The filters and the delay line restart from zeros, and so does the NCO phase.

Unfolded bins
^^^^^^^^^^^^^

After the shift the product spans Δ − 1.5B to Δ + 1.5B MHz, where B is the carriers' occupied width and Δ the product's centre after the NCO shift, taken modulo 122.88 MHz into −61.44 to 61.44 (with both carriers centred on the link, Δ is the NCO frequency). The part beyond ±61.44 MHz wraps by 122.88 MHz at the synthesizer's rate, so the wrapped content lies

* at or below Δ + 1.5B − 122.88 MHz when Δ + 1.5B > 61.44, and
* at or above Δ − 1.5B + 122.88 MHz when Δ − 1.5B < −61.44.

A signed bin b (b × 60 kHz) holds only the unfolded product when \|b\| ≤ 409 and b lies at least M = 4 bins from both wrapped intervals. The PIM reference range (REF_RANGE) of a band must lie inside those bins. ``model/synth.py`` lists them (``unfolded_bins``). The rule assumes B ≤ 40.96 MHz with each carrier inside ±20.48 MHz of the link's centre, so that the product does not fold onto itself and the interpolator leaves no image in its transition band.

M comes from the window's leakage. We take the worst case in which the wrapped part holds the product's peak bin power right up to its edge, although the product of flat carriers falls to zero there. The Hann window then leaks into a bin whose centre lies M bins from the edge a share of −35.9, −45.2 and −51.6 dB of that power for M = 2, 3 and 4 (``python3 -m model.synth_design``). The rest of the reference error lies between −47 and −50 dB for carriers at −12 dBFS. Most of it comes from the NCO's truncated phase, which lags the exact phase by half a table step on average (π/1024 rad, −50.3 dB of each bin's own power) and leaves spurs where the phase steps repeat, with the interpolator's images at −59.1 dB, the decimator's aliases at −62.9 dB and the rounding below them. M = 4 keeps the leakage under that error. The filters' transition bands need no extra margin, because no carrier reaches the interpolator's and the decimator's aliases outside −409 to 409, as shown under `Filters`_.

Example, the case of review A1: B = 40 MHz and a band centred 50 MHz above the product's centre, so BAND_NCO = 0x97D55555 (Δ = −50.000 MHz). The product spans −110 to +10 MHz. Its part below −61.44 MHz wraps to 12.88 to 61.44 MHz, and 12.88 MHz is bin 214.67, so the unfolded bins are −409 to 210 (620 bins). The product occupies bins up to 166 (10 MHz), so we set REF_RANGE to −409 to 166, which holds only unfolded product.

The rule is measured as follows. The error in bin b is the Welch mean over the frame's segments (the Hann window, 1,024 points, 50% overlap, floating point) of the squared bin value of r minus the unfolded product. The unfolded product is formed from the same quantized carriers without folding, by their band-limited interpolation to 245.76 MS/s, shifted with the NCO's exact phase (2π·φ/2³², without the table's truncation), cut to ±30.72 MHz, decimated to 61.44 MS/s and scaled by 2⁻³¹ (``air_product`` in ``model/stimulus.py``). The product's peak bin power is the largest Welch bin power of the whole unfolded product in the same 60 kHz bins. For carriers centred on the link, the unshifted product at 61.44 MS/s holds it. The target asks for an error at least 40 dB below that peak in every bin of the rule.

The fold part of ``make model-full`` (part pim_fold in ``runs/model_full.md``, working tree, base seed 20260) makes this comparison on full frames for carriers of 4.9 to 40.96 MHz at −12 dBFS and 26 shifts (−61.44 to +56.32 MHz in steps of 5.12 MHz, and ±50 MHz). The worst error in the rule's bins is −46.7 dB against the peak bin, 6.7 dB inside the bar. Over all bins from −409 to 409 it reaches −6.4 dB, where a wrapped edge lands, and in the example above it is −12.6 dB over all bins and −49.7 dB in the rule's bins.

The bound depends on the carrier level, because the final rounding of r stays at 1/6 LSB² per sample while the product falls 3 dB for every dB that the carriers fall. With two 40 MHz carriers the worst error in the rule's bins is −41.2 dB at −18 dBFS and −35.4 dB at −20 dBFS (part pim_level, same record), so the 40 dB bar holds for carriers of −18 dBFS or stronger. Weaker carriers would need a larger reference scale, which this design does not have (see `Open items`_).

Segments and window
-------------------

A frame of L samples (L = FRAME_LEN) starts at a receive marker. Segment k covers frame samples 512k to 512k + 1023, for k = 0 to (L − 1024)/512, which is 1,199 segments at L = 614,400 and 79 at L = 40,960. No segment crosses a frame edge, and every sample lies in one or two segments.

The segmenter windows each sample as it arrives and keeps the windowed values of every stream in rings. It emits a segment once its last sample has arrived, as 1,024 consecutive valid cycles of windowed 36-bit samples ``{re[17:0], im[17:0]}`` of all six streams. Each engine receives its own copy of four tag bits with each sample.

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

The window is the half-sample-shifted Hann, ``w[n] = sin²(π(n + ½)/1024)``. The exact shape has no zero and ``w[n] + w[n + 512] = 1``. The quantized table is ``wq[n] = max(1, min(round(2¹⁷ w[n]), 2¹⁷ − 1))``, and a 16-bit component x16 at segment position n becomes ``x18 = rhe(x16 · wq[n], 15)``, which cannot overflow. The floor of one LSB matters only at the two end points, where ``2¹⁷ w[0] = 0.31`` would round to zero and leave the first and last samples of every frame without weight. Note that a full-scale impulse there still rounds to zero in every bin under the default schedule, because its windowed value of one LSB meets six halving stages.

A sample at frame position 512k + p (p < 512) is position p of segment k and position p + 512 of segment k − 1. The segmenter multiplies each component once, ``y = rhe(x · wq[p], 15)``, uses y in segment k and ``4x − y`` in segment k − 1. The second value equals ``rhe(x · wq[p + 512], 15)`` exactly, so the numbers are those of the formula above:

* ``wq[p] + wq[p + 512] = 2¹⁷`` for every p, because the exact halves sum to one and the floor of 1 at p = 0 faces the cap of 2¹⁷ − 1 at p = 512. Hence ``x · wq[p + 512] = 4x · 2¹⁵ − x · wq[p]``.
* 4x · 2¹⁵ is a multiple of 2¹⁶, so adding it to a value adds exactly 4x to its rhe, ties included, because the parity of the quotient does not change.
* rhe with ties to even is odd-symmetric, ``rhe(−v, 15) = −rhe(v, 15)``.

Both values lie between −131,071 and 131,067 and fit 18 bits. One MULT18X18D per stream (``g_stream[e].u_window`` in the segmenter) takes I in one cycle and Q in the next, so the samples must be at least two DSP cycles apart, as the aligner issues them. The aligner and the segmenter assert it. y goes to a first-half ring and 4x − y to a second-half ring, both addressed by the frame position modulo 1,024. Segment k reads the first-half ring at half segment k and then the second-half ring at half segment k + 1. The second-half values of a frame's first 512 samples belong to no segment and are not written. A segment starts as soon as its last sample arrives, because the last value it needs, the second-half value of that sample, is written eight cycles after the sample arrives and read 1,025 cycles after. Each stream reads its rings through its own register copy of the read address, so the streams beside the engines on both halves of the device share no read control net.

Each ring holds 1,024 × 36 bits in two DP16KD, four per stream. While a segment is emitted, its two halves and the first half of the next segment are live, and the next half segment writes both of its values, so three blocks per stream would suffice only with an address map that moves from segment to segment. One Hann ROM of 512 × 17 bits (one DP16KD) serves all six streams, whose positions are always equal.

FFT engine
----------

Each engine transforms one stream. It is a radix-2² decimation-in-frequency pipeline of ten butterfly stages (five pairs), with one complex sample per valid cycle and a stall whenever the input is not valid. The arithmetic is defined on an array ``x[0..1023]`` of windowed samples, which the engine takes from the segmenter as 36-bit words ``{re[17:0], im[17:0]}``. For pair p = 0 to 4, with ``L = 1024 >> 2p`` and ``Q = L/4``, every block b (step L) and every m = 0 to Q − 1, with ``i0 = b + m``, ``i1 = i0 + Q``, ``i2 = i0 + 2Q`` and ``i3 = i0 + 3Q``:

* BF2I, scale bit S[2p]: ``u0 = B(x[i0] + x[i2])``, ``u2 = B(x[i0] − x[i2])``, ``u1 = B(x[i1] + x[i3])``, ``u3 = B(x[i1] − x[i3])``, then ``u3 = −j·u3`` exactly, (re, im) → (im, −re).
* BF2II, scale bit S[2p+1]: ``v0 = B(u0 + u1)``, ``v1 = B(u0 − u1)``, ``v2 = B(u2 + u3)``, ``v3 = B(u2 − u3)``.
* For p < 4: ``x[i0] = v0``, ``x[i1] = T(v1, W_L^(2m))``, ``x[i2] = T(v2, W_L^m)``, ``x[i3] = T(v3, W_L^(3m))``. For p = 4 the four values are stored unrotated.

``B(z)`` takes the 19-bit sum, applies ``rhe(z, 1)`` if the stage's scale bit is set, and then ``sat(·, 18)``. The twiddle ``W_L^k = (c, d)`` has ``c = clip(round(2¹⁷ cos(2πk/L)))`` and ``d = clip(round(−2¹⁷ sin(2πk/L)))``, clipped to ±(2¹⁷ − 1), and k = 0 is multiplied like any other. ``T(z, W) = (sat(rhe(zr·c − zi·d, 17), 18), sat(rhe(zr·d + zi·c, 17), 18))``.

Output position n holds bin ``bitrev10(n)``. Output n of a segment leaves when input n + D of the stream enters, for a fixed valid-count latency D that is the same in all six engines (1,086 in the current RTL, from ``make fft-test``). The tag given with input n leaves with output n. The number of values clipped by sat in B and T over one segment is reported with that segment's last output.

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
* Each accumulator has two halves, each its own set of RAMs. The halves swap after the bin that carries the close of an rx-valid frame, and the finished half drains while the active half keeps its read and write ports. An rx-invalid frame keeps the half it was summed in, and the next frame overwrites it, so a close that follows another by less than a drain never writes into a half whose drain is owed.
* All six accumulators see close in the same cycle, because the six datapaths are in lockstep with equal latency. An assertion in the DSP core checks it, and checks that the receive and reference tags agree at every cross multiply.

Frames and windows
------------------

Frame rules
^^^^^^^^^^^

A frame starts at a good receive marker (frame start with rx_ok while the link is up). FRAME_LEN takes multiples of 512 from 40,960 to 614,400 (the default). Any other value answers with an error status and is not written, because a shorter frame cannot drain in time (see `Budgets`_) and any other length leaves samples outside the segments.

* A frame is rx-valid when every sample had rx_ok and the sample after its last is a good marker, so the marker spacing equals FRAME_LEN exactly. The last frame of a window is also rx-valid when every sample had rx_ok and the receive link is declared lost (rx_link_up low) before any other vector follows its last sample.
* A frame is ref-valid when it is rx-valid and every sample also had tx_ok.
* A frame ends abnormally when a sample inside it is bad, a marker comes early, or the link goes down. It is invalid.
* A frame whose samples are all in but whose next vector is not a good marker is also invalid (a late or bad marker, or a word with rx_ok = 0 while the link is up). A receive link loss before that vector counts the same way for every frame but the last of its window, because its window can no longer be completed.

Frame timing holds a complete frame until the next vector arrives or the receive link is declared lost, and the model does the same. A window therefore closes at the good marker after its last frame, or at a link loss that comes while its last frame is complete and waiting for that marker. The second case is needed because a receive clock stop right after a marker keeps that marker inside the receiver (see `Close and flush`_), although every sample of the window was taken. The window then closes as it would at its marker, valid with all its segments, and its alarm is due within a frame of the loss.

A vector is a good marker only while the link is up, so a link loss and a vector in the same cycle count as a loss. A loss of lock by wrong frame words reaches frame timing through the lock synchronizer, which can overtake the wrong words in the receive FIFO. The model therefore refuses a case in which the receive lock is lost within 8 slots of a wrong word that follows the last frame of a window.

Windows
^^^^^^^

A window is WINDOW_LEN consecutive frames (1 to 1,000). Windows are numbered by a 32-bit sequence that restarts at 0 after a DSP reset.

* An rx-invalid frame ends its window as invalid, and its header is marked as the window's last frame. The next window starts at the next good marker. The frame's drain is its header and its trailer alone, with the frame's counts and flags as usual. The set is never marked valid, so its sums are never read. The frame is left out of the window's counts.
* A ref-invalid frame adds P, and also the C and Q of each of its segments that had tx_ok throughout (ref_ok). These values are drained ahead of the trailer that marks the frame, so the SRAM cannot leave them out. The window's reference validity is cleared, so its C and Q sums are never used for a decision.
* Power sums and reference and cross sums keep separate counts. ``frames`` and ``segs`` count the rx-valid frames and their segments. ``ref_frames`` counts the ref-valid frames, and ``ref_segs`` the ref_ok segments of the rx-valid frames, those of a ref-invalid frame included. A valid window of n frames has ``segs = n·(L − 1024)/512 + n``.
* A change of FRAME_LEN in the committed settings ends the current window as invalid at the end of its current frame. That frame counts as an invalid frame (record word 1 bit 4), and the marker that ends it starts the next window with the new length.
* After an abandoned frame, early or late, the frame timing ignores markers in the next 2,048 vectors (at least 4,096 DSP cycles) while the flush segments leave the segmenter. The same hold follows a window closed valid at a link loss. The marker that abandons a frame by coming early starts nothing either.
* A window whose drain or decision is in flight when the DSP domain resets ends as invalid.

Close and flush
^^^^^^^^^^^^^^^

In normal running the next frame's segments push the last segment of a frame out of the FFT engines, and the close tag rides on the last sample of that segment. A frame therefore closes without waiting for anything but the next frame's data, about 25 µs after the next marker (the next frame's second segment is complete 1,536 samples after its marker, and D = 1,086 inputs push the last bin out).

The synthesizers hold the last 13 samples of the stream as look-ahead until later vectors arrive, and the receive streams and controls wait with them. In normal running the next samples push them out, which adds 13 samples to the time above. When the receive link goes down, the aligner's 16 zero vectors push them out, so a frame that was complete before the loss reaches the segmenter whole and closes with all its segments (review case A3). The zero vectors carry rx_ok = 0, so they end any frame in progress and add nothing. They cover the look-ahead of 13 samples with 3 to spare, so a synthesizer may hold at most 16 samples that only a later vector moves on.

A clock stop leaves exactly one word in the receiver, the last sample sent, with 1 to 4 of its bits in the IDDRX2F (`Link format`_). Every earlier word is in the FIFO before the loss is declared 2 µs later. tb_link checks this after stops 0, 1, 2, 3 and 8 samples after a marker at all eight bit offsets and at ±100 ppm (make link-test-pass, working tree after 270a9b1). The model drops that one word and appends the zero vectors after the word before it. For a receive link lost d samples after a marker, so that the marker and d − 1 samples after it are sent, this gives:

* d of 2 or more: the marker is delivered, and the frame before it closes valid with all its segments, joined or not (cases rxdrop8 and rxdrop12 unjoined, and a joined drop at 2 samples in ``runs/link_stop_tail.md``).
* d = 1: the marker is the last sample sent and stays in the IDDRX2F, because delivering it would mean deciding a frame word on part of its bits, which the lock rules do not allow. Frame timing sees the link loss while the frame before the marker is complete, so that frame closes valid with all its segments if it is the last of its window (case rxdrop1), and invalid with its window otherwise.
* d = 0: no marker was sent, and the last sample of the frame before it stays in the IDDRX2F, so that frame is one sample short and closes invalid.

When a frame ends abnormally the segmenter emits a flush segment of 1,024 zero samples with seg_ok = 0, ref_ok = 0 and close on its last sample, followed by ⌈D/1024⌉ zero segments without close (two for D = 1,086) that push it out of the FFT engines. When a frame's samples are all in but the marker is late, only the push segments are emitted, because the frame's own last segment already carries close. A link loss while a complete frame waits for its marker emits the same push segments, whether the frame closes valid or invalid, so a valid frame keeps exactly its own segments. The segmenter then waits for the next good marker. Zero segments carry seg_ok = 0 and add nothing.

Drain stream
^^^^^^^^^^^^

After each close the drain sequencer sends one frame to the SRAM controller through a register slice and a 68-bit asynchronous FIFO, each entry ``{kind[3:0], payload[63:0]}``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Payload
   * - 1 header
     - [63:32] window sequence number, [31:22] frame index in the window, [21] first frame of window, [20] last frame of window, [19] bank, [18:0] zero.
   * - 2 value (× 14,336, none for an rx-invalid frame)
     - One 54-bit sum, sign-extended to 64 bits. Natural bin k = 0 to 1,023 (RAM address bitrev10(k)), and per bin v = 0 to 13 in the order A0.P, A0.Cr, A0.Ci, A1.P, A1.Cr, A1.Ci, B0.P, B0.Cr, B0.Ci, B1.P, B1.Cr, B1.Ci, RA.Q, RB.Q.
   * - 3 trailer
     - [0] rx-valid, [1] ref-valid, [12:2] receive segments added, [23:13] reference segments added, [39:24] FFT saturations (sum of six engines, saturating 16-bit), [55:40] synthesizer saturations (saturating 16-bit), [56] drain overrun seen, [63:57] zero.

Window sums in SRAM are 56 bits and saturating (P unsigned, C and Q as signed values). The first frame of a window writes, later frames read, add and write. A window set becomes valid only when the trailer of its last frame arrives complete. A reset on either side, a missing trailer or an invalid frame marks it invalid. Three sets rotate, and a window never sums into the locked set or the newest valid one. The layout, the window record and the collision rules are in the SRAM controller note. The controller streams the final totals of a closing window to the detectors as it writes them.

Settings and commit
-------------------

The settings that shape a window are double-buffered: FRAME_LEN, WINDOW_LEN, FFT_SCHEDULE, SKEW_WINDOW, the band product, NCO and reference delay, SNAPSHOT_STREAM, and the detector settings of both bands (ranges, floor mode, floor and thresholds). The host writes a pending set in the register file, then writes CONTROL.commit.

* The commit copies the whole pending set into a transfer register and flips a request toggle. The DSP domain takes the transfer register into its committed copy when the synchronized toggle differs from its acknowledge, and returns the acknowledge. The commit is outstanding until the acknowledge is back in the host domain (a few cycles of each clock).
* While a commit is outstanding, a write to a pending register or another commit answers with a busy error and changes nothing. A commit while the DSP domain is in reset answers with an error.
* At the first receive marker that starts a window after the copy, frame timing loads the committed copy into the settings bank of that window, which is the window parity. The bank's registers sit beside their users all over the device, so frame timing decides the start on the marker and loads the bank one cycle later from a registered strobe, with the copy of the decision cycle. Its outputs leave two cycles after its input, and the marker's sample reaches the synthesizers with its bank already loaded. The bank bit travels with every sample, segment and drain of the window, so the FFT engines pick their schedule and the detectors their settings from the closing window's own bank while the next window already runs on the other.
* A commit reaches either the window start that its copy precedes or, if it arrives later, the next window start. The host cannot tell which in advance. The window record holds only the window's settings bank, so the host cannot yet read back which commit a window ran with (see `Open items`_).
* A newer commit that reaches the DSP copy before the older one has loaded replaces it. A window never mixes two commits, because a commit moves the whole set.
* The committed copy in the DSP domain keeps its value through a DSP reset and a host reset, and starts from the defaults at configuration. A host reset returns only the pending set to its defaults.

The DSP domain keeps the settings of the two windows in flight in the two banks, and the model follows the same load rule.

Detectors
---------

Each band has a noise-rise tracker and a PIM detector, fed with the final totals of a closing window as the SRAM controller writes them, and deciding with the settings of that window's bank. Only the bin ranges are copied when the window's totals begin. The other settings are read from the bank until the decision, which is safe because the bank is loaded again only when the window after next begins, at least one frame after the last total, and the decision takes at most about 1,340 dsp_clk cycles. The exact fixed-point arithmetic, both noise-rise ranges with their enables and the tracked floor included, is in the detector note, and the model follows it.

The SRAM controller that drives the totals is placed apart from the detectors, so every totals input enters a register before any logic. The detector then captures each value by its role and tests REF_RANGE only on the band's reference value, which starts the two coherence lanes. This relies on the drain order: the 14 values of a bin arrive in order with one bin index, and a band's last cross sum comes at least two values (three dsp_clk cycles at the drain's fastest rate) before its reference value, so it is captured before the lanes take it. A simulation assertion in ``band_detector`` checks the second point.

Bin ranges
^^^^^^^^^^

Bin ranges are signed indices b from −512 to 511, with natural bin ``k = b mod 1024`` and a frequency of b × 60 kHz from the band centre. Each band is centred on bin 0, so a range from low to high (low ≤ high) is one contiguous piece of the band. A 45 MHz band, for example, is the single range −375 to 375.

Noise rise
^^^^^^^^^^

The tracker sums the receive power P of both branches of the band over the union of its two noise-rise ranges (each with its own enable). It divides by twice the window's receive segments to get the band power per segment and branch, and divides that by the floor to get the noise-rise ratio, held as a 32-bit Q16 value. The alarm fires when the window is rx-valid, a floor exists, and the ratio reaches NR_THRESHOLD (default 3 dB, Q16 130,762).

* Floor mode 0 (default) uses the programmed FLOOR, band power per segment and branch with 8 fractional bits. A floor of 0 disables the alarm.
* Floor mode 1 tracks the floor as the smallest band power per segment and branch over the last FLOOR_TRACK valid windows of the band (1 to 1,024, default 64). Until one valid window has been seen there is no floor and no alarm.

A valid window here is an rx-valid window with at least one segment. Every such window enters the tracked list after its own decision, whatever its floor mode, so the window being decided never takes part in its own floor. The list holds the last 1,024 entries and is emptied by a DSP reset. Invalid windows are decided on the list as it stands and do not enter it.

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

One sequencer issues every access, one per cycle, and groups them by direction. Writes go snapshot, window record, drain. Reads go host, drain. The direction changes only when the current one has no request, with one idle cycle between, because a read followed at once by a write would drive the data bus from both ends. The snapshot waits in its FIFO, the drain waits through its ready signal, and a host read waits at most one write burst, except behind the drain of a window's first frame, which only writes. There it waits until that drain's writes end, about 0.2 ms without a capture (28,672 writes at 150 MHz). A host read is one word per handshake between eth_tx_clk and sram_clk.

The snapshot is one-shot and its capture logic runs in the DSP domain. CONTROL.arm arms it. The first trigger after arming (a detector alarm of either band, or CONTROL.trigger) starts the capture at the next frame start, that is a marker that frame timing accepts, and the frame of the stream selected by SNAPSHOT_STREAM (A0, A1, B0, B1, RA, RB) is written up to the next frame start or 614,400 words, each word ``{tag[3:0], I, Q}`` with tag[0] frame start, tag[1] rx_ok, tag[2] tx_ok and tag[3] on the last word. The snapshot is then held until the host arms it again. An arm while the capture waits for its frame start or runs is ignored. Triggers that arrive while the snapshot is waiting, capturing, held or not armed are ignored and counted. When both bands alarm on one window, one capture starts, and whether the second alarm counts as an ignored trigger is free. The captured frame is reported by its number, the count of frame starts since the DSP reset with the first frame as 0. Because there is no frame buffer, an alarm captures the frame after the one that raised it, so the alarm must arrive before the next frame start. It does at every length that may be armed, as shown below.

Arming is refused while the FRAME_LEN of the last accepted commit is below 87,040 samples. A frame of L samples lasts 2.441·L SRAM cycles. With a snapshot it brings L snapshot writes, 0.047·L reads for a host that reads every sum once per 10 ms, and a drain of 57,344 accesses, and

(1.047·L + 57,344) / 2.441·L ≤ 70 %

holds from L = 86,662 on, so from 87,040 among the legal lengths (69.9 %, where 86,528 gives 70.04 %). An arm below it answers err, and then no bit of that CONTROL write acts. The register file checks the committed length because the host knows it exactly. A pending length may never run, and the length of the running window changes at a window start that the host cannot time. The committed length survives a host reset, as the DSP domain's copy does. A window that still runs an older, shorter length when the arm arrives, or a shorter length committed after the arm, is not refused, and a capture in it can make the drain overrun (review case R5, `Open items`_). The host therefore arms only once a window of the committed length has started, at most one frame of the old length after STATUS[0] clears.

While a snapshot runs, the drain gets the 1.394·L cycles per frame that the snapshot and the readout leave, which is 85.7 M cycles per second whatever L is. A drain of D cycles then takes D / 85.7 M/s, 0.71 ms for the 60,945 cycles of the budget and 0.75 ms for the SRAM controller note's worst case of 64,529, provided that D ≤ 1.394·L, that is L ≥ 46,266. The alarm of a window reaches the host after its closing marker at

t(L) = 25 µs (close) + D / 85.7 M/s + 20 µs (decision) + 13.3 µs (event behind one queued datagram) = 0.77 to 0.81 ms,

which is 47,300 to 49,900 samples, 54 to 57 % of an 87,040-sample frame and 8 % of a default frame. The trigger reaches the capture 13.3 µs earlier. Without a snapshot the bound is 0.58 ms (`Budgets`_). For L below D / 1.394 the drains would fall behind by D − 1.394·L cycles every frame and the latency would grow by that much per frame until a drain overran.

Host port
---------

The host port runs RGMII at 1000 Mb/s full duplex with the PHY's internal delays on both directions, answers ARP for its address, and carries a request and response protocol (version 2, with sessions) over UDP onto the register bus. It also serves block reads of window sums, window records, the snapshot and the detector history, sends event datagrams for alarms and completed windows, and drives the PHY's management interface. The formats, the register map and the protocol's rules are in the interface note. The history block read (region 3) is served from the detectors' read port without an SRAM access, across the crossing described in the clock and reset note.

The host port sits at the top edge of the device, and the register file and the SRAM controller's status block lie far from it, so the top level registers the register bus once in each direction. A register file access then takes five eth_tx_clk cycles from request to acknowledge, because the register file also passes it through request, check and write stages before any settings register is touched, and an SRAM status access takes three. A block read goes to the block reader, which checks the set lock, the held snapshot or the history's ready level once at the start. It turns a sums, record or snapshot request into single-word SRAM host reads, with one register stage each way between it and the SRAM controller, and reads a history request one entry a cycle from the detectors. The receive side (eth_rx_clk) only captures frames and checks the FCS, and all parsing runs on eth_tx_clk. The port holds one request at a time, and a request that arrives while the previous one is still being handled is dropped, which the host's resend covers like any loss.

Each accepted MDIO_COMMAND write sends one clause 22 frame on MDC and MDIO, with MDC at eth_tx_clk / 64 (1.953 MHz) only while the frame runs. The design sends no management frame of its own, and the host reaches the PHY only over a working Ethernet link, so the PHY's straps must give 1000BASE-T full duplex with its internal RGMII delays from reset. A host-domain reset cuts a running frame, and it also resets the PHY through eth_rst_n.

The protocol is model-checked with rumur (``murphi/host_protocol.m``, ``make docs-model`` and ``make docs-model-large``, record in ``runs/murphi_host.md``). Version 1 was checked before any of its RTL was written, and the model now covers version 2. It has one host, the device's request handler with its session, last executed number and stored response, a network that loses, duplicates and reorders datagrams in both directions, host-domain resets between requests, and configurations, which bring the reset count back to 1 and the session, the registers and the replay state to their defaults. It checks that no request executes twice, that no request sent before a reset or a configuration executes after it, that a request executes only while it is the host's outstanding one, that none executes on registers that have returned to their defaults since the host wrote them, that every response the host accepts answers its own request or its own OPEN, and that the host can always finish. The rules it settled, which the interface note states with their check order, are these:

* Every host-domain reset and every configuration clear the session, the last executed number and the stored response. A READ, WRITE or BLOCK_READ executes only in the open session, so one sent before a reset or a configuration is refused as NO_SESSION whatever its count and sequence number. The reset count alone cannot do this, because it starts again at 1 after every configuration (review case A5).
* A READ, WRITE or BLOCK_READ executes only if its session and reset count are the device's and its sequence number is one more than the last executed one. An OPEN with a session number other than the device's executes whatever its sequence number. A request that repeats the last executed one (number, operation, address, data and source) gets the stored response again, marked as a replay, and is not executed again. Every other request is refused without any effect, and a refusal is not stored.
* Every response echoes the request's reset count, sequence number, operation and address, and every response to an OPEN carries its session number. The host accepts only a response that matches its outstanding request. Without the session number, a late copy of the refusal of an older OPEN can answer a newer one (run record, counterexample 3).
* After the OK of an OPEN, and after NO_SESSION, the host waits one datagram lifetime of its network (2 s assumed for a local segment) before its next sequenced request. Without the wait, a copy of an OPEN still in flight can reopen its session after a configuration, and the host's next request then executes on registers at their defaults (counterexample 2).
* A STALE refusal of an OPEN is not final, because a configuration can bring the count back and let a copy of that OPEN execute. The host therefore never uses a refused session number again (counterexample 1).
* QUERY has no check and changes nothing, so a host that starts, or has lost its place, learns the count and the last executed number without side effects.
* The host keeps at most one sequenced request outstanding, OPEN included.

The model leaves out a reset in the middle of one request, block-read data, events, MDIO, two hosts, and three copies of one datagram in flight in one direction. A host that restarts its own software must keep the session numbers it has used, as the interface note asks.

Clocks
------

The ten clocks with their sources, networks and users, the reset of each domain, and every clock crossing with its bound and its routed check are in the clock and reset note (``doc/clocks_resets.rst``). The subsections below give the timing of the external interfaces and two limits of the timing tool.

Interface timing
^^^^^^^^^^^^^^^^

Each external interface has a budget at the FPGA pins. A figure marked (a) is assumed. It stands for a data sheet of the FPGA, the SRAM, the PHY or the board, none of which is part of this work, and must be replaced by the real figure. The SRAM figures are those of the testbench's SRAM and board models. A figure marked (n) is read from nextpnr's post-route reports of run 8 (``runs/pnr_full_size.md``, commit 365c468, ``make full-pnr``, the log and ``report.json`` of seeds 1 to 4).

A figure marked (d) is the speed grade 8 figure of an I/O cell, I/O buffer or fabric flip-flop in the Project Trellis timing database, speed_8/cells.json, under the entry named beside it. The file is the one installed with the flow's tools (Project Trellis 1.4-12-ge821bcb, as ecppack reports it), and the figures were read from it with Python, not by a make target. These are the database's figures for speed grade 8, not data-sheet or measured figures. The database keys a buffer's delay on its I/O type alone, so the drive strength, slew rate and load of a pin do not enter it, and it gives no insertion delay for any clock network. Every clock insertion delay below therefore stays assumed. The database gives each delay as minimum, typical and maximum. Where data and clock pass the same kind of cell or buffer, both are read from the same column, because they sit on one die at one voltage and temperature, and the worst column is used. Mixing columns would move a comparison by up to 0.05 through the input buffers and 0.37 through the LVCMOS33 output buffers.

nextpnr 0.11 reports only the fabric part of a path to or from a pin (clock-to-q and routing), and only the worst such path of each clock. It has no model of the I/O buffers or of the insertion delay of a clock network, it reports no shortest path, and the LPF carries no input or output timing constraint. No margin below is checked by the flow, and each budget says which of its figures the flow cannot see. Figures and margins are in nanoseconds.

Sample links. Both links are captured by IDDRX2F in the pins' IOLOGIC on the link's own edge clock, with the clock centred in each bit at 491.52 Mb/s.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - half a unit interval on each side of the clock edge
     - 1.017
     - link format
   * - transmitter skew, data against clock
     - ±0.15
     - (a)
   * - board skew of any lane against its clock at the pins, which keeps the lanes of a link within 0.25 UI
     - ±0.255
     - (a), board budget
   * - jitter of data against clock
     - ±0.05
     - (a)
   * - LVDS input buffer, pad to PADDI, data and clock pins alike
     - 0.437
     - (d), PIO:IOTYPE=LVDS
   * - IDDRX2F setup and hold at its data input against ECLK
     - 0.284, 0.098
     - (d), IOLOGIC:MODE=IDDRX2F
   * - insertion delay t_e of the edge clock from its input buffer through ECLKSYNCB to the IDDRX2F cells
     - t_e
     - (a), not reported

The input buffers of data and clock are equal and drop out. The setup margin is 1.017 − 0.15 − 0.255 − 0.05 − 0.284 + t_e = 0.28 + t_e and the hold margin 1.017 − 0.15 − 0.255 − 0.05 − 0.098 − t_e = 0.46 − t_e. Setup closes by at least 0.28 whatever t_e is, while hold closes only if t_e stays below 0.46. The RTL places no delay cell on the data inputs, and nextpnr reports neither the path from a data pin into its IDDRX2F nor t_e, so the flow cannot see where the sampling point lands in the bit. The fabric behind the capture meets its clock on every seed of run 8, rx_sclk at 162.28 to 196.31 MHz and tx_sclk at 200.16 to 212.99 MHz (n), against 122.88 MHz.

SRAM address, control and write data. Every address, byte-write, control, write-data and output-enable register of ``rtl/sram/sram_phy.sv`` is placed in the IOLOGIC of its own pin, 99 registers in 63 cells: 20 address, 4 byte-write, sram_we_n, sram_ce_n and sram_oe_n, and an output and a tristate register for each of the 36 data pins (``make pack``, working tree after 365c468). sram_bw_n and sram_we_n are separate registers. sram_adv_n and sram_cke_n are held low and have no register. The SRAM clock leaves an ODDRX1F in the IOLOGIC of its pin with D0 = 0 and D1 = 1, so its rising edge is launched half a period (3.333 ns) after the edge that launched the address and data.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - OREG clock to IOLDO, every address, byte-write, control and write-data pin
     - 1.018
     - (d), IOLOGIC:MODE=OREG
   * - TSREG clock to IOLTO, the driver enable of each data pin
     - 0.763
     - (d), IOLOGIC:MODE=TSREG
   * - ODDRX1F clock to IOLDO, sram_clk
     - 0.739 to 0.743
     - (d), IOLOGIC:MODE=ODDRX1F
   * - LVCMOS33 output buffer, PADDO to pad, every SRAM output
     - 1.819 to 2.193
     - (d), PIO:IOTYPE=LVCMOS33
   * - LVCMOS33 driver enable, PADDT to pad
     - 2.113 to 2.542
     - (d), PIO:IOTYPE=LVCMOS33
   * - skew of the launching edge between the IOLOGIC cells, with the difference between output buffers of one type
     - ±0.3
     - (a)
   * - traces, data minus clock: bank 6 0.8 − 0.8, bank 4 1.3 − 0.8
     - 0, +0.5
     - (a)
   * - SRAM setup and hold
     - 1.5, 0.5
     - (a)

The output buffers of one column are equal and drop out, but OREG has a longer clock-to-out than the ODDRX1F of the clock. A registered output therefore takes 0.275 to 0.279 longer from its launching edge to its pin than the forwarded clock takes from its own, and the driver of a data pin turning on through TSREG takes 0.318 to 0.369 longer. The setup margin is 3.333 − 0.3 − 0.5 − 1.5 − 0.279 = 0.75 at a bank 4 pin (1.25 in bank 6). The first word of a write after a read reaches its bank 6 data pins as their drivers turn on, with a setup margin of 3.333 − 0.3 − 1.5 − 0.369 = 1.16. The hold margin is 3.333 − 0.3 − 0.5 + 0.275 = 2.81 in bank 6 (3.31 in bank 4). The flow cannot check these figures, because nextpnr 0.11 reports no path out of an IOLOGIC cell. In its report of the routed ``io_top`` (``make pins-pack``, working tree, seed 1), whose SRAM outputs all leave IOLOGIC registers, sram_pll_clk has no path to a pin at all, while the path into the IOLOGIC of sram_a[0] is timed with a setup of 0.10 ns. The database gives 0.113 for that input of OREG and 0.155 for the input of TSREG, so a slack that nextpnr reports into a tristate register can be up to 0.055 too high. A trial route of the whole design (``make pnr``, working tree, seed 1) likewise reports no path from sram_pll_clk to a pin. The delay from the SRAM engine to a pin, which reached 4.79 ns (n) from a fabric register in run 8 and missed setup by 3.36 ns, now lies before the pin register, where nextpnr times it against sram_clk. A forwarded clock in phase with the data would leave a hold margin of 0.275 − 0.3 − 0.5 = −0.53 in bank 6 with these figures, which is why the clock leaves half a period late. The SRAM controller note fixes that phase.

SRAM read data. The SRAM returns its clock on sram_fb_clk over a trace matched to the data traces, and the read data is captured on that clock in fabric flip-flops, because an IOLOGIC has one clock (pin plan, Cells at the pins).

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - SRAM clock to data valid, longest
     - 3.4
     - (a)
   * - SRAM data hold after its clock, shortest
     - 1.5
     - (a)
   * - residual skew of the feedback trace against the data traces
     - ±0.3
     - (a)
   * - LVCMOS33 input buffer, pad to PADDI, data and sram_fb_clk pins alike
     - 0.921 to 0.970
     - (d), PIO:IOTYPE=LVCMOS33
   * - data pin to capture flip-flop, routing, longest
     - 3.25
     - (n), seed 3 (3.05, 3.04 and 2.82 on seeds 1, 2 and 4)
   * - data pin to capture flip-flop, shortest
     - 0
     - (a), not reported
   * - capture flip-flop setup and hold
     - 0, 0.232
     - (d), SLOGICB
   * - insertion delay t_g of sram_fb_clk from its input buffer through the global network to the capture flip-flops
     - t_g
     - (a), not reported

At the pins the word of one SRAM edge is valid from 3.4 + 0.3 after a feedback edge until 1.5 − 0.3 after the next one, which leaves 2.97 before and 1.20 after the capturing edge. The input buffers of data and clock drop out. The setup margin is 2.97 − 3.25 − 0 + t_g = t_g − 0.28 and the hold margin 1.20 + 0 − 0.232 − t_g = 0.97 − t_g. Both are positive only while t_g lies between 0.28 and 0.97, and nextpnr reports neither t_g nor the shortest data path, so the read path is unchecked. The latency calibration after each SRAM reset finds the read latency in whole cycles and cannot correct a skew between bits. The capture domain meets its clock on every seed of run 8 (258.80 to 274.73 MHz (n), against 150 MHz).

RGMII receive. The PHY delays RXC internally, and the receive pins are captured by IDDRX1F in their IOLOGIC on eth_rxc, which reaches them through a global network.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - PHY setup and hold at the FPGA pins, with its internal receive delay
     - 1.0, 1.0
     - (a), the RGMII 2.0 figures for a PHY with internal delay
   * - LVCMOS25 input buffer, pad to PADDI, data and eth_rxc pins alike
     - 0.826 to 0.876
     - (d), PIO:IOTYPE=LVCMOS25
   * - IDDRX1F setup and hold at its data input
     - 0.305, 0.197
     - (d), IOLOGIC:MODE=IDDRX1F
   * - insertion delay t_r of eth_rxc from its input buffer at PCLKT0_0 through the global network to the IDDRX1F cells
     - t_r
     - (a), not reported

The input buffers drop out. The setup margin is 1.0 − 0.305 + t_r = 0.70 + t_r and the hold margin 1.0 − 0.197 − t_r = 0.80 − t_r, so setup closes whatever t_r is, and hold closes only while t_r stays below 0.80. No delay cell compensates t_r, nextpnr does not report it, and the flow cannot check it. The fabric behind the capture meets eth_rxc on every seed of run 8 (193.35 to 200.68 MHz (n), against 125 MHz).

RGMII transmit. TXC and the data leave ODDRX1F cells in the IOLOGIC of bank 0 pins, edge-aligned (TXC rises with the first nibble of each byte), and the PHY adds its internal transmit delay.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - ODDRX1F clock to IOLDO, TXC and data alike
     - 0.739 to 0.743
     - (d), IOLOGIC:MODE=ODDRX1F
   * - LVCMOS25 output buffer, PADDO to pad
     - 1.736 to 1.766
     - (d), PIO:IOTYPE=LVCMOS25
   * - skew of any data pin against eth_txc at the FPGA pins, from the global clock's skew to the six cells and the difference between output buffers of one type
     - ±0.3
     - (a)
   * - limit at the transmitter when the PHY adds the delay (TskewT)
     - ±0.5
     - (a), RGMII 2.0

TXC and the data pass the same cell and buffer, whose delays drop out, so the margin is 0.5 − 0.3 = 0.2 with data early (setup side) and late (hold side). nextpnr reports no path through these cells. The registers that feed them are timed on eth_tx_clk, which missed 125 MHz on seeds 1 and 3 of run 8 (106.32 and 123.89 MHz (n)) on paths inside the host domain.

MDC and MDIO. MDC is eth_tx_clk / 64, 256 ns low and 256 ns high. The device changes MDIO in the eth_tx_clk cycle in which MDC falls, and samples it through two flops at the eth_tx_clk edge that raises MDC. Runs 9 and 10 route these registers, and nextpnr reports no delay from them to the pins.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Value
     - Source
   * - register to pin, MDC and MDIO, fabric
     - up to 4
     - (a), against 3.19 for the worst eth_tx_clk output path of run 8 (n, seed 4)
   * - MDIO pin to the first synchronizer flop
     - up to 8
     - (a), against 6.99 for the worst input path into eth_tx_clk of run 8 (n, seed 4)
   * - LVCMOS25 output buffer, PADDO to pad
     - 1.736 to 1.766
     - (d), PIO:IOTYPE=LVCMOS25
   * - LVCMOS25 driver enable, PADDT to pad
     - 1.747 to 1.940
     - (d), PIO:IOTYPE=LVCMOS25
   * - LVCMOS25 input buffer, pad to PADDI
     - 0.826 to 0.876
     - (d), PIO:IOTYPE=LVCMOS25
   * - output buffers, difference between pins
     - ±0.3
     - (a)
   * - board trace, each way
     - up to 1
     - (a)
   * - PHY setup and hold of MDIO at the MDC rising edge
     - 10, 10
     - (a), IEEE 802.3 clause 22
   * - PHY output delay after the MDC rising edge
     - 0 to 300
     - (a), IEEE 802.3 clause 22
   * - fabric flip-flop clock to Q
     - 0.328 to 0.395
     - (d), SLOGICB
   * - synchronizer flop setup and hold
     - 0, 0.232
     - (d), SLOGICB

Writing, MDC and MDIO reach the PHY within 4 + 0.3 + 1 = 5.3 of each other. When the MDIO driver turns on, its enable is up to 0.17 slower than a data change in the same column, so setup and hold margins are each at least 256 − 5.3 − 0.17 − 10 = 240.5. Reading, the PHY's data for a bit reaches the first flop at most 4 + 1.766 + 1 + 300 + 1 + 0.876 + 8 = 316.64 after the MDC edge that asked for it leaves its register, and the flop samples 512 later, a setup margin of 512 − 316.64 − 0 = 195.36. The hold margin rests on order rather than delay. The flop samples on the same edge that raises MDC, so the PHY's next value cannot arrive before MDC's clock-to-q, the MDC output buffer and the MDIO input buffer have passed, at least 0.328 + 1.736 + 0.826 = 2.89. The margin is at least 2.89 − 0.232 = 2.66, less the skew of eth_tx_clk between the two registers (`Hold`_). The flow reports no shortest path, so this lower bound is the only figure for it.

Hold
^^^^

nextpnr-ecp5 0.11 times a clock on a global network without any clock network delay, so for such a clock its hold check only compares the shortest register-to-register delay with the flip-flop hold time. It also applies the delay between two clocks related through fabric logic with the wrong sign, and counts only the cells of that path (``runs/hold_check.md``, ``make hold-probe``). We therefore derive no clock in fabric logic. ``scripts/flow/timing_summary.py`` reads a seed's hold result as clean only from a complete post-route report with no hold section, no pair of related clocks and only global clocks, and reports anything else as missed or not read. Whether the skew of the global network stays below the shortest register-to-register delay is not checked by any tool of the flow (see `Open items`_).

Multiplier registers
^^^^^^^^^^^^^^^^^^^^

Every multiplier runs on dsp_clk with its input and output registers inside the MULT18X18D. In the present RTL the FFT rotators and the Welch accumulators (124 blocks) also use its pipeline register, so the product takes two cycles inside the block. The other 26 (window, carrier squares, synthesizers and detectors) have no pipeline register, and the whole 18 × 18 product must form between the input and output registers within one 8 ns cycle. nextpnr 0.11 times the paths into the input registers and out of the output register from its figures for the block. The paths between the block's own registers are not in the netlist, and it does not time them.

We derive those paths from the block's entries in the Project Trellis timing database, speed_8/cells.json, read as described under `Interface timing`_. The database times each register mode only at the block's pins, and it has no entry for a path between two internal registers. An internal path is therefore taken as the sum of two entries that both contain it, less the unregistered path from A or B to P that both of them also contain. SIGNEDA and SIGNEDB are constants in this design, and their paths are shorter than those of A and B in every entry.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Entry
     - Figure
     - Minimum, typical, maximum
   * - MULT18X18D:REGS=NONE
     - A or B to P
     - 2.331, 2.698, 3.066
   * - MULT18X18D:REGS=INPUT
     - CLK0 to P
     - 2.310, 2.677, 3.045
   * - MULT18X18D:REGS=PIPELINE
     - setup of A or B
     - 1.838, 1.911, 1.985
   * - MULT18X18D:REGS=PIPELINE
     - CLK0 to P
     - 1.082, 1.097, 1.113
   * - MULT18X18D:REGS=OUTPUT
     - setup of A or B
     - 2.363, 2.499, 2.635

.. list-table::
   :header-rows: 1
   :widths: 20 8 32 10 10 10 10

   * - Internal path
     - Blocks
     - Arithmetic
     - Estimate
     - Bound
     - Margin at 8 ns
     - Margin at 6.67 ns
   * - input to pipeline register
     - 124
     - PIPELINE setup + INPUT CLK0 to P − NONE
     - 1.964
     - 5.030
     - 2.970
     - 1.637
   * - pipeline to output register
     - 124
     - PIPELINE CLK0 to P + OUTPUT setup − NONE
     - 1.114
     - 3.748
     - 4.252
     - 2.919
   * - input to output register
     - 26
     - INPUT CLK0 to P + OUTPUT setup − NONE
     - 2.614
     - 5.680
     - 2.320
     - 0.987

The estimate is the worst of the three columns, each worked on its own, and it holds only if a bypassed register adds the same delay in every mode. The columns do not bear that out. The pipeline register's own clock-to-out and setup, the sum of the first two estimates less the third, come to 0.59 ns in the minimum column and 0.03 ns in the maximum one. We therefore take the margins on the bound, which is the sum of the two entries at their maximum without the subtraction and needs only that no part of the block has a negative delay. Every internal path closes at dsp_clk's 8 ns with at least 2.32 ns to spare, the least on the 26 blocks without a pipeline register, and would still close at sram_clk's 6.67 ns with 0.99 ns. The database gives no hold figure and no clock skew for these paths, so their hold is not derived. These are the database's figures for speed grade 8, not the data sheet's sysDSP rating or a measurement, and that rating is not recorded here (see `Open items`_).

Resets
------

Each clock domain has its own reset synchronizer, asserted asynchronously from rst_n and, for the PLL domains, from PLL lock (for the link domains, from their clock monitor), and released on two edges of its own clock. The clock and reset note (``doc/clocks_resets.rst``) lists every reset with its source, gives the order in which the domains leave reset after configuration, and states what a reset of each domain alone does. No port accepts a transfer while the logic behind it is in reset: a FIFO takes no word while its other side is closed, the register bus answers an access whose target logic is in reset with an error and changes nothing, the host port drops requests, and a block read answers RESET.

The host reset count has no reset. It takes its zero from the configuration and steps on every release of the host-domain reset, the power-up release included, so the first count the host sees is 1. Every host-domain reset and every configuration also clear the session, the last executed sequence number and the stored response. STATUS[8] then reads 0, and every READ, WRITE and BLOCK_READ is refused as NO_SESSION until the host opens a new session with OPEN. A request sent before the reset, or a copy of it, therefore never executes after it, even when a configuration has brought the count back to 1 (review case A5). A host-domain reset also cuts a running MDIO frame and holds the PHY in reset through eth_rst_n for as long as it lasts.

Budgets
-------

Every figure below is arithmetic from the rates and formats above. The measured ones named in the targets (SRAM busy fraction, readout rate, alarm time) come from the full-length top-level run (``make tb-run-full-length``, ``runs/full_length_sim.md``).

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
   * - Shortest frame that may be armed for a snapshot
     - (1.047·L + 57,344) / 2.441·L with snapshot, readout per 10 ms and drain (`SRAM use`_)
     - 87,040 samples, 69.9 %
     - 70 %, CONTROL.arm refused below
   * - Host readout, every spectrum every frame
     - 70 datagrams of up to 206 sums: 14,336 × 7 B + 70 × 90 B overhead, per 10 ms
     - 85.3 Mb/s
     - 100 Mb/s
   * - Alarm latency
     - close 25 µs + drain beside a capture 753 µs (64,529 cycles at 85.7 M/s, `SRAM use`_) + decision allowance 20 µs + one queued datagram 12.3 µs + event 1 µs
     - 0.81 ms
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

* The drain of a frame that is not the first of its window reads, adds and writes both words of all 14,336 values, and the bus turnarounds between its read and write bursts add 3,584 idle cycles (SRAM controller note). Without a snapshot it takes 0.41 ms, 61% of the shortest frame. With a snapshot running it takes 0.688 ms, which does not fit the 0.667 ms of a 40,960-sample frame. A drain and a snapshot together fit only frames of 42,496 samples or more, and a drain, a snapshot and a readout of every sum every frame only frames of 102,400 or more. Arming is refused below 87,040 samples (`SRAM use`_), so a snapshot overlaps such a drain only when a shorter length is committed after the arm. The overrun is then detected, flagged in the trailer and ERROR.drain_overrun, and ends the window invalid.
* The detectors take a window's start and end only between decisions, and a decision may trail the window's last value by up to 136 µs. The drain sequencer therefore starts the next drain 24,576 DSP cycles (196.6 µs) after the trailer of a window's last frame and 2,048 cycles (16.4 µs) after that of an rx-invalid frame. A simulation assertion in each band detector fails on a start or end that meets a decision. Between two valid windows the pause ends within 0.65 ms of the first window's close, before the next close at the shortest frame, so it delays no drain in normal running.
* The drain of an rx-invalid frame is two drain words, and in the SRAM one status write and 17 record writes. After an abandoned frame, a late marker or a link loss, the frame's flush segment or its last segment and then two push segments pass the FFT engines ahead of the next frame's flush segment, each in 1,024 cycles, so the next rx-invalid close comes at least 3,072 DSP cycles later (`Close and flush`_). Only a frame ended by a FRAME_LEN change has no hold after it, and an early marker may then end the next frame a segment (1,024 cycles) later. Such a frame has all its samples, so it closes at least a frame after the close before it. In any stretch of T DSP cycles at most T / 3,072 + 2 rx-invalid frames therefore close.
* No queued frame starts its drain during the drain of a window's last frame or the pause after it. The longest such drain is 64,529 SRAM cycles (SRAM controller note) beside a capture while the host reads at its highest rate. A host read takes more than 140 ns (11 cycles of read latency, two round trips through the synchronizers and a register stage each way) and at most five SRAM cycles (the read and two changes of direction), so the host takes at most 35.7 M cycles/s and the capture 61.44 M/s. The drain then takes 1.22 ms, and with the pause 1.42 ms or 177,200 DSP cycles, in which at most 59 rx-invalid frames close. Without a capture the drain takes 0.56 ms and at most 33 frames close. The drain sequencer holds 64 closed frames, so no close is dropped.
* After the pause each waiting rx-invalid frame leaves within 2,053 cycles, faster than they can arrive, so the queue empties within 0.97 ms (0.54 ms without a capture). A valid frame after a burst of them closes at least a frame after the last one, 87,040 samples with a capture armed and 40,960 without, so its drain starts at its close and the budgets above hold after any burst of abandoned frames or link losses.
* Only the frame whose drain was overtaken is spoiled. Its trailer clears rx-valid and ref-valid and sets the overrun bit, so the SRAM controller closes the window at that trailer with record status bits 4 and 7, counting only the frames before it. The frame whose segments wrote into the undrained half keeps exact sums, because the accumulator's own reads take the RAM port ahead of the drain and the drain never writes. Frame timing does not see the overrun, so the window keeps its planned frames and the next window starts at its planned marker. The SRAM controller sums nothing until a first-frame header opens that next window, so the remaining frames of the overrun window are drained but dropped. A later window, even one that starts with that frame, is summed as usual and is valid unless it fails on its own.
* A host read waits at most one write burst, except behind the drain of a window's first frame, which only writes. There it waits until that drain's writes end, about 0.2 ms without a capture. A host read takes two turnarounds in the worst case, so the host's reads slow the drain at short frames. At the default length they take 5.7% of the SRAM and leave a wide margin.
* The 70% SRAM target applies at the default frame length and, through the arming limit, at every length that may take a snapshot. At the shortest frame without a snapshot the drain and a readout every 10 ms keep the SRAM 67% busy (60,945 + 1,911 + 3,823 of 100,000 cycles).
* Requests are stop-and-wait, so 70 block reads must fit in a 10 ms frame. A sums block read is 412 single-word SRAM reads, each a four-phase handshake between eth_tx_clk and sram_clk plus the 11-cycle read latency. We estimate that at 175 ns from the synchronizer and latency cycles, and the register stage each way between the block reader and the SRAM controller adds two eth_tx_clk cycles, so a read takes about 191 ns and a request 79 µs. With 12.3 µs of wire time each, the 70 requests take 6.4 ms, or 6.6 ms when one of them meets the drain of a window's first frame, and the host must turn each response around within about 48 µs to read every spectrum every frame. The full-length top-level run measured 5.5 ms for the 70 requests of a window, and 6.1 ms beside a snapshot.
* P never saturates in 56 bits. C saturates only when both of its FFT outputs stay above about 93% of their 18-bit range, coherent, for a whole 1,000-frame window. With schedule 0x3F0 that takes inputs near −18 dBFS. Every saturation is counted and reported with its window.
* The decision allowance follows from the detector note's serial divider, about 17,000 cycles per band and window (136 µs). With a snapshot running the drain delivers a bin every 84 DSP cycles, and the divider needs 70 for both branches, so it keeps pace and finishes within 20 µs of the last value. Without a snapshot the drain is faster (0.41 ms) and the divider may trail by up to 136 µs, which still ends within 0.58 ms of the marker.
* The alarm bound of 0.81 ms holds at every frame length. At frames shorter than about 50,000 samples it exceeds one frame length, which the requirement does not ask for, because it measures against the 10 ms radio frame.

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
     - receive FIFO 512 × 132 in 1K × 18 blocks (8), transmit FIFO 512 × 68 (4)
     - 12
     - 6
   * - Segmenter
     - first-half and second-half rings of windowed samples, 1,024 × 36 each, per stream (4), Hann ROM 512 × 17 shared by the six streams (1)
     - 25
     - (in FFT)
   * - FFT engines
     - per engine: delay lines of 512, 256 and 128 words × 36 bits, each in one 512 × 36 block (3), twiddle ROMs for L = 1,024, 256 and 64 (4), tag delay of D = 1,086 × 4 bits in 2K × 9 (1)
     - 48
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
     - 189
     - 172 of 208

The plan's 60 blocks for the FFT engines included the segment buffers and the Hann ROM, which now sit in the segmenter. The out-of-context synthesis of the working tree gives 25 blocks for the segmenter (``make dsp-ooc``) and 8 per FFT engine (``make fft-ooc``). The synthesis of the whole design at bc92198, before the window moved, places 178 blocks: the detector history memories are removed there, because their read port was not connected at that commit, which leaves 4 of the 8 in the detector row. ``make synth`` of the working tree after 06ca8b4 maps 189 blocks, which leaves 19 of 208 spare.

The FFT's block RAM delay lines use the RAM's output register (REGMODE_B = OUTREG), so their data leave the block from a register and not after the 4.1 ns clock-to-output of the read latch. The read latch and the output register are both enabled by the line's clock enable and together hold the last two words of the delay, which stays exactly the line's length in valid cycles. Each 36-bit line is one block in the 512 × 36 mode. Both ports use dsp_clk, and both register modes are OUTREG with OCEA and OCEB on the same enable, because nextpnr times the DOA half by port A's register mode; this is also how nextpnr lowers a PDPW16KD. The 64-word line stays in distributed RAM, which times the same out of context and keeps that stage's feedback loop off a block RAM row. The twiddle ROMs stay as yosys maps them, without the output register, and each ROM output goes to a register of its own before the coefficient register.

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
     - four twiddle points × 4 real products, 16 per engine
     - 96
     - 72
   * - Window, in the segmenter
     - x·wq, I then Q over the two DSP cycles of a sample, one per stream
     - 6
     - (in FFT)
   * - Welch accumulators, 6
     - receive xr², xi², xr·rr, xi·ri, xi·rr and xr·ri (6 each), reference rr² and ri² (2 each)
     - 28
     - 28
   * - Carrier squares, shared
     - (a + b)·(a − b) and a·b per carrier, one product each per DSP cycle
     - 4
     - (in synthesizers)
   * - PIM synthesizers, 2
     - NCO 3 and cross product 3 per band, one product each per DSP cycle
     - 12
     - 12
   * - Detectors, 2
     - coherence products time-shared over the drain, 2 each
     - 4
     - 4
   * - Total
     -
     - 150
     - 116 of 156

The plan counted 12 multipliers per FFT engine. The twiddle arithmetic above rounds the exact sum of four products, and a three-multiplier form would need 19-bit operands that an 18 × 18 multiplier does not take, so each engine needs 16, and the window's multiplier per stream sits in the segmenter. That leaves 6 of the device's 156 spare. The unit synthesis runs of ``make fft-ooc`` and ``make dsp-ooc`` (``runs/fft_ooc.md``, ``runs/dsp_ooc.md``) gave 18 multipliers per FFT engine, 6 per receive accumulator and 6 per synthesizer. They were made before the window moved to the segmenter and before the synthesizer ran at 122.88 MS/s with shared squares.

The device has 13 multiplier blocks per multiplier row (tile rows 10, 34 and 58), 52 multipliers, of which 28 lie left of the centre (columns 4 to 58) and 24 right of it (columns 69 to 114). One receive engine with its window multiplier and accumulator needs 23, the reference engine with its window multiplier and accumulator 19, and a synthesizer 6. Band B's half then holds 65 for its engines and 6 for its synthesizer, 71 of 72, so the shared carrier squares and both detectors go in the left half, which holds 79 of 84. ``scripts/flow/floorplan.py`` gives nextpnr one region per half row and one per side. Each engine's rotators, window multiplier and accumulator go to its half row, each synthesizer to its band's side, the carrier squares to the left side and the detectors to the lower-left row beside the SRAM controller. The script stops with an error on a region that gets no multiplier or more than its sites, and on a multiplier that matches no group, so a renamed instance cannot go unplaced. On the netlist of the working tree with the window in the segmenter and the shared carrier squares (``make pack``), it bound 71 multipliers to the 72 sites of the right side and 79 to the 84 of the left, as counted above. Address arithmetic with constant factors (k × 14 + v in the SRAM controller, for example) must be written with shifts and adds, because a multiplier inferred for it has nowhere to go.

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
     - written and in the top level (``rtl/host``), unit testbench ``tests/host/tb_host.sv`` (make host-test), protocol model-checked (``murphi/host_protocol.m``). The history block read (region 3) is served by ``rtl/host/block_reader.sv`` (unit testbench ``tests/host/tb_block_reader.sv``, make host-block-test), and ``rtl/host/mdio_master.sv`` drives MDC and MDIO from MDIO_COMMAND, checked against a PHY management model in the top-level case basic1.
   * - Detectors
     - written (``rtl/det``) and in the top level, fed by the SRAM controller's totals stream, with their registers in ``rtl/regs/register_file.sv`` and their events in ``rtl/det/detector_events.sv`` (make det-test). The host reads the history through block read region 3, and make det-test reads it through the block reader.
   * - Floorplan
     - ``scripts/flow/floorplan.py`` binds every multiplier to its half row or side of the device and runs in ``make pack`` and the place-and-route runs. Fabric logic is not placed by region.

Open items
----------

* The PIM reference meets the 40 dB fold bar only for carriers of about −18 dBFS or stronger (two 40 MHz carriers), because its scale of 2⁻³¹ is fixed and its final rounding is not. Weaker carriers would need a register-set reference scale.
* The snapshot arming limit of 87,040 samples counts no bus turnarounds. With the budget's 60,945 drain cycles the SRAM is 71.6% busy at 87,040 samples with a snapshot and a readout every 10 ms, and with the SRAM controller note's worst case of 64,529 it is 73.2%. The drain still fits its frame with half of the remaining cycles to spare. We keep the plan's limit.
* Arming is checked against the last accepted commit, not the window in progress, so a capture in a window of an older shorter length, or after a shorter length is committed, can make the drain overrun. It is flagged (review case R5) but not prevented, and the interface note gives the host rule.
* The window record holds the settings bank but not the settings, so the host cannot read back which commit a window ran with.
* The detectors take 8,344 LUTs (5,552 LUT4 and 1,396 CCU2C, the two bands synthesized alone on the working tree after 365c468, ``runs/det_ooc.md``) against their estimate of 4,000. The whole-design synthesis at bc92198 counted 8,309 without the history read path.
* The SRAM pin registers now sit in their pins' IOLOGIC. The SRAM output budget takes the clock-to-out of OREG, TSREG and ODDRX1F and the LVCMOS33 buffer delays from the timing database and closes with at least 0.75 ns of setup, at the bank 4 pins, while its skew, trace and SRAM figures stay assumed (`Interface timing`_). nextpnr times the paths into the tristate registers with a setup 0.055 ns shorter than the database's. The paths from the SRAM engine into those registers now carry the routing to the pins inside sram_clk. Run 10 placed them on four seeds with sram_clk at 156.13 to 169.61 MHz against 150 MHz, and its endpoint lists show no pin register among the late endpoints (``runs/pnr_full_size.md``).
* The link inputs, the RGMII receive pins and the SRAM read capture depend on the insertion delay of their clock from its input buffer, which neither nextpnr 0.11 nor the timing database gives and no delay cell compensates. With the database's cell figures and the assumed board figures, the links hold only while the edge clock's delay t_e stays below 0.46 ns and the RGMII receive pins only while eth_rxc's delay t_r stays below 0.80 ns. The SRAM read path closes only while the delay t_g of sram_fb_clk lies between 0.28 and 0.97 ns (`Interface timing`_).
* Every interface budget rests on assumed board, SRAM and PHY figures and on assumed clock insertion delays, and the flow checks none of them at the pins. The FPGA cell and buffer figures are the timing database's for speed grade 8, not data-sheet or measured figures. The MDC and MDIO registers are routed in runs 9 and 10, and nextpnr reports no delay from them to the pins.
* The floorplan binds only multipliers (``scripts/flow/floorplan.py``, floorplan note). Regions holding every cell of an engine were tried and dropped, because the placers could not legalise them (``runs/pnr_full_size.md``, run 5). Runs 9 and 10 bind all 150 multipliers and legalise on four seeds each.
* nextpnr does not time hold against the skew of the global clock network, and the flow has no other timer for it (`Hold`_).
* The paths inside each MULT18X18D are bounded from the timing database's pin figures for the block, at 5.68 ns or less against 8 ns, not from the data sheet's sysDSP rating, which is not recorded. The database gives no hold figure for them (`Multiplier registers`_).
* A receive link lost 1 sample after a marker closes the frame before it valid only if that frame is the last of its window (`Frame rules`_). Inside a window of several frames the window ends invalid, because the stranded marker cannot be told from a missing one. Drops 2 or more samples after a marker close the frame valid in either case.
* The PHY's minimum reset pulse of 10 ms, which sets the stretch of eth_rst_n, is assumed. The release of eth_rst_n after configuration is not stretched, so the board must hold the PHY in reset until configuration ends, for at least that time (interface note, PHY reset).
