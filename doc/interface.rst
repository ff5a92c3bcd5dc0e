Receive monitor interface
=========================

The monitor is seen through its pins, its 32-bit register map and a UDP protocol that carries register accesses, block readout and events. This note gives what a testbench or a host needs to drive and check each of them. The behaviour behind the registers is in the specification (``doc/specification.rst``), the SRAM record layout and set status registers in the SRAM controller note (``doc/sram_controller.rst``), and the balls in the pin plan (``doc/pin_plan.rst``).

Ports
-----

All ports are on the top level ``gomera_top``. Link data is captured by IDDRX2F on the link's edge clock and leaves the I/O cells on the link's own ``sclk``, so every link port is timed against its forwarded clock and none against an internal clock.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 12 14 35

   * - Port
     - Dir
     - Bank
     - Standard
     - Clock
     - Use
   * - ref_clk
     - in
     - 0
     - LVCMOS25
     - own, 25 MHz
     - oscillator on ULC_GPLL1T_IN, PLL input and clock monitors
   * - rst_n
     - in
     - 1
     - LVCMOS33
     - none
     - external reset, active low, asynchronous
   * - rx_clk
     - in
     - 7
     - LVDS25
     - own, 245.76 MHz
     - receive link forwarded clock on PCLKT7_0, centre-aligned
   * - rx_f, rx_d[15:0]
     - in
     - 7
     - LVDS25
     - rx_clk, DDR
     - receive frame lane and data lanes
   * - tx_clk
     - in
     - 2
     - LVDS25
     - own, 245.76 MHz
     - transmit-reference forwarded clock on PCLKT2_0
   * - tx_f, tx_d[7:0]
     - in
     - 2
     - LVDS25
     - tx_clk, DDR
     - transmit-reference frame lane and data lanes
   * - sram_clk
     - out
     - 6
     - LVCMOS33
     - sram_clk
     - 150 MHz SRAM clock, forwarded by ODDRX1F
   * - sram_fb_clk
     - in
     - 6
     - LVCMOS33
     - own, 150 MHz
     - board return of sram_clk on PCLKT6_0, captures read data
   * - sram_a[19:0], sram_bw_n[3:0]
     - out
     - 4
     - LVCMOS33
     - sram_clk
     - word address, byte-write enables (active low)
   * - sram_dq[35:0]
     - inout
     - 6
     - LVCMOS33
     - sram_clk out, sram_fb_clk in
     - data
   * - sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n
     - out
     - 6
     - LVCMOS33
     - sram_clk
     - chip enable, write enable, output enable, advance or load, clock enable
   * - eth_txc, eth_tx_ctl, eth_txd[3:0]
     - out
     - 0
     - LVCMOS25
     - eth_tx_clk, DDR
     - RGMII transmit by ODDRX1F, PHY adds the clock delay
   * - eth_rxc
     - in
     - 0
     - LVCMOS25
     - own, 125 MHz
     - RGMII receive clock on PCLKT0_0
   * - eth_rx_ctl, eth_rxd[3:0]
     - in
     - 0
     - LVCMOS25
     - eth_rxc, DDR
     - RGMII receive by IDDRX1F, PHY adds the clock delay
   * - eth_mdc, eth_mdio
     - out, inout
     - 0
     - LVCMOS25
     - eth_tx_clk
     - PHY management, not driven in this release (MDC low, MDIO released)
   * - eth_rst_n
     - out
     - 0
     - LVCMOS25
     - eth_tx_clk
     - PHY reset, low while the host domain is in reset
   * - led[3:0]
     - out
     - 1
     - LVCMOS33
     - none
     - [0] receive locked, [1] transmit locked, [2] transmit joined, [3] Ethernet receive activity

The design never writes the PHY's management registers, so the board must set the PHY's internal RGMII delays and its 1000BASE-T full-duplex mode by its strap pins.

Register bus
------------

The host port masters a 32-bit register bus on eth_tx_clk, one access at a time: ``req`` (one-cycle pulse), ``we``, ``addr[11:0]`` (byte address, word aligned), ``wdata[31:0]``. The top level registers the bus once in each direction between the host port and its two targets, the register file and the SRAM status block (0x200 to 0x2FF), because they sit far apart on the device. The register file passes an access through three register stages (request, check, write) and answers three cycles after it takes the request, so the host port sees ``ack`` (one-cycle pulse), ``rdata[31:0]`` and ``err`` five cycles after its ``req`` for addresses 0x000 to 0x1FF. The SRAM status block answers one cycle after it takes the request, three cycles after ``req``. A new request must not be issued before the previous ``ack``. In simulation (``GOMERA_SIM``) the host port also offers ``reg_write`` and ``reg_read`` tasks that drive the same bus, so a testbench can reach the registers without the UDP path.

An access answers ``err = 1`` and changes nothing when:

* the address is unmapped or reserved, or a read-only register is written,
* a written value is illegal for its register,
* a pending register is written, or a commit is asked for, while a commit is outstanding (busy),
* the access needs logic that is in reset: a commit, snapshot arm or snapshot trigger while the DSP domain is in reset, a snapshot or set-lock command while the SRAM domain is in reset. The current register file refuses a snapshot arm or trigger only for an SRAM reset, so one written during a DSP reset alone is lost without an error.

A register whose value comes from another clock domain is read through a two-flop synchronizer and may be up to three cycles of the slower clock old when the register file samples it, one cycle after it takes the request, and two eth_tx_clk cycles older at ``ack``.

Register map
------------

Access types: RO read-only, RW read-write, W1 write 1 to pulse (reads 0), W1C write 1 to clear. "Pending" registers belong to the double-buffered settings set: a write changes the pending set, which the DSP domain loads at the first window start after a commit, and a read returns the pending value, not the one in use. The window record holds only the settings bank a window ran with. "Immediate" registers act on the cycle after the write. All registers live in the eth_tx_clk domain and return to their reset values on a host-domain reset, except where the table says otherwise.

General
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields and effect
   * - 0x000
     - ID
     - RO
     - 0x474D5031
     -
   * - 0x004
     - CONTROL
     - W1
     - 0
     - [0] commit the pending set, [1] arm the snapshot, [2] trigger the snapshot, [3] lock the newest valid window set, [4] unlock. Bits 0 to 2 act in the DSP domain and bits 3 and 4 in the SRAM domain, each a few cycles after the write.
   * - 0x008
     - STATUS
     - RO
     - see fields
     - [0] commit outstanding, [1] receive locked, [2] transmit locked, [3] receive clock present, [4] transmit clock present, [5] transmit joined, [6] PLL locked, [7] snapshot held, [31:16] host reset count (not reset by the host domain, 1 after power-up).
   * - 0x00C
     - ERROR
     - RO, W1C
     - 0
     - [0] illegal FRAME_LEN written, [1] write refused because a commit was outstanding, [2] drain overrun, [3] receive FIFO overflow, [4] transmit FIFO overflow. A bit set by an event in the same cycle as its W1C clear stays set.
   * - 0x010
     - FRAME_LEN
     - RW pending
     - 614,400
     - [19:0] samples per frame, a multiple of 512 from 40,960 to 614,400. Another value answers err, sets ERROR[0] and is not written. A committed change ends the current window as invalid.
   * - 0x014
     - WINDOW_LEN
     - RW pending
     - 1
     - [9:0] frames per window, 1 to 1,000.
   * - 0x018
     - FFT_SCHEDULE
     - RW pending
     - 0x3F0
     - [9:0] bit j set: butterfly stage j divides by 2 (stage 0 first).
   * - 0x01C
     - SKEW_WINDOW
     - RW pending
     - 64
     - [8:0] 0 to 256 receive samples by which the transmit marker may lead.
   * - 0x020
     - BAND_A_PRODUCT
     - RW pending
     - 0
     - [0] 0: T1²·conj(T2), 1: T2²·conj(T1).
   * - 0x024
     - BAND_A_NCO
     - RW pending
     - 0
     - [31:0] phase increment per sample, 2³² is one cycle per sample.
   * - 0x028
     - BAND_A_REF_DELAY
     - RW pending
     - 0
     - [8:0] 0 to 511 samples.
   * - 0x030
     - BAND_B_PRODUCT
     - RW pending
     - 1
     - as band A
   * - 0x034
     - BAND_B_NCO
     - RW pending
     - 0
     - as band A
   * - 0x038
     - BAND_B_REF_DELAY
     - RW pending
     - 0
     - as band A
   * - 0x040
     - SNAPSHOT_STREAM
     - RW pending
     - 0
     - [2:0] 0 to 5: A0, A1, B0, B1, RA, RB. The stream is taken from the settings of the window in which the captured frame starts.

Unlisted addresses from 0x000 to 0x0FF are unmapped.

Detector settings and results
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Band A uses the block at 0x100 and band B the block at 0x140, with the offsets below. The settings are pending registers. The register file holds these registers. The detectors write the results in the DSP domain after each decision of a band, and the register file takes them into the host domain by a toggle handshake while the DSP side holds the decision stable until the band's next one. They return to their reset values on a host-domain reset and on a DSP reset, and are written again at the next decision.

A signed range register holds ``low`` in [9:0] and ``high`` in [25:16], both 10-bit two's complement bin indices from −512 to 511. A write with low greater than high answers err and is not written.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and effect
   * - 0x00
     - NR_RANGE0
     - RW pending
     - 0x80B4034C
     - signed range, [31] enable. Reset: enabled, −180 to 180.
   * - 0x04
     - NR_RANGE1
     - RW pending
     - 0
     - signed range, [31] enable. Reset: disabled. The band power sums the union of the enabled ranges.
   * - 0x08
     - REF_RANGE
     - RW pending
     - 0x00780388
     - signed range of the reference's occupied bins. Reset: −120 to 120.
   * - 0x0C
     - FLOOR_MODE
     - RW pending
     - 0x00400000
     - [0] 0: programmed floor, 1: tracked floor. [26:16] FLOOR_TRACK, 1 to 1,024 valid windows over which the tracked floor takes its minimum (reset 64).
   * - 0x10
     - FLOOR
     - RW pending
     - 0
     - [31:0] programmed floor, band power per segment and branch, 8 fractional bits. 0 disables the noise-rise alarm in mode 0.
   * - 0x14
     - NR_THRESHOLD
     - RW pending
     - 0x0001FECA
     - [31:0] noise-rise ratio threshold, Q16. Reset 130,762 (3 dB).
   * - 0x18
     - PIM_THRESHOLD
     - RW pending
     - 0x00020000
     - [31:0] PIM threshold T, Q16: alarm when K·Σγ² ≥ T·M for either branch. Reset 2.0.
   * - 0x20
     - RESULT_WINDOW
     - RO
     - 0xFFFFFFFF
     - window sequence number of the last decision, 0xFFFFFFFF before the first. It changes only after the history entry of that window is written.
   * - 0x24
     - RESULT_FLAGS
     - RO
     - 0
     - [0] decided, [1] rx-valid, [2] ref-valid, [3] floor present, [4] noise-rise alarm, [5] PIM alarm branch 0, [6] PIM alarm branch 1.
   * - 0x28
     - RESULT_RATIO
     - RO
     - 0
     - noise-rise ratio, Q16, saturating.
   * - 0x2C
     - RESULT_COHERENCE0
     - RO
     - 0
     - Σγ² of branch 0 (A0 or B0), Q16.
   * - 0x30
     - RESULT_COHERENCE1
     - RO
     - 0
     - Σγ² of branch 1 (A1 or B1), Q16.
   * - 0x34
     - RESULT_FLOOR
     - RO
     - 0
     - floor used by the last decision, same format as FLOOR.
   * - 0x38
     - ALARM_COUNT
     - RO
     - 0
     - [15:0] noise-rise alarms, [31:16] PIM alarms since the last DSP or host-domain reset, each saturating.

Offsets 0x1C and 0x3C of each block and addresses 0x180 to 0x1BF are reserved and answer err. Addresses 0x1C0 to 0x1FF are reserved for the per-bin masks of the later release (MASK_A_INDEX 0x1C0, MASK_A_DATA 0x1C4, MASK_B_INDEX 0x1C8, MASK_B_DATA 0x1CC, one bit per bin and decision, 32 bins per data word). In this release every access to them answers err, so a host can tell that masks are absent.

Window and set status
^^^^^^^^^^^^^^^^^^^^^

Addresses 0x200 to 0x2FF hold the window set status (newest valid set, locked set, set states), the window counts, the snapshot status (state, captured frame number, ignored trigger count, words written) and the SRAM reset count. They are defined in the SRAM controller note.

Host port
^^^^^^^^^

These registers are immediate and act on the host port only. A change of address or port takes effect after the response to the write that made it has been sent, so that response still leaves from the old address.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 14 46

   * - Addr
     - Name
     - Access
     - Reset
     - Fields and effect
   * - 0x300
     - HOST_MAC_HIGH
     - RW
     - 0x00000247
     - [15:0] MAC address bytes 0 and 1 (02:47:4D:50:00:01 after reset, locally administered)
   * - 0x304
     - HOST_MAC_LOW
     - RW
     - 0x4D500001
     - MAC address bytes 2 to 5
   * - 0x308
     - HOST_IP
     - RW
     - 0xA9FE4D50
     - IPv4 address (169.254.77.80 after reset)
   * - 0x30C
     - HOST_PORT
     - RW
     - 18256
     - [15:0] UDP port of requests and source port of responses and events
   * - 0x310
     - EVENT_CONTROL
     - RW
     - 0
     - [0] send alarm events, [1] send window-complete events. Every write also records the source MAC, IPv4 address and UDP port of its request as the event destination.
   * - 0x314
     - EVENT_DEST_IP
     - RO
     - 0
     - IPv4 address of the event destination
   * - 0x318
     - EVENT_DEST_PORT
     - RO
     - 0
     - [15:0] UDP port of the event destination
   * - 0x31C
     - EVENT_SEQUENCE
     - RO
     - 0
     - sequence number of the last event sent
   * - 0x320
     - HOST_COUNTS
     - RO
     - 0
     - [15:0] requests refused (stale, sequence, malformed), [31:16] responses replayed, each saturating

Unlisted addresses from 0x300 to 0xFFF are unmapped.

Host protocol
-------------

The host port answers ARP requests for HOST_IP and carries UDP datagrams to HOST_PORT. It runs 1000BASE-T full duplex only, drops frames with a bad FCS, IPv4 packets with options or fragments, and datagrams for other addresses or ports, and does not answer ICMP. UDP checksums are sent as zero and not checked, because the Ethernet FCS covers the link. Every multi-byte field is big-endian.

The host sends one sequenced request at a time and waits for its response, resending the same request if none comes. The device executes requests in arrival order and answers every request it does not drop, from HOST_PORT to the source MAC, address and port of the request. It holds one request at a time and drops a request that arrives while the previous one is still being handled.

Request
^^^^^^^

Every request is a 20-byte UDP payload.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x474D
   * - 2
     - 1
     - version 1
   * - 3
     - 1
     - operation: 0 QUERY, 1 READ, 2 WRITE, 3 BLOCK_READ
   * - 4
     - 2
     - host reset count as last learned by the host
   * - 6
     - 2
     - zero
   * - 8
     - 4
     - sequence number (for QUERY a tag that the response echoes)
   * - 12
     - 4
     - address: register byte address for READ and WRITE, region and first item for BLOCK_READ, zero for QUERY
   * - 16
     - 4
     - data: value for WRITE, item count for BLOCK_READ, zero otherwise

A payload shorter than 20 bytes or without the magic is dropped. A request with the magic and a wrong version, length or operation is refused as malformed.

Response
^^^^^^^^

A response has a 24-byte header and, for BLOCK_READ, a body of at most 1,448 bytes, so that it fits one 1,500-byte IP packet.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x474D
   * - 2
     - 1
     - version 1
   * - 3
     - 1
     - operation, echoed
   * - 4
     - 2
     - host reset count of the request, echoed
   * - 6
     - 2
     - body length in bytes
   * - 8
     - 4
     - sequence number, echoed
   * - 12
     - 4
     - address, echoed
   * - 16
     - 2
     - host reset count of the device now
   * - 18
     - 1
     - status
   * - 19
     - 1
     - [0] replayed, other bits zero
   * - 20
     - 4
     - READ: register value. QUERY: last executed sequence number. BLOCK_READ: items returned. WRITE: zero.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - executed
   * - 1
     - BUS_ERROR
     - executed, the register bus answered err (unmapped, illegal value, busy, or target in reset)
   * - 2
     - STALE
     - refused: the request's reset count is not the device's
   * - 3
     - SEQUENCE
     - refused: the sequence number is neither the next one nor a replay of the last one
   * - 4
     - MALFORMED
     - refused: wrong version, length or operation
   * - 5
     - RANGE
     - executed: block read outside its region, or item count 0 or above the maximum
   * - 6
     - NOT_LOCKED
     - executed: sums of a set the host has not locked
   * - 7
     - NOT_HELD
     - executed: snapshot read while no snapshot is held
   * - 8
     - RESET
     - executed: the SRAM domain was in reset or was reset during the read

Sequence and reset count
^^^^^^^^^^^^^^^^^^^^^^^^

The device keeps the last executed sequence number (0 after a host-domain reset) and the response to it.

#. QUERY is answered at once with the device's count and the last executed sequence number. It has no count or sequence check and changes nothing, not even the stored response.
#. A request whose reset count differs from the device's is refused as STALE.
#. A request whose sequence number is one more than the last executed one (modulo 2³²) is executed. Its sequence number becomes the last executed one and its response is stored, whatever its status.
#. A request whose sequence number, operation, address, data and source equal those of the last executed request gets the stored response again with the replayed flag set. It is not executed again.
#. Every other request is refused as SEQUENCE.

Refusals (STALE, SEQUENCE, MALFORMED) change nothing and are not stored, so a later duplicate of the executed request still gets its replay. The host matches a response to its outstanding request on the echoed count, sequence number, operation and address, and discards every other response as a late copy. A STALE response proves that the request can never execute, but not whether it did before the reset. After one, the host takes the device's count from the response (or a QUERY), restarts at sequence number 1, and writes its settings again, because the registers are back at their defaults.

A host that restarts its own software must learn the count and last number with QUERY and continue from there, and must wait 2 s (the assumed datagram lifetime of its network) before its first request if requests of its previous run may still be in flight. Two hosts sharing the device refuse each other's requests (SEQUENCE) and get no wrong replay, because the replay also compares the source.

Block read
^^^^^^^^^^

The address of a BLOCK_READ holds the region in [31:24], the set or band in [23:20] and the first item in [19:0]. The data field holds the item count.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 12 12 36

   * - Region
     - Contents
     - [23:20]
     - Items
     - Item bytes
     - Maximum per request
   * - 1
     - window sums
     - set 0 to 2
     - 14,336
     - 7
     - 206
   * - 2
     - window record
     - set 0 to 2
     - 16
     - 5
     - 16
   * - 3
     - noise-rise history (answers RANGE in this release)
     - band 0 or 1
     - 1,024
     - 5
     - 289
   * - 4
     - snapshot
     - 0
     - 614,400
     - 5
     - 289

Item formats:

* Window sum: item ``i = k·14 + v`` for natural bin k and value v in drain order (A0.P, A0.Cr, A0.Ci, A1.P, A1.Cr, A1.Ci, B0.P, B0.Cr, B0.Ci, B1.P, B1.Cr, B1.Ci, RA.Q, RB.Q). Seven bytes, the 56-bit sum big-endian, unsigned for P and Q and two's complement for C.
* Window record and snapshot: one 36-bit SRAM word as five bytes, ``{4'b0, word[35:32]}`` then word[31:0]. A snapshot word is ``{tag[3:0], I[15:0], Q[15:0]}`` with tag[0] frame start, tag[1] rx_ok, tag[2] tx_ok and tag[3] on the last word of the capture. The record layout is in the SRAM controller note.
* History entry (defined, not yet readable): the entry for window sequence n is item n mod 1,024. Five bytes, ``{4'b0, flags[3:0]}`` then the noise-rise ratio (Q16). Flags: [0] decided and rx-valid, [1] ref-valid, [2] noise-rise alarm, [3] PIM alarm.

The host port checks the region, set, first item and count, and answers RANGE without any SRAM access when they do not fit. The detector history is held in the detectors, but its read port is not connected to the host port in this release, so every region 3 request answers RANGE. The block reader then checks the lock or the held snapshot once, at the start of the request, and turns the request into single-word SRAM reads (two per sum, one per record or snapshot word). Each read passes one register stage each way between the block reader and the SRAM controller.

A sums read needs the set locked by the host (CONTROL[3]), because summing never touches a locked set. A record read is allowed on any set. A snapshot read needs the snapshot held. Each SRAM read waits at most one write burst, so 206 sums take about 79 µs (an estimate from the handshake, latency and register-stage cycles, not a measurement). A block read that has not finished within 2¹⁸ eth_tx_clk cycles (2.1 ms) answers RESET, and so does a read that the SRAM controller refuses because its domain is in reset.

Events
^^^^^^

With EVENT_CONTROL enabled, the device sends unsolicited datagrams to the event destination. Events are not acknowledged or resent. The host finds a lost event from a gap in the event sequence and reads the result registers and window records instead, because the history cannot be read in this release.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x474D
   * - 2
     - 1
     - version 1
   * - 3
     - 1
     - operation 0x80 (event)
   * - 4
     - 2
     - host reset count of the device
   * - 6
     - 2
     - body length in bytes
   * - 8
     - 4
     - event sequence number, 1 for the first event after a host-domain reset
   * - 12
     - 1
     - event type: 1 alarm, 2 window complete
   * - 13
     - 1
     - band (0 A, 1 B) for an alarm, 0xFF for window complete
   * - 14
     - 2
     - zero
   * - 16
     - 4
     - window sequence number

The alarm body (16 bytes) holds RESULT_FLAGS, RESULT_RATIO, RESULT_COHERENCE0 and RESULT_COHERENCE1 of the band, 4 bytes each. The window-complete body (16 bytes) holds the set number (1 byte), flags (1 byte: [0] valid, [1] ref-valid), frames and reference frames (2 bytes each), receive segments and reference segments (4 bytes each), and 2 zero bytes.

The counts in a window record and a window-complete event cover the rx-valid frames of the window only. Reference segments also include the ref_ok segments of a ref-invalid frame, whose C and Q are in the window sums. Such a window is not ref-valid, and its C and Q sums must not be used.

A band whose decision raises an alarm sends one alarm event. The window-complete event of a window is sent after both bands have decided, so a window's alarms come before its completion. The first alarm event leaves the RGMII pins within 0.75 ms of the window's closing marker, whatever the host does, because events queue only behind the datagram already in transmission.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Host read of sums against summation of the same set
     - Cannot happen through the host port. A sums read of a set that SET_STATE does not show locked answers NOT_LOCKED, and rotation never opens a locked set. The lock state reaches the host port within a few hundred nanoseconds, well before the response to the lock write has left. At the SRAM itself a read of a set being summed returns the word as it is at that moment (SRAM controller note).
   * - Host read of a record against the record's rewrite
     - Allowed on any set. Word 1 (set status) is written first as summing and last as valid or invalid, so a record whose word 1 reads valid before and after the other words is complete.
   * - Lock against rotation
     - In one SRAM cycle unlock acts first, then lock, then rotation. The lock takes the set that is newest valid in the cycle it reaches the SRAM domain, and a set becomes newest only after its record is complete, so a lock never takes a set still being written. Which set that is depends on when the lock arrives against a closing window (order free), and SET_STATE says which. A lock with no valid set keeps the previous lock and sets SET_STATE[4]. With one set locked, two remain for summing and for the newest result.
   * - Unlock against a block read of that set
     - Cannot meet through the host port, which executes one request at a time, so the read has its response before the unlock executes.
   * - Snapshot write, drain and host read on the SRAM
     - One access per cycle, grouped by direction: writes go snapshot, record, drain, and reads go host, drain, with one idle cycle at each change of direction. Their address ranges are disjoint. A host read waits at most one write burst. A snapshot read while no snapshot is held answers NOT_HELD. See the SRAM controller note for cycle-level outcomes.
   * - Snapshot arm and trigger in one CONTROL write, or an alarm trigger and an arm in the same cycle
     - Order free. The trigger either starts the capture (arm first) or is ignored and counted. Write arm and trigger separately.
   * - Set lock and unlock in one CONTROL write
     - Order free, because the two pulses cross separately. If they reach the SRAM domain in one cycle, unlock acts first and the newest valid set ends locked. SET_STATE says which.
   * - Pending write against a window load
     - A commit moves the whole pending set. It loads at the first window start after the DSP domain has copied it, and a later commit copied before that start replaces it. Writes while the commit is outstanding answer err (busy) and change nothing. A window never runs on parts of two sets.
   * - Commit against a DSP reset
     - A commit during the DSP reset answers err. A commit accepted just before the reset completes its copy after the reset ends, and STATUS[0] stays set until then.
   * - Commit against a host reset
     - The transfer register and its toggle have no reset, so an accepted commit still reaches the DSP domain. The pending set returns to its defaults.
   * - ERROR W1C against a new error in the same cycle
     - The new error wins and the bit stays set.
   * - History read against the detector's write of the same entry
     - Cannot happen in this release, because the history is not readable. Once it is, a read of the entry being written returns undefined data for that entry. Entries up to RESULT_WINDOW are complete, and the host reads only those.
   * - Result registers against a new decision
     - Each register is consistent with itself. A host that reads several result registers compares RESULT_WINDOW before and after.
   * - QUERY against sequenced requests
     - Order free. The query changes nothing.
   * - Duplicate request against the next request
     - Resolved by the sequence rules above: a duplicate of the last executed request replays, an older one is refused, and nothing executes twice.
   * - Response against event on the transmit side
     - Datagrams leave in the order they are ready. Either may wait for one datagram already in transmission (at most 12.3 µs).
   * - Any access during a reset of the logic behind it
     - Register bus: err, nothing changes. Host port in reset: the request is dropped without response. Block read during an SRAM reset: RESET status.
   * - First access after a reset ends
     - Served normally, with two exceptions. After an SRAM reset, host reads and the registers at 0x200 answer err until two eth_tx_clk cycles after the release, and block reads then wait for the read latency measurement. After a host-domain reset the first sequenced request must carry the new count and sequence number 1.
