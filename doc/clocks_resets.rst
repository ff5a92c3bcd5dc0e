Clocks and resets
=================

The monitor runs on ten clocks. Each sample link forwards its own bit clock, which drives the input cells on an edge clock and is divided by two for the fabric. One PLL makes the DSP, SRAM and host clocks from the 25 MHz oscillator, the SRAM returns its clock on a feedback pin, and the PHY supplies the RGMII receive clock. Each clock domain has its own reset synchronizer, and every signal that passes between two domains goes through one of four structures: an asynchronous FIFO with Gray pointers, a two-flop synchronizer on a level, a toggle handshake, or a dual-clock memory that is never read and written at one address at the same time by rule.

This note is the clock and reset part of the specification (``doc/specification.rst``). It describes the RTL of the working tree after 365c468, with the detector history read (``rtl/det``, ``rtl/host/block_reader.sv``) the MDIO master (``rtl/host/mdio_master.sv``), the drain overrun handshake and the stretched PHY reset (``rtl/gomera_top.sv``) in place. The routed figures come from run 8 of ``runs/pnr_full_size.md`` (commit 365c468, ``make full-pnr``, seeds 1 to 4), whose RTL had none of these additions.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 16 36

   * - Clock
     - MHz
     - Source
     - Network
     - Users
   * - ref_clk
     - 25
     - oscillator on ULC_GPLL1T_IN (ball B3)
     - PLL reference input, and a global network for the fabric
     - PLL, both clock monitors, its own reset synchronizer
   * - rx_eclk
     - 245.76
     - rx_clk on PCLKT7_0 (ball P6) through ECLKSYNCB
     - bank 7 edge clock
     - IDDRX2F of the 17 receive lanes, CLKDIVF
   * - rx_sclk
     - 122.88
     - CLKDIVF of rx_eclk, divide by 2
     - global
     - word side of the receive IDDRX2F, link receiver, write side of the receive FIFO, divider of the receive clock monitor
   * - tx_eclk
     - 245.76
     - tx_clk on PCLKT2_0 (ball P27) through ECLKSYNCB
     - bank 2 edge clock
     - IDDRX2F of the 9 transmit lanes, CLKDIVF
   * - tx_sclk
     - 122.88
     - CLKDIVF of tx_eclk, divide by 2
     - global
     - as rx_sclk, for the transmit-reference link
   * - dsp_clk
     - 125
     - EHXPLLL CLKOP
     - global
     - aligner, frame timing, PIM synthesizers, segmenter, FFT engines, accumulators, drain sequencer, snapshot capture, detectors and the write side of their history, committed settings, PLL feedback
   * - sram_clk
     - 150
     - EHXPLLL CLKOS (net sram_pll_clk)
     - global
     - SRAM engine, pin registers in the SRAM pins' IOLOGIC, ODDRX1F that forwards the clock to the sram_clk pin
   * - sram_fb_clk
     - 150
     - board return of the SRAM clock on PCLKT6_0 (ball R7)
     - global
     - read data capture and the write side of the read ring in ``rtl/sram/sram_phy.sv``
   * - eth_rx_clk
     - 125
     - PHY RXC on PCLKT0_0 (port eth_rxc, ball C17)
     - global
     - RGMII IDDRX1F, frame capture and FCS check, write side of the receive byte FIFO, activity LED
   * - eth_tx_clk
     - 125
     - EHXPLLL CLKOS2
     - global
     - host port, register file, block reader, SRAM host port and status registers 0x200 to 0x2FF, read port of the detector history, MDIO master, RGMII ODDRX1F, PHY reset and its counter

The eight global clocks take eight of the device's DCCA buffers, and the two edge clocks one ECLKSYNCB and one edge-clock buffer each (run 8, every seed). Each has a FREQUENCY line in ``constraints/gomera.lpf``, and ``make pins-check`` holds those lines to ``pins/clocks.csv``.

The PLL is placed at EHXPLL_UL beside its input. It multiplies the reference by 5 with CLKOP as its feedback, so the VCO runs at 750 MHz with CLKOP divided by 6. CLKOS divides by 5 and CLKOS2 by 6, and no output is phase-shifted. The PLL's own reset input is tied low, so rst_n does not restart it.

dsp_clk and eth_tx_clk therefore have the same frequency and nominal phase, and sram_clk runs at 6/5 of them. The design relies on none of this. Every pair of clocks is treated as unrelated, every transfer between two of them uses a crossing listed below, and no register is clocked from fabric logic, because nextpnr 0.11 times clocks related through fabric logic with the wrong sign (specification, Hold).

Inside each IDDRX2F the edge clock and the divided clock are related by construction, since the CLKDIVF of the same link makes one from the other. That transfer has no fabric path and is not a crossing in the sense below.

Resets
------

Every reset synchronizer (``rtl/common/reset_sync.sv``) asserts asynchronously and releases on the second edge of its own clock. It starts asserted at configuration, so no domain runs before its clock has ticked twice.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Reset
     - Asserted by
     - Synchronizer
     - Notes
   * - ref_rst
     - rst_n low
     - u_ref_reset on ref_clk
     -
   * - rx_rst, tx_rst
     - rst_n low, or its clock monitor declaring the link clock lost
     - u_rx_reset on rx_sclk, u_tx_reset on tx_sclk
     - asserts while the link clock may be stopped, and is seen by the DSP side through the link's locked level
   * - dsp_rst
     - rst_n low or PLL lock low
     - u_dsp_reset on dsp_clk
     - one registered copy per unit of the DSP core and one for the detectors, each a cycle late
   * - sram_rst
     - rst_n low or PLL lock low
     - u_sram_reset on sram_clk
     - six registered copies in the SRAM controller, each a cycle late
   * - eth_tx_rst
     - rst_n low or PLL lock low
     - u_eth_tx_reset on eth_tx_clk
     - eth_rst_n (PHY reset) falls one cycle after it. After every reset but the one from configuration it rises 1,250,000 cycles (10 ms) after the release.
   * - eth_rx_rst
     - rst_n low
     - u_eth_rx_reset on eth_rxc
     - releases only once the PHY runs RXC

sram_fb_clk, rx_eclk and tx_eclk have no reset. The write pointer of the SRAM read ring runs free from configuration and the read side places its pointer again after every SRAM reset. The I/O cells have their reset inputs tied low.

In the device, dsp_rst, sram_rst and eth_tx_rst always assert together and release a few cycles apart on their own clocks, in no fixed order. A link domain also resets on its own when its clock monitor declares the clock lost, 2.0 to 2.2 µs after the clock stops, and stays in reset until the clock returns. Every other reset of a single domain comes only from the testbench, which forces one synchronizer's input (task force_reset in ``tests/tb/tb_top.sv``). The rules below hold for each domain alone, so every combination follows from them.

No port accepts a transfer while the logic behind it is in reset. A FIFO takes no word while its other side is closed, the register bus answers err and changes nothing, the host port drops a request, a history block read answers RESET, and an SRAM block read answers RESET.

Order after configuration
^^^^^^^^^^^^^^^^^^^^^^^^^

#. Configuration loads the initial value of every register. Every reset synchronizer is asserted, every FIFO pointer, toggle and the host reset count are zero, and the committed settings hold their defaults. The PHY is held in reset by the board until configuration ends, and by eth_rst_n after it.
#. With rst_n high, the ref_clk domain leaves reset within two ref_clk cycles (80 ns) of the end of configuration. Each clock monitor then waits for 16 edges of its divided link clock (an edge every 8 sclk cycles, about 1.1 µs with the synchronizer) and declares the clock present, and its link domain leaves reset two sclk edges later. The receiver locks within 256 samples of a clean frame lane.
#. When the PLL locks, dsp_clk, sram_clk and eth_tx_clk leave reset, each on the second edge of its own clock. The lock time is the PLL's own and is not set by the design.
#. The host domain steps the host reset count to 1, raises eth_rst_n one cycle later (this first release is not stretched), and reads STATUS once for the count before it takes a request. Every READ, WRITE and BLOCK_READ answers NO_SESSION until the host opens a session.
#. The SRAM engine measures its read latency (about 110 cycles) and writes all three set records as invalid before it takes a drain entry or a host read. Host reads and the registers at 0x200 answer err until two eth_tx_clk cycles after the release.
#. The detectors clear their history over 1,024 dsp_clk cycles, and history block reads answer RESET until the clear is done. The link FIFOs open once their DSP side is out of reset and empty. The first window starts at the first good receive marker.
#. The PHY starts RXC after its own reset time, and eth_rx_clk leaves reset on its second edge.

A link that locks before the PLL does loses only words that no frame could use, because its FIFO takes no word until the DSP side is open.

A reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Reset alone
   * - ref_clk
     - Both clock monitors restart and declare their link clocks lost, so both link domains go into reset as in the two rows below. Each link leaves reset again about 1.1 µs after the release, once 16 divided edges of its clock have been seen.
   * - rx_sclk
     - The receive FIFO's write side closes and its read side drops the words left in it. The link reports unlocked, and when its locked level falls in the DSP domain the aligner issues its 16 zero vectors, the frame in progress ends with a flush and its window ends invalid. From the first zero vector the aligner is unjoined and discards transmit words, so the transmit FIFO does not fill. After the release the FIFO reopens once its read side is empty, the receiver retrains, locks and waits for a marker, and valid frames resume within two frames of the clock's return. The aligner joins again at the first receive frame start within the skew window, so the first window after the return is ref-valid while the transmit link stays up.
   * - tx_sclk
     - The transmit FIFO closes and empties in the same way, and the aligner unjoins. Frames lose reference validity while receive spectra and noise rise stay valid. The link rejoins at the first receive frame start within the skew window after it locks again.
   * - dsp_clk
     - Every window in progress, in drain or in decision ends invalid. A drain cut short has no trailer, so the SRAM engine closes its set invalid (record word 1 bit 6). The window sequence restarts at 0 and windows restart at the next good marker. The link FIFOs' read sides close and drop words until empty. The detectors clear their history over 1,024 cycles after the release, and the result registers in the host domain (RESULT_WINDOW to ALARM_COUNT) return to their reset values while the reset is seen there. The snapshot capture loses its arm, and a snapshot already held in the SRAM stays held and readable. SNAPSHOT_FRAME, SNAPSHOT_STATE[3] and the ignored-trigger count return to 0. A commit, a snapshot arm or trigger, or a read of 0x208 or 0x20C, answers err and changes nothing. Registers, the committed copy and the host reset count keep their values.
   * - sram_clk
     - All three window sets are marked invalid, complete ones included, because the engine cannot tell a reset from power-up, and the lock is released. Drain and snapshot words that arrive during the reset are discarded, so the window in drain ends invalid and a capture in progress sets its overrun bit. A window whose totals were streaming to the detectors never sends its end beat, and each band drops its sums at the next window's start beat, so that window is decided on its own sums and settings. Host reads and the registers at 0x200 answer err until two eth_tx_clk cycles after the release, and the engine measures its read latency again before it takes a drain entry or a host read. The SRAM reset count in SET_STATE steps. A snapshot arm, trigger, lock or unlock written during the reset answers err.
   * - eth_rx_clk
     - Frames in flight on the receive side are dropped. The byte FIFO's write side closes, its read side drops the bytes left, and it reopens after the release once it is empty.
   * - eth_tx_clk
     - The register file returns to its defaults: the pending set, the error bits, MDIO_COMMAND, the host address registers and the event destination. The session becomes 0 (STATUS[8] reads 0), the last executed sequence number 0, and the stored response is emptied, so every later READ, WRITE and BLOCK_READ answers NO_SESSION until the host opens a new session. The host reset count steps when the reset ends. The request being handled is abandoned without a response, requests arriving during the reset are dropped, events produced meanwhile are lost and the event sequence restarts at 1. A running MDIO frame is cut at once (MDC low, MDIO released, MDIO_STATUS cleared). eth_rst_n stays low until 10 ms after the release, so the PHY is reset for at least its minimum pulse however short the reset, and its link drops (interface note, PHY reset). A block read in flight is abandoned, and an SRAM word read already requested completes on the SRAM side, which withdraws its answer before the next request is taken. The committed copy in the DSP domain, the windows in progress, and a commit, arm, trigger, lock or unlock whose toggle has already flipped are not touched.

The host reset count and the session are kept in the host domain, and the rules by which a host uses them are in the interface note (``doc/interface.rst``, Sessions, sequence and reset count).

Clock crossings
---------------

Mechanisms
^^^^^^^^^^

* Asynchronous FIFO (``rtl/common/async_fifo.sv``). Binary and Gray pointers start at zero from configuration and no reset moves them backwards. Each Gray pointer crosses on two flops. A side in reset closes the FIFO and tells the other side by an open flag on two flops, the read side then discards one word per cycle until empty, and the write side opens again only after the read side has closed and emptied. Every change seen across is therefore one Gray step. The link FIFOs are 512 deep in block RAM, the others 16 deep in LUT RAM.
* Two-flop level (``rtl/common/sync_bits.sv``). The level must stay for at least two destination cycles. A bus of levels crosses bit by bit, so two bits that change together may be seen a cycle apart.
* Toggle handshake. A one-cycle pulse flips a toggle that crosses on two flops (``rtl/common/toggle_sync.sv``). Neither side is reset, so a reset cannot make a false edge. Pulses must be at least three destination cycles apart, and a pulse that meets a reset on either side is lost. A word crosses with its toggle and is held in source registers from the toggle until the destination has copied it, either until an answer returns (status words, commit) or until the next event, which comes much later (detector results, window record).
* Dual-clock memory by rule. The memory is written on one clock and read on the other, and a read never meets the write of its own address, because of a rule of the logic around it. Their safety rests on that rule and not on a routed delay.

A bound is the largest routed delay allowed from the launching register to the first flop of the synchronizer, or to the capturing register of a held word. For Gray pointers it is one period of the faster of the two clocks. Below that, the bits of one pointer arrive spread by less than one source cycle, so the steps stay in order, and by less than one destination cycle, so a sample is never more than one step from the truth. For levels and toggles the bound keeps the latencies that other rules count on, such as a status register at most three cycles of the slower clock old, the commit's round trip, and the block reader's four-cycle tail after a history read. A held word is taken at least one destination cycle after its toggle reaches the first flop, so a word delay below one period is enough whatever the toggle's own delay.

Crossings
^^^^^^^^^

Bounds are in nanoseconds. 8.00 is dsp_clk, eth_tx_clk or eth_rx_clk, 8.14 the link sclk, 6.67 sram_clk.

.. list-table::
   :header-rows: 1
   :widths: 18 34 36 12

   * - From → to
     - Signal
     - Mechanism (module)
     - Bound
   * - rx_sclk → dsp_clk
     - receive samples and tags, 132 bits
     - asynchronous FIFO, 512 deep in block RAM (``link_receiver``)
     - 8.00
   * - tx_sclk → dsp_clk
     - transmit samples and tags, 68 bits
     - asynchronous FIFO, 512 deep in block RAM (``link_receiver``)
     - 8.00
   * - dsp_clk → rx_sclk, tx_sclk
     - read pointers and open flags of the two link FIFOs
     - part of the FIFOs above
     - 8.00
   * - rx_sclk, tx_sclk → dsp_clk
     - locked, forced low at once by the link reset
     - two flops (``link_receiver``)
     - 8.00
   * - rx_sclk, tx_sclk → ref_clk
     - bit 3 of a free-running counter of the link clock
     - two flops, edges counted (``clock_monitor``)
     - 8.14
   * - ref_clk → rx_sclk, tx_sclk
     - clock present, as the link reset
     - asynchronous assertion, two-flop release (``reset_sync``)
     - none, the assertion is asynchronous
   * - eth_tx_clk → dsp_clk
     - commit request
     - toggle on two flops (``register_file``)
     - 8.00
   * - eth_tx_clk → dsp_clk
     - committed settings (``settings_t`` with the detector settings)
     - word held in the transfer register from the request until the acknowledge returns (``register_file``)
     - 8.00
   * - dsp_clk → eth_tx_clk
     - commit acknowledge
     - two flops (``register_file``)
     - 8.00
   * - eth_tx_clk → dsp_clk
     - snapshot arm, manual trigger
     - toggle handshake (``sram_controller``)
     - 8.00
   * - eth_tx_clk → sram_clk
     - snapshot arm (releases the held snapshot), set lock, set unlock
     - toggle handshake (``sram_controller``)
     - 6.67
   * - several → eth_tx_clk
     - STATUS and ERROR levels: receive and transmit locked and transmit joined (dsp_clk), clock present (ref_clk), PLL lock (asynchronous), FIFO overflow (link sclk, stretched to 16 cycles), DSP and SRAM reset
     - two flops per bit (``register_file``)
     - 8.00
   * - dsp_clk ↔ eth_tx_clk
     - drain overrun: a level raised by the one-cycle overrun pulse, and its return
     - four-phase handshake, two flops each way, the level held until its return arrives (``gomera_top``), and the host copy through the status synchronizer of ``register_file``
     - 8.00
   * - sram_clk, dsp_clk → eth_tx_clk
     - SRAM and DSP reset, as seen by the SRAM host port
     - two flops (``sram_controller``)
     - 6.67, 8.00
   * - dsp_clk → sram_clk
     - DSP reset, as seen by the SRAM engine
     - two flops (``sram_controller``)
     - 6.67
   * - sram_clk → eth_tx_clk
     - set status word, 69 bits
     - toggle handshake, word held until answered (``sram_status_sync``)
     - 6.67
   * - dsp_clk → eth_tx_clk
     - snapshot status word, 53 bits
     - toggle handshake, word held until answered (``sram_status_sync``)
     - 8.00
   * - dsp_clk → eth_tx_clk
     - detector results, one word per band
     - toggle, word held until the band's next decision, at least 64 dsp_clk cycles later by a testbench assertion (``register_file``)
     - 8.00
   * - dsp_clk → eth_tx_clk
     - window record for the window-complete event
     - toggle, record held until the next window end, at least 16 dsp_clk cycles later by a testbench assertion (``detector_events``)
     - 8.00
   * - dsp_clk → sram_clk
     - drain entries, 68 bits
     - asynchronous FIFO, 16 deep in LUT RAM (``sram_controller``)
     - 6.67
   * - dsp_clk → sram_clk
     - snapshot words, 36 bits
     - asynchronous FIFO, 16 deep in LUT RAM (``sram_controller``)
     - 6.67
   * - sram_clk → dsp_clk
     - final window totals to the detectors
     - asynchronous FIFO, 16 deep in LUT RAM (``sram_controller``)
     - 6.67
   * - sram_fb_clk → sram_clk
     - SRAM read data with its pattern-match bit, 37 bits
     - eight-entry ring in LUT RAM, written every sram_fb_clk cycle and read on sram_clk two entries behind its Gray write pointer, which crosses on two flops and places the read pointer 16 cycles after each SRAM reset (``sram_phy``)
     - 6.67 for the pointer, the ring by rule
   * - eth_tx_clk ↔ sram_clk
     - host read of one SRAM word: request level and address one way, done level and data back
     - four-phase handshake, address and data held while the levels cross on two flops (``sram_host_port``, ``sram_engine``)
     - 6.67
   * - dsp_clk → eth_tx_clk
     - detector history, 36 bits per entry and band
     - dual-clock block RAM per band, written on dsp_clk, read with address, band select and output registered on eth_tx_clk (``band_detector``, ``detectors``)
     - by rule
   * - dsp_clk → eth_tx_clk
     - history ready (neither band in reset or clearing)
     - two flops (``detectors``)
     - 8.00
   * - eth_rx_clk → eth_tx_clk
     - received bytes with end marks, 10 bits
     - asynchronous FIFO, 16 deep in LUT RAM (``host_port``)
     - 8.00
   * - eth_tx_clk → eth_rx_clk
     - read pointer and open flag of that FIFO
     - part of the FIFO above
     - 8.00
   * - eth_mdio pin → eth_tx_clk
     - MDIO read data from the PHY
     - two flops (``mdio_master``)
     - none, an asynchronous input (see the MDC and MDIO budget in the specification)
   * - rst_n, PLL lock → every domain
     - domain resets
     - asynchronous assertion, two-flop release (``reset_sync``)
     - none, the release is timed inside each domain

The host session does not cross a clock. The session number, the last executed sequence number and the stored response live in the host engine on eth_tx_clk, the register file reads STATUS[8] from it in the same domain, and the host reset count is kept in the register file on eth_tx_clk as well.

The rules behind the dual-clock memories:

* A FIFO reads a word only after the write pointer that covers it has passed its two flops, at least two read cycles after the word was written.
* The SRAM read ring holds eight entries. The read pointer is set two entries behind the synchronized write pointer, which itself trails the true one by two or three cycles, so an entry is read four to five cycles after it was written and three to four before it is written again.
* The host reads only history entries up to RESULT_WINDOW. A decision writes its entry on the same dsp_clk edge on which its result toggle flips, and RESULT_WINDOW changes only after the toggle has passed two flops on eth_tx_clk, so the entry is at least two eth_tx_clk cycles old when the host can first see it. A read that meets the write of its own entry returns undefined data for that entry (interface note). The read port delivers an entry three eth_tx_clk edges after its address, one entry a cycle.
* A DSP reset clears the history over 1,024 dsp_clk cycles after it ends. The ready level is registered from the detectors' reset and clear state, so it falls at least one dsp_clk cycle before the first entry is cleared and stays low until the clear is done. Within its bound the block reader sees it low within four eth_tx_clk cycles, and it watches the level until four cycles after its last entry, so a request that read a cleared entry always ends with RESET.

The drain overrun reaches ERROR[2] through a handshake, because the DSP core flags it for a single dsp_clk cycle:

* The pulse raises a level on dsp_clk. Its copy on eth_tx_clk (two flops) goes to the register file, which sets ERROR[2] on the copy's rising edge, and returns to dsp_clk on two more flops.
* The level falls only when the return is seen, so the copy stays high for at least two eth_tx_clk cycles whatever the frequency and phase of the two clocks.
* A pulse is taken only while the return is low. One exchange takes at most 13 cycles of the two clocks (104 ns with both at 125 MHz), and a pulse within that time of the one that raised the level is merged into it, since ERROR[2] is set by the first.
* Neither side is reset. A pulse whose copy rises during a host-domain reset is lost with the other error bits.

Routed check
^^^^^^^^^^^^

``make full-pnr`` runs ``scripts/flow/cdc_check.py`` on the post-route log of every seed. It reads nextpnr's final "Max delay" line for every pair of clocks, compares the delay with the period of the faster clock of the pair, and fails on a delay at or above it, on a clock it does not know, and on a log with no such line. It checks the worst path of each pair, not each crossing. No crossing above has a tighter bound than the period of its pair, so the pair's worst path bounds all of its crossings.

Run 8, read again here with ``cdc_check.py`` on each seed's log: all 20 pairs inside their bounds on all four seeds.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 8 8 36

   * - Pair
     - Bound
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Worst path
   * - rx_sclk → dsp_clk
     - 8.00
     - 3.06
     - 2.16
     - 3.36
     - 3.46
     - link reset gating locked into its synchronizer
   * - tx_sclk → dsp_clk
     - 8.00
     - 2.35
     - 1.66
     - 1.95
     - 1.92
     - the same on the transmit link
   * - dsp_clk → rx_sclk
     - 8.00
     - 1.15
     - 1.46
     - 1.68
     - 1.38
     - receive FIFO read pointer or open flag
   * - dsp_clk → tx_sclk
     - 8.00
     - 1.12
     - 1.25
     - 1.69
     - 1.41
     - transmit FIFO read pointer or open flag
   * - rx_sclk → ref_clk
     - 8.14
     - 1.44
     - 0.98
     - 1.20
     - 0.97
     - divided clock into the monitor
   * - tx_sclk → ref_clk
     - 8.14
     - 0.94
     - 0.91
     - 1.39
     - 0.97
     - divided clock into the monitor
   * - ref_clk → rx_sclk
     - 8.14
     - 2.05
     - 2.59
     - 2.28
     - 2.51
     - clock present into the link reset
   * - ref_clk → tx_sclk
     - 8.14
     - 1.65
     - 1.88
     - 1.57
     - 1.70
     - clock present into the link reset
   * - ref_clk → eth_tx_clk
     - 8.00
     - 1.82
     - 0.97
     - 1.12
     - 1.25
     - clock present into the status synchronizer
   * - rx_sclk → eth_tx_clk
     - 8.00
     - 1.54
     - 1.56
     - 1.98
     - 1.57
     - FIFO overflow into the status synchronizer
   * - tx_sclk → eth_tx_clk
     - 8.00
     - 1.77
     - 1.42
     - 1.55
     - 1.46
     - FIFO overflow into the status synchronizer
   * - eth_tx_clk → dsp_clk
     - 8.00
     - 1.42
     - 1.61
     - 1.57
     - 1.65
     - transfer register into the committed settings
   * - dsp_clk → eth_tx_clk
     - 8.00
     - 2.29
     - 2.02
     - 2.18
     - 2.27
     - DSP reset into the SRAM host port's synchronizer, held detector result into the alarm count
   * - dsp_clk → sram_clk
     - 6.67
     - 4.08
     - 2.88
     - 3.35
     - 2.85
     - DSP reset into the SRAM engine's synchronizer
   * - sram_clk → dsp_clk
     - 6.67
     - 1.37
     - 1.80
     - 1.64
     - 1.94
     - drain FIFO read pointer or open flag
   * - eth_tx_clk → sram_clk
     - 6.67
     - 1.13
     - 1.20
     - 1.19
     - 1.13
     - host read address, lock toggle
   * - sram_clk → eth_tx_clk
     - 6.67
     - 2.21
     - 1.39
     - 1.44
     - 1.36
     - host read done and data, set status word
   * - sram_fb_clk → sram_clk
     - 6.67
     - 0.94
     - 0.94
     - 0.92
     - 0.94
     - read ring's Gray pointer
   * - eth_rx_clk → eth_tx_clk
     - 8.00
     - 1.13
     - 0.97
     - 1.03
     - 0.92
     - byte FIFO write pointer or open flag
   * - eth_tx_clk → eth_rx_clk
     - 8.00
     - 1.21
     - 1.23
     - 1.83
     - 1.46
     - byte FIFO read open flag

The worst paths were read from each seed's ``report.json``. The check does not see these paths:

* paths from or to a pin, which nextpnr reports as asynchronous and the script skips: the MDIO input, rst_n and the PLL lock into the reset synchronizers, and the LED outputs,
* the read paths of the dual-clock memories, which rest on the rules above and have no routed bound,
* the history read, MDIO and drain overrun crossings, which run 8's RTL did not have. Their clock pairs (dsp_clk to eth_tx_clk and back, and a pin into eth_tx_clk) are the same as before, so the next routed run checks the history ready level and both levels of the overrun handshake with their pairs.
