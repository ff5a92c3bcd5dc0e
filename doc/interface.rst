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
     - word address, byte-write enables (active low, all four low on every write)
   * - sram_dq[35:0]
     - inout
     - 6
     - LVCMOS33
     - sram_clk out, sram_fb_clk in
     - data, written two sram_clk rises after its write command, as on a pipelined NoBL part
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
     - PHY management, clause 22, MDC is eth_tx_clk / 64 (see `PHY management`_)
   * - eth_rst_n
     - out
     - 0
     - LVCMOS25
     - eth_tx_clk
     - PHY reset, low from one cycle after a host-domain reset starts until 10 ms after it ends (see `PHY reset`_)
   * - led[3:0]
     - out
     - 1
     - LVCMOS33
     - none
     - [0] receive locked, [1] transmit locked, [2] transmit joined, [3] Ethernet receive activity

The design writes no PHY register on its own. The host reaches the PHY's management registers through MDIO_COMMAND, but only over the Ethernet link, so the PHY's strap pins must give 1000BASE-T full duplex with the internal RGMII delays on both directions from its reset.

PHY reset
^^^^^^^^^

eth_rst_n falls one eth_tx_clk cycle after a host-domain reset starts (rst_n low, PLL lock lost, or a reset of that domain alone) and rises 1,250,000 eth_tx_clk cycles (10 ms) after the reset ends, so a PHY reset after configuration lasts at least 10 ms. That figure is the PHY's minimum reset pulse, assumed here as a typical data-sheet value and to be checked against the board's PHY. A 21-bit counter on eth_tx_clk in ``gomera_top`` (PHY_RESET_CYCLES) makes the stretch. The release after configuration is not stretched, and eth_rst_n rises one cycle after that first reset ends, because the board holds the PHY in reset until configuration ends. The board must make that hold at least as long as the PHY's minimum pulse.

During the stretch the host domain is out of reset, but the PHY keeps its link down. The host gets no response and no event, and every datagram it sends is lost. After the PHY leaves reset it brings the link up in its own time (autonegotiation, not set by the design), and the host's resends reach the device again. READ, WRITE and BLOCK_READ then answer NO_SESSION until the host opens a new session, and STATUS shows the stepped reset count.

Register bus
------------

The host port masters a 32-bit register bus on eth_tx_clk, one access at a time: ``req`` (one-cycle pulse), ``we``, ``addr[11:0]`` (byte address, word aligned), ``wdata[31:0]``. The top level registers the bus once in each direction between the host port and its two targets, the register file and the SRAM status block (0x200 to 0x2FF), because they sit far apart on the device. The register file passes an access through three register stages (request, check, write) and answers three cycles after it takes the request, so the host port sees ``ack`` (one-cycle pulse), ``rdata[31:0]`` and ``err`` five cycles after its ``req`` for addresses 0x000 to 0x1FF. The SRAM status block answers one cycle after it takes the request, three cycles after ``req``. A new request must not be issued before the previous ``ack``.

An access answers ``err = 1`` and changes nothing when:

* the address is unmapped or reserved, or a read-only register is written,
* a written value is illegal for its register, which for a pending register includes any bit set outside its fields (other registers ignore such bits),
* a pending register is written, or a commit is asked for, while a commit is outstanding (busy),
* CONTROL.arm is written while the committed FRAME_LEN is below 87,040 (see CONTROL),
* the access needs logic that is in reset: a commit, snapshot arm or snapshot trigger while the DSP domain is in reset, a snapshot or set-lock command while the SRAM domain is in reset. A held snapshot then stays held and readable.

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
     - [0] commit the pending set, [1] arm the snapshot, [2] trigger the snapshot, [3] lock the newest valid window set, [4] unlock. Bits 0 to 2 act in the DSP domain and bits 3 and 4 in the SRAM domain, each a few cycles after the write. A write with [1] set answers err while the committed FRAME_LEN is below 87,040, so that the SRAM stays under 70 % busy during a capture. The committed FRAME_LEN is the value of the last accepted commit since configuration (614,400 before any), not the pending value and not the running window's. A host-domain reset does not change it. A commit in the same write does not count, and the write is then refused as a whole.
   * - 0x008
     - STATUS
     - RO
     - see fields
     - [0] commit outstanding, [1] receive locked, [2] transmit locked, [3] receive clock present, [4] transmit clock present, [5] transmit joined, [6] PLL locked, [7] snapshot held, [8] a host session is open, [31:16] host reset count (not reset by the host domain, 1 after power-up).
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
   * - 0x044
     - MDIO_COMMAND
     - RW immediate
     - 0
     - [15:0] write data, [20:16] PHY register, [25:21] PHY address, [26] 1 read, 0 write. A write starts one management frame and reads back as written, with [31:27] as 0. A write while a frame runs answers err and changes nothing.
   * - 0x048
     - MDIO_STATUS
     - RO
     - 0
     - [15:0] data of the last completed read, [16] busy. Busy is set from the cycle after an accepted MDIO_COMMAND write until its frame ends.

Unlisted addresses from 0x000 to 0x0FF are unmapped.

PHY management
^^^^^^^^^^^^^^

Each accepted MDIO_COMMAND write sends one clause 22 frame of 64 bits, most significant bit first in every field:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Bits
     - Field
     - Value
   * - 0 to 31
     - preamble
     - 32 ones
   * - 32, 33
     - start
     - 01
   * - 34, 35
     - operation
     - 10 read, 01 write
   * - 36 to 40
     - PHY address
     - MDIO_COMMAND[25:21]
   * - 41 to 45
     - register
     - MDIO_COMMAND[20:16]
   * - 46, 47
     - turnaround
     - write: 10 driven by the device. Read: released for both bits, the PHY drives 0 in the second.
   * - 48 to 63
     - data
     - write: MDIO_COMMAND[15:0] driven by the device. Read: released, driven by the PHY.

MDC runs at eth_tx_clk / 64 (1.953 MHz, 512 ns) only during a frame and is low between frames. Each bit takes 32 eth_tx_clk cycles with MDC low followed by 32 with MDC high. MDC, the MDIO output and its enable all leave registers clocked by eth_tx_clk, and the device changes MDIO in the same cycle as MDC falls, so the PHY sees 256 ns of setup and hold at its rising edge, less the few nanoseconds of skew between the two pins. The device samples MDIO at the eth_tx_clk edge that raises MDC, through a two-flop synchronizer, so it takes the value from before that edge has reached the PHY. A PHY that changes its output 0 to 300 ns after a rising edge leaves at least 195 ns of setup margin at the device.

A frame takes 4,096 eth_tx_clk cycles (32.8 µs) from the cycle after the MDIO_COMMAND write takes effect. MDIO_STATUS[15:0] changes only when a read frame ends and then holds its 16 data bits. Between frames and in the turnaround and data bits of a read the device releases MDIO, and the pull-up of the pin holds it high, so a read of an absent PHY returns 0xFFFF. A host-domain reset ends a frame at once, with MDC low, MDIO released and MDIO_STATUS cleared. The PHY sees a cut frame, which the preamble of the next frame ends.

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
     - [15:0] noise-rise alarms, [31:16] windows whose PIM alarm is raised on either branch, since the last DSP or host-domain reset, each saturating.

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
     - [15:0] requests refused (no session, stale, sequence, malformed), [31:16] responses replayed, each saturating

Unlisted addresses from 0x300 to 0xFFF are unmapped.

Host protocol
-------------

The host port answers ARP requests for HOST_IP and carries UDP datagrams to HOST_PORT. It runs 1000BASE-T full duplex only, drops frames with a bad FCS, IPv4 packets with options, fragments or a bad header checksum, UDP datagrams whose length does not match the IPv4 packet, and datagrams for other addresses or ports, and does not answer ICMP. UDP checksums are sent as zero and not checked, because the Ethernet FCS covers the link. Every multi-byte field is big-endian.

The host sends one sequenced request at a time and waits for its response, resending the same request if none comes. The device executes requests in arrival order and answers every request it does not drop, from HOST_PORT to the source MAC, address and port of the request. It holds one request at a time and drops a request that arrives while the previous one is still being handled.

Request
^^^^^^^

Every request is a 24-byte UDP payload of protocol version 2.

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
     - version 2
   * - 3
     - 1
     - operation: 0 QUERY, 1 READ, 2 WRITE, 3 BLOCK_READ, 4 OPEN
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
     - address: register byte address for READ and WRITE, region and first item for BLOCK_READ, zero for QUERY and OPEN
   * - 16
     - 4
     - data: value for WRITE, item count for BLOCK_READ, the new session number for OPEN, zero for QUERY and READ
   * - 20
     - 4
     - session number for READ, WRITE and BLOCK_READ. QUERY and OPEN do not check it.

A payload shorter than 20 bytes or without the magic is dropped. A request with the magic is refused as malformed when its version is not 2, its payload is not 24 bytes, its operation is above 4, or it is an OPEN of session number 0. A version 1 request therefore answers MALFORMED.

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
     - version 2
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
     - READ: register value. QUERY: last executed sequence number. BLOCK_READ: items returned. OPEN: the data field of the request (the session number), in every response to an OPEN. WRITE and refusals of the other operations: zero.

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
     - refused: wrong version, length or operation, or OPEN of session 0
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
   * - 9
     - NO_SESSION
     - refused: READ, WRITE or BLOCK_READ while no session is open, or with another session number

Sessions, sequence and reset count
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reset count alone cannot tell one configuration from the next, because it starts again at 1 after every configuration. The host therefore works in a session whose number it chooses. The device keeps the session number, the last executed sequence number and the response to the last executed request. Every host-domain reset and every configuration set the session and the last executed number to 0 and empty the stored response. STATUS[8] reads 1 while the session is not 0.

The device checks a request in this order, and the first rule that applies decides:

#. A malformed request is refused as MALFORMED.
#. QUERY is answered at once with the device's count and the last executed sequence number. It has no other check and changes nothing, not even the stored response.
#. A READ, WRITE or BLOCK_READ is refused as NO_SESSION while the device's session is 0 or differs from the request's session number. OPEN skips this rule.
#. A request whose reset count differs from the device's is refused as STALE.
#. A request whose sequence number, operation, address, data and source equal those of the last executed request gets the stored response again with the replayed flag set. It is not executed again.
#. An OPEN whose session number differs from the device's session is executed, whatever its sequence number. Its number becomes the device's session, its sequence number becomes the last executed one, and its response (OK) is stored.
#. A READ, WRITE or BLOCK_READ whose sequence number is one more than the last executed one (modulo 2³²) is executed. Its sequence number becomes the last executed one and its response is stored, whatever its status.
#. Every other request is refused as SEQUENCE. This includes an OPEN of the device's own session that is not a replay.

Refusals (NO_SESSION, STALE, SEQUENCE, MALFORMED) change nothing and are not stored, so a later duplicate of the executed request still gets its replay. Because a reset clears the session, a READ, WRITE or BLOCK_READ sent before a host-domain reset is refused as NO_SESSION before its count is looked at, and STALE in practice answers an OPEN under an old count.

The host must follow these rules:

* It keeps one sequenced request (READ, WRITE, BLOCK_READ or OPEN) outstanding and resends it unchanged until a response matches it. A response matches on the echoed count, sequence number, operation and address, and for an OPEN also on the session number in the value field. Every other response is a late copy and is discarded.
* To start, it learns the count with QUERY and sends an OPEN under that count, with any sequence number and a session number it has never used, also counting earlier runs of its software (a number from a real-time clock or a random source serves). Its next request carries the sequence number of the OPEN plus one.
* After the OK of an OPEN it waits the datagram lifetime of its network (2 s assumed for a local segment) before the first request of the session, and then writes its settings, because the session may follow a reset. Without the wait, a copy of the OPEN still in flight can open the same session again after a configuration, and the host's next request then executes on registers at their defaults without the host knowing.
* After NO_SESSION it waits the datagram lifetime, takes the count from the response or from a QUERY, opens a session with a new number and writes its settings again. The device has been reset or configured (its registers are at their defaults) or another host has opened a session. The refused request can never execute, because its session is never opened again, but it may have executed before the reset.
* After STALE of an OPEN it takes the count from the response or from a QUERY and opens a session with a new number. It never uses the refused number again, because a configuration brings the count back to 1 and a copy of the refused OPEN can then still execute.

Two hosts sharing the device end each other's sessions, so the device serves one host at a time. No host gets another's response as a replay, because the replay also compares the source.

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
     - noise-rise history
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
* History entry: the entry for window sequence n is item n mod 1,024. Five bytes, ``{4'b0, flags[3:0]}`` then the noise-rise ratio (Q16). Flags: [0] decided and rx-valid, [1] ref-valid, [2] noise-rise alarm, [3] PIM alarm.

The host port checks the region, set, first item and count, and answers RANGE without any SRAM access when they do not fit. The block reader then checks the lock or the held snapshot once, at the start of the request, and turns the request into single-word SRAM reads (two per sum, one per record or snapshot word). Each read passes one register stage each way between the block reader and the SRAM controller.

A history read (region 3) does not use the SRAM. The block reader reads one entry a cycle from the detectors' read port, so 289 entries take about 300 eth_tx_clk cycles. An entry that has not been decided since the last DSP reset reads as zero. A history read answers RESET when the detectors are in a DSP reset or still clearing the history after one (1,024 dsp_clk cycles after the reset ends), at the request or at any time until four cycles after its last entry. Its entries are then not sent.

A sums read needs the set locked by the host (CONTROL[3]), because summing never touches a locked set. A record read is allowed on any set. A snapshot read needs the snapshot held. Each SRAM read waits at most one write burst, except behind the drain of a window's first frame, which only writes. There it waits until that drain's writes end, about 0.2 ms without a capture. A block of 206 sums therefore takes about 79 µs, plus up to 0.2 ms when the read meets a first-frame drain (an estimate from the handshake, latency and register-stage cycles and the drain's 28,672 writes, not a measurement). A block read that has not finished within 2¹⁸ eth_tx_clk cycles (2.1 ms) answers RESET, and so does a read that the SRAM controller refuses because its domain is in reset.

Events
^^^^^^

With EVENT_CONTROL enabled, the device sends unsolicited datagrams to the event destination. Events are not acknowledged or resent. The host finds a lost event from a gap in the event sequence and reads the history (block read region 3), the result registers and the window records instead.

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
     - version 2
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

A band whose decision raises an alarm sends one alarm event. The window-complete event of a window is sent after both bands have decided, so a window's alarms come before its completion. The first alarm event leaves the RGMII pins within 0.81 ms of the window's closing marker, whatever the host does, because events queue only behind the datagram already in transmission.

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
     - In one SRAM cycle unlock acts first, then lock, then rotation. The lock takes the set that is newest valid in the cycle it reaches the SRAM domain, and a set becomes newest only after its record is complete, so a lock never takes a set still being written. Which set that is depends on when the lock arrives against a closing window (order free), and SET_STATE says which. A lock with no valid set keeps the previous lock and sets SET_STATE[4]. A new window sums into the first set, of those after the current one in rotation order and then the current set itself, that is neither locked nor the newest valid set. With one set locked, two remain for summing and for the newest result, so the newest valid set keeps that role until a newer window closes valid.
   * - Unlock against a block read of that set
     - Cannot meet through the host port, which executes one request at a time, so the read has its response before the unlock executes.
   * - Snapshot write, drain and host read on the SRAM
     - One access per cycle, grouped by direction: writes go snapshot, record, drain, and reads go host, drain, with one idle cycle at each change of direction. Their address ranges are disjoint. A host read waits at most one write burst, except behind the drain of a window's first frame, which only writes. There it waits until that drain's writes end, about 0.2 ms without a capture. A snapshot read while no snapshot is held answers NOT_HELD. See the SRAM controller note for cycle-level outcomes.
   * - Snapshot arm and trigger in one CONTROL write, or an alarm trigger and an arm in the same cycle
     - Order free, because the two pulses cross separately. A trigger that reaches the capture before the arm is ignored and counted, unless the capture was armed already, in which case it starts the capture and the arm is then ignored. A trigger after the arm starts the capture. If both reach the capture in the same dsp_clk cycle, the arm wins: the capture is armed, and the trigger is lost, counted only if the capture was not armed before. Write arm and trigger separately.
   * - Snapshot arm against a FRAME_LEN commit
     - An arm is checked against the last accepted commit when the register file takes the arm. The window in progress may still run the previous length until the next window start, and a commit of a shorter length after the arm is accepted, so in both cases a capture can overlap a drain at a length below 87,040 and make it overrun (ERROR[2], window invalid). Arm only after a window of the committed length has started, at most one frame of the previous length after STATUS[0] clears, and commit no length below 87,040 while a snapshot is armed or waiting.
   * - Snapshot arm against a capture in progress or a held snapshot
     - An arm while the capture waits for its marker or runs is ignored without an error, and the capture goes on. An arm while a snapshot is held arms the capture again and releases the snapshot once the arm reaches the SRAM domain: SNAPSHOT_STATE[4] clears and snapshot reads answer NOT_HELD, although the words stay in the SRAM until the next capture writes over them. If the arm reaches the SRAM domain before the last word of the finished capture is written, the snapshot still ends held, and the next capture's first word releases it.
   * - Snapshot block read against a new capture
     - A capture needs an arm, which is a request of its own and releases the held snapshot, and the block reader checks the held snapshot only at the start of a read. The two meet only after the late arm of the row above: a read that starts while that snapshot shows held can return words of the next capture if a trigger starts one during the read. Read the snapshot before arming again.
   * - Set lock and unlock in one CONTROL write
     - Order free, because the two pulses cross separately. If they reach the SRAM domain in one cycle, unlock acts first and the newest valid set ends locked. SET_STATE says which.
   * - Pending write against a window load
     - A commit moves the whole pending set. It loads at the first window start after the DSP domain has copied it, and a later commit copied before that start replaces it. Writes while the commit is outstanding answer err (busy) and change nothing. A window never runs on parts of two sets.
   * - CONTROL write that combines a commit with other bits, against an outstanding commit or a reset
     - The write is checked as a whole. A commit while a commit is outstanding, or while the DSP domain is in reset, answers err, and then no bit of the write acts. Bits 1 and 2 while the DSP domain is in reset, and bits 1 to 4 while the SRAM domain is in reset, answer err in the same way, a commit in the same write included. An accepted write acts on each bit in its own domain, in no fixed order between domains. Immediate registers (MDIO_COMMAND and the host port registers) are not held back by an outstanding commit.
   * - Commit against a DSP reset
     - A commit during the DSP reset answers err. A commit accepted just before the reset completes its copy after the reset ends, and STATUS[0] stays set until then.
   * - Commit against a host reset
     - The transfer register and its toggle have no reset, so an accepted commit still reaches the DSP domain. The pending set returns to its defaults.
   * - Host-domain reset against a request being handled
     - The request ends without a response, and its resend is refused as NO_SESSION, so the host cannot tell whether it executed. A register write whose write stage came before the reset took effect, but the register file returns to its defaults at once, so of its effects only a commit, arm, trigger, lock or unlock already sent across remains. A block read is abandoned, and an SRAM word read already requested completes in the SRAM domain, which withdraws its answer before it takes the next request. A response or event being sent is cut short on the wire, and the PHY is held in reset until 10 ms after the domain (`PHY reset`_). An MDIO frame is cut.
   * - ERROR W1C against a new error in the same cycle
     - The new error wins and the bit stays set. A drain overrun that comes within 104 ns of the one before it is merged with that one (clock and reset note, drain overrun handshake), so a W1C of ERROR[2] that lands between the two leaves the bit clear.
   * - History read against the detector's write of the same entry
     - A read of the entry being written returns undefined data for that entry. Entries up to RESULT_WINDOW are complete, and the host reads only those. An entry is written before RESULT_WINDOW changes to its window.
   * - Result registers against a new decision
     - Each register is consistent with itself. A host that reads several result registers compares RESULT_WINDOW before and after.
   * - QUERY against sequenced requests
     - Order free. The query changes nothing.
   * - Duplicate request against the next request
     - Resolved by the sequence rules above: a duplicate of the last executed request replays, an older one is refused, and nothing executes twice. A copy from an earlier session is refused as NO_SESSION.
   * - Request of a session against a host-domain reset or a configuration
     - The session is cleared, so the request and every later copy of it are refused as NO_SESSION, and the host opens a session with a new number. A copy of an OPEN still in flight can open its session again after a configuration. Because the host waits the datagram lifetime after the OPEN, that can only happen before the first request of the session, and the host writes its settings after the wait in any case.
   * - OPEN against an open session
     - An OPEN with another number takes over: the old session ends and its requests are refused as NO_SESSION. A repeated OPEN of the open session replays while it is the last executed request, and is refused as SEQUENCE once a request of the session has executed.
   * - Requests of two hosts
     - The device serves one session. An OPEN from one host ends the other's session, whose READ, WRITE and BLOCK_READ are then refused as NO_SESSION, and every OPEN of either host ends the other's again. A request that arrives while another is being handled is dropped, whichever host sent it. A replay goes only to the source of the executed request, and QUERY is answered for either host. Events go to the destination recorded by the last EVENT_CONTROL write.
   * - MDIO_COMMAND write against a running frame
     - The write answers err (BUS_ERROR through the protocol) and changes nothing. The running frame completes, and MDIO_STATUS keeps the data of the last completed read until a running read ends.
   * - Response against event on the transmit side
     - Datagrams leave in the order they are ready. Either may wait for one datagram already in transmission (at most 12.3 µs).
   * - Any access during a reset of the logic behind it
     - Register bus: err, nothing changes. Host port in reset: the request is dropped without response. Block read during an SRAM reset: RESET status. History block read during a DSP reset or the history clear after it: RESET status. MDIO frame during a host-domain reset: cut at once (see `PHY management`_).
   * - First access after a reset ends
     - Served normally, with three exceptions. After an SRAM reset, host reads and the registers at 0x200 answer err until two eth_tx_clk cycles after the release, and block reads then wait for the read latency measurement. After a DSP reset, history block reads answer RESET until the history is cleared. After a host-domain reset or a configuration every READ, WRITE and BLOCK_READ answers NO_SESSION until the host opens a session under the new count.
