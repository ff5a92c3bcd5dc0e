Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it and recomputing its budgets. A second pass looked at mode changes, the host protocol and the snapshot. Later findings come from the specification's arithmetic, the host protocol model and the unit tests. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run meant to cover it. The table does not record test results, which are in the run records. "Not yet written" marks a case that no test covers yet.

The budgets that were recomputed and held are the link payload, the FFT load, the SRAM load and capacity, the host readout rate and the pins per bank. The multiplier count did not hold (row N4), and the logic is far above its estimate (row N5).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1-frame window closes valid and the receive link drops 1 µs after the closing marker. The swap tag rode on the first bin of the next frame, so the finished half is not drained until relock, 10 to 60 ms later, and the alarm misses its one-frame limit.
     - high
     - The close tag rides on the last bin of the frame's last segment. On link loss the segmenter flushes with zero segments counted at the FFT output and drops the partial segment.
     - Top-level case rxdrop: window records, and the alarm datagram's arrival at the RGMII pins against the closing marker.
   * - R2
     - A flush of 1,024 zeros pushes out only the delay lines and leaves the last P − 1 bins in the pipeline registers. A flush of 1,023 + P needs 2,047 + P cycles against a gap of 2,083 cycles at −200 ppm, which fails for P of 36 or more.
     - medium
     - No flush in normal running, where the next frame pushes the last segment out. The flush runs only when a frame ends abnormally, and its length follows the FFT latency (row N2).
     - Segmenter and frame timing testbenches (make dsp-test), top-level case rxdrop.
   * - R3
     - The aligner popped receive and transmit vectors together. With the transmit clock stopped, the 512-entry receive FIFO overflows in 8.3 µs, receive frames are lost and noise rise goes blind.
     - high
     - The receive FIFO alone paces the aligner. Transmit samples join only at a receive frame start within the skew window, otherwise zeros are fed and reference validity is cleared. Power and reference sums keep separate counts.
     - Top-level case txdrop. Aligner testbench checks join and unjoin (make link-test).
   * - R4
     - Products rounded to 25 bits (steps of 2,048 LSB²). White noise at −70 dBFS gives a bin mean of 2.5 LSB², so every per-frame sum is zero, and rounding biases a bin by about −1/(24μ²).
     - high
     - Exact 36-bit products summed into 54-bit per-frame sums, 56-bit saturating window sums read as 7 bytes. Default schedule derived for the −70 dBFS floor (161 LSB² per bin).
     - make model-full (linearity and white-noise variance at the floor). Short-frame RTL comparison at the floor: top-level case basic1.
   * - R5
     - A drain is 57,344 SRAM accesses, 0.65 ms with a snapshot running. A 4,096-sample frame lasts 67 µs, so frame n + 2 overwrites undrained bins of frame n. A 614,500-sample frame passes the spacing check with about 100 samples outside every segment.
     - medium
     - FRAME_LEN takes multiples of 512 from 40,960 to 614,400 and answers other values with an error. CI runs 40,960-sample frames. A drain overrun invalidates the window and is flagged.
     - Register testbench checks frame_len and frame_len_legal (make link-test). Drain sequencer testbench counts overruns (make dsp-test). Top-level case drainoverrun, in make full (tb-run-release): a snapshot of a whole 40,960-sample frame beside a read-add-write drain, with ERROR[2], the overrun window's record bit 7 and invalid event, and the next window valid and equal to the model.
   * - R6
     - A DSP reset 0.35 ms into the last frame's drain leaves 512 bins of ten frames and 512 of nine in a set still marked valid, and the alarm is never sent. The register file and replay state on dsp_clk were cleared too.
     - medium
     - Drains carry a header and a trailer, and a set becomes valid only on its last frame's complete trailer. A reset on either side marks the set invalid. The register file and replay state run on eth_tx_clk, and a host-domain reset steps the host reset count.
     - Top-level cases reset_dsp, reset_sram, reset_rx and reset_ref (make tb-run): checks "window cut by the reset is not reported valid" and "access in the first cycle after the reset". Case reset_sram also checks that the reset lands inside a window's totals stream and that the next window is decided as the model decides it, results, history and alarm events. Top-level case reset_eth_tx: checks "host reset count steps by one" and "pending settings back to defaults". SRAM unit testbench, DSP and SRAM resets in mid-drain (make sram-test).
   * - R7
     - A scaling write in segment 600 of frame 3 of a 10-frame window gives 8,991 of 11,990 segments four times the power, a 5.1 dB false noise rise in a window reported valid.
     - medium
     - Window-shaping settings are double-buffered, load at the next window start and are stored in the window record. A FRAME_LEN change ends the current window as invalid.
     - Top-level case regwrite.
   * - R8
     - Band A 1,850 to 1,910 MHz with T1 at 1,940 MHz, band B 1,710 to 1,755 MHz with T2 at 2,140 MHz. 2·T1 − T2 = 1,740 MHz falls in band B, which was given T2²·conj(T1) at 2,340 MHz, so its detector never fires.
     - high
     - A register per band selects T1²·conj(T2) or T2²·conj(T1).
     - Model test test_band_detects_only_its_selected_product. Top-level case sameproduct, in make full (tb-run-release).
   * - R9
     - With the coherent power Σ\|Sxr\|²/Srr over 300 bins, a tone 30 dB above the bin noise adds about 0.88 of the noise per bin against 0.26 for noise alone, and a threshold halfway to the PIM level is exceeded in 22% of windows.
     - medium
     - The statistic sums the per-bin coherence \|Sxr\|²/(Sxx·Srr), each bin clipped to 1, with the threshold scaled by the reference segments counted.
     - make model-full, false-alarm run with a tone (pim_false, 300 windows).
   * - R10
     - A 45 MHz band occupies bins 0 to 375 and 649 to 1,023. One low-to-high range selects half the band or adds 273 bins of skirt.
     - medium
     - Bin ranges are signed indices from −512 to 511.
     - Model test test_interferer_in_negative_half_raises_noise_rise. Detector testbench, decisions compared with the model for ranges across bin 0 and random signed ranges (make det-test). Top-level case nrnegative, in make full (tb-run-release).
   * - R11
     - Sample 0 lies only in segment 0 at position 0, where the periodic Hann is zero, so an impulse there adds nothing.
     - medium
     - The half-sample-shifted Hann, which has no zero and sums to one at 50% overlap. Its quantized table is held at one LSB at the end points (row N1).
     - Model tests test_every_sample_has_window_weight and test_impulse_reaches_spectrum.
   * - R12
     - A planted change of the sram_clk FREQUENCY line from 150 to 15 MHz is seen by no check, because lint and simulation never read the LPF and pack-only runs no timing.
     - medium
     - One machine-readable pin and clock table. The pin check holds every LOCATE, IOBUF and FREQUENCY line and the flow's device, package and speed to it.
     - tests/pins/test_pins.py test_bad_input_fails with cases frequency_net_15 and frequency_port_15. Constraint row of the planted-fault table.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two 40 MHz carriers give a third-order product 120 MHz wide, formed at 61.44 MS/s. Half of it folds onto the other band edge, where it matches no PIM in the receive branch and lowers the coherence of those bins.
     - medium
     - Fixed by the amendment below (row A1): the product is formed at 122.88 MS/s and decimated.
     - See row A1.
   * - S2
     - Settings load at a window start while the previous window's last segments are still in the FFT engines and its totals still in the detectors, so the end of that window would run on the new schedule and be decided with the new thresholds.
     - high
     - Two settings banks. The bank bit travels with every sample, segment and drain, each engine picks the schedule of the sample's bank, and the detectors use the closing window's recorded settings.
     - Top-level case regwrite (schedule changed in mid-window). Detector bank use: detector testbench, which gives the other bank different settings at every decision (make det-test).
   * - S3
     - A write delayed in the network from before a host-domain reset arrives after it. The reset cleared the sequence state, so the request's number is the next expected one and it executes as new.
     - high
     - Every request carries the host reset count, and a request with a count that is not current is refused without effect. A side-effect-free query returns the count and the last executed sequence number.
     - make docs-model (no request from before a reset executes) and make docs-model-mutants (mutant nocount). Host port testbench checks stale (stale count with the next sequence number) and tx_reset (write from before the reset not executed), make host-test.
   * - S4
     - The host writes the NCO of band A and then its reference delay, and a window starts between the two writes, so one window runs with a new NCO and the old delay.
     - medium
     - Commit register. Writes go to a pending set, CONTROL.commit moves the whole set, which loads at the first window start after it, and writes are refused while a commit is outstanding.
     - Register testbench checks commit and busy (make link-test). Top-level case regwrite.
   * - S5
     - A second alarm during or after a snapshot capture restarts the capture and overwrites the frame that the first alarm caught, before the host has read it.
     - medium
     - One-shot snapshot, held until the host arms it again. Ignored triggers are counted and the captured frame number is reported.
     - SRAM unit testbench, snapshot one-shot with a second trigger ignored (make sram-test). Top-level case snapshot (87,040-sample frames, trigger by a detector alarm, later triggers counted, re-arm), in make full (tb-run-release).

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The quantized window rounds 2¹⁷·sin²(π/2048) = 0.31 to 0, so wq[0] = wq[1023] = 0. The first and last samples of every frame lie only at those positions and carry no weight, which undoes R11 for them. An impulse at sample 0 adds nothing to any spectrum.
     - medium
     - Fixed. The table is held at one LSB at both end points (``model/tables.py``, ``rtl/gen/hann.hex``).
     - Model tests test_every_sample_has_window_weight and test_impulse_reaches_spectrum (make model-test), and the zero-weight row of runs/model_full.md.
   * - N2
     - The FFT engines' valid-count latency is D = 1,090, more than one segment. A single zero segment after the close segment leaves the last 64 outputs, the close among them, inside the engines until the next frame's data arrives.
     - medium
     - ⌈D/1024⌉ = 2 zero push segments after the close segment, and only the push segments when the frame's own last segment already carries close.
     - Segmenter testbench (make dsp-test), top-level case rxdrop.
   * - N3
     - Host protocol model at two requests and one reset: a request made just before a reset is refused for its stale count, and the network duplicates the refusal. The host takes the new count from the first copy and restarts at sequence number 1. The second copy carries the same sequence number and operation, so a host that matches on those alone takes it as the refusal of its new request and gives that request up, while the request is still valid and can execute later.
     - high
     - Every response echoes the request's reset count, and the host accepts a response only when count, sequence number, operation and address all match.
     - make docs-model-mutants (mutant noecho). The device's echo: host port testbench check udp (response echo), make host-test. Host-side matching: the top-level bench's host model accepts a response only when count, sequence number, operation and address match, in every top-level case (``tests/tb/host_model.sv``).
   * - N4
     - The FFT arithmetic needs 18 multipliers per engine (window 2, twiddles 16), not 12, so the design needs 152 of the device's 156. The right half of multiplier row 34 holds 24 but the band B reference engine, its accumulator and synthesizer B need 26.
     - medium
     - Keep the exact twiddle arithmetic. The floorplan places synthesizer B and both detectors in the left half of the device, which has exactly 10 spare, and constant multiplications are written as shifts and adds.
     - Multiplier count: synthesis of the whole design, 152 MULT18X18D (run 4 of ``runs/pnr_full_size.md``, commit d8ef2e7). The window has since moved into the segmenter, which brings the count to 150. Runs 9 and 10 of ``runs/pnr_full_size.md`` bind all 150 to their row halves and legalise on four seeds each.
   * - N5
     - The out-of-context run of one FFT engine uses 7,333 LUTs, so six take 43,998 against the plan's 25,200, and one band detector 6,113 against about 2,000. The unit runs add up to 74,064 of 83,640 LUTs (88.6%), where the plan had 52,000.
     - high
     - Open. The FFT engines and the detectors are the places to cut. The figure is tracked in the specification's logic budget.
     - Synthesis of the whole design, 66,926 LUTs and 94% of the flip-flops (run 4 of ``runs/pnr_full_size.md``, commit d8ef2e7). Run 10 of ``runs/pnr_full_size.md`` (9ece50c): 30,268 LUT4, 12,133 CCU2C and 62,733 flip-flops, packed into 62,153 TRELLIS_COMB and 62,634 TRELLIS_FF (74% each), placed and routed on four seeds.
   * - N6
     - The SRAM turns its bus around between read and write bursts, which adds 3,584 idle cycles to a drain (60,945 cycles in all). With a snapshot running a drain then takes 0.688 ms, longer than the 0.667 ms of a 40,960-sample frame, so a snapshot capture at FRAME_LEN 40,960 to 41,984 makes a drain overrun. The minimum of 40,960 was chosen so that a drain always fits.
     - medium
     - Arming is refused below FRAME_LEN 87,040 (row A2), so a snapshot is never armed at these lengths. A capture can still overlap a shorter length committed after the arm, which ends the window invalid with the overrun flag (specification, open items).
     - Register test of the arming limit (make link-test).
   * - N7
     - The window record holds the settings bank of its window but not the settings, so after two commits in quick succession the host cannot tell which of them a window ran with.
     - low
     - Open. A commit number carried with the committed set and written to a spare record word would close it.
     - Not yet written.

Review of the amendment
-----------------------

The fold of row S1 changed the plan: the carriers are interpolated to 122.88 MS/s, the reference is formed, shifted and decimated there, and the window moved into the segmenter to free the multipliers this needs. The amended plan was reviewed again against the requirements. The budgets recomputed and found to hold are the multipliers (150 of 156, filters built from adders), the row halves of the floorplan, the synthesizer's DSP cycles per frame, the half-band edges and the ±409 bin limit, the exactness of the window's second half, the three-multiplier forms on 17-bit operands, block RAM, the SRAM load and the readout rate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Two 40 MHz carriers and a band centred 50 MHz above the product's centre. The product does not fold at 122.88 MS/s, but the −50 MHz shift moves it to −110 to +10 MHz, and the part below −61.44 MHz wraps to 12.88 to 61.44 MHz, so bins 215 to 409 hold the product's far edge where the unfolded product is zero.
     - high
     - The specification gives the rule for the bins that hold only the unfolded product (margin of 4 bins from the wrapped part), and REF_RANGE must lie inside them. A REF_RANGE outside −409 to 409 is refused.
     - Model test test_pim_fold (make model-test), which also rejects the 61.44 MS/s synthesizer. Full-length detection and false-alarm runs in the 50 MHz case (make model-full, runs/model_full.md).
   * - A2
     - FRAME_LEN 40,960 with windows of two or more frames and the snapshot armed. The frame has 100,000 SRAM cycles and needs 40,960 snapshot writes, 57,344 drain accesses and the readout, so the drain is still running at the next swap and the alarm takes longer than the frame.
     - high
     - Arming is refused with an error status below FRAME_LEN 87,040, where 1.047 L + 57,344 accesses stay under 70% of 2.441 L cycles.
     - Register test at 86,528 and 87,040 (make link-test). Top-level case snapshot at 87,040, in make full (tb-run-release).
   * - A3
     - The receive link drops k samples into frame f + 1, with k below the synthesizer's look-ahead. The aligner stops issuing, so the last samples of frame f stay in the synthesizer and the delay lines, and frame f closes with one segment short and no close tag. At k = 1 the marker of frame f + 1 is the last sample sent and never leaves the IDDRX2F, so frame f also misses its closing marker and closes invalid.
     - medium
     - On a receive clock loss the aligner issues 16 zero vectors tagged invalid after the last word, which push the look-ahead of 13 samples out. The model adds the same vectors. A complete frame that is the last of its window closes valid, with its window, when the receive link is declared lost before any other vector follows it. Its segments are pushed out as after a late marker, and the model follows the same rule.
     - DSP chain test, link dropped 5 samples after the last marker (make dsp-test, a mutant with 8 vectors fails). Link bench tb_link stops the clock 0, 1, 2, 3 and 8 samples after a marker at all eight bit offsets (make link-test). Frame timing testbenches with the link lost after the last sample of a window's last frame and of another frame (make dsp-test, and tb_frame_link_loss in make frame-test). Top-level cases rxdrop1, rxdrop8 and rxdrop12, in make full (tb-run-release).
   * - A4
     - The receive FIFO's Gray pointer can show two new words in consecutive DSP cycles. The window multiplier and the synthesizer serve two cycles per sample, so the second word corrupts both products and the streams slip by one sample.
     - medium
     - The aligner issues at most one vector every two DSP cycles. The segmenter, the carrier interpolators and the band synthesizers assert the spacing.
     - Segmenter and synthesizer benches with inputs in consecutive cycles, where the assertions must fire (make dsp-test-negative). Top-level case fifoburst, in make full (tb-run-release): both link clocks run up to 10% fast for four stretches, so the receive FIFO presents a word in the cycle after 40,538 pops, the spectra stay bit-exact and no vector leaves the aligner closer than two cycles. The bench checks that spacing in every top-level case.
   * - A5
     - The host reset count starts at the same value after every configuration, so a request delayed across a reconfiguration (count 1, sequence 17) is accepted as new, and the host does not notice that its settings are gone.
     - medium
     - Protocol version 2: the host opens a session with a number of its own, every reset and configuration clears it, other requests are refused while it is zero or does not match, the response to OPEN echoes the number, and the host waits the datagram lifetime after an OPEN.
     - Host-protocol Murphi model with a reconfiguration event, and its mutant without sessions (make model, runs/murphi_host.md). Session bench tb_session with the model's counterexamples (make host-test).

