Floorplan
=========

The DSP domain uses 150 of the device's 156 multipliers and most of its block RAM, and every FFT engine must sit beside its multipliers and RAM to close 125 MHz. We give each band one half of the device and each of its three engines one multiplier row, and we tell nextpnr where every multiplier goes. The rest of the logic is left to the placer, which pulls it towards the multipliers it feeds.

Device rows
-----------

The LFE5U-85F has 127 columns by 96 rows of tiles (x 0 to 126, y 0 to 95). Multipliers and block RAM sit in rows that span the device, and column 64 divides each row into a left and a right half.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Row (tile y)
     - Kind
     - Left of column 64
     - From column 64
     - Whole row
   * - 10, 34, 58
     - MULT18X18D
     - 28
     - 24
     - 52
   * - 22, 46, 70, 82
     - DP16KD
     - 27
     - 25
     - 52

The three multiplier rows hold 156 multipliers, 84 in the left halves and 72 in the right. Their sites lie in pairs from column 4 to 63 on the left and from 69 to 119 on the right. The four block RAM rows hold 208 blocks, 108 on the left (columns 4 to 62) and 100 on the right (columns 64 to 120). Each multiplier row has a block RAM row twelve tiles below it, and the bottom of the device has a second one at row 82. The figures come from a one-gate design packed with ``nextpnr-ecp5 --85k --package CABGA756 --pack-only`` and a pre-pack script that lists the MULT18X18D and DP16KD bels (run for this note, not kept).

Row 0 is the top edge, with the host port's pins in bank 0 (columns 49 to 65). The receive link enters on the left edge in bank 7 (rows 20 to 44), the transmit-reference link on the right edge in bank 2 (rows 32 to 44), and the SRAM in bank 6 on the lower left edge (rows 47 to 80) and in bank 4 at the right end of the bottom edge (columns 96 to 121). The pin plan (``doc/pin_plan.rst``) has the balls.

Placement of the units
----------------------

* Band A (streams A0, A1 and its reference RA) takes the left half and band B (B0, B1, RB) the right half, so the two bands never compete for a site.
* Within a half, the receive engines take the top and bottom multiplier rows and the reference engine the middle row. The reference's spectrum then reaches both receive accumulators of its band over about 24 tile rows, through a few pipeline registers, and both bands are laid out alike.
* Each engine's rotators, its stream's window multiplier in the segmenter and its accumulator are bound to the same half row. The accumulator's read, add and write loop then stays beside the products that feed it, and the placer can put the engine's delay lines, twiddle ROMs and accumulator halves in the block RAM row below.
* Each PIM synthesizer is bound to its band's side, where the spare sites of the three half rows take it. Band B's side then has one site left.
* The carrier squares, which both synthesizers share, go on the left side, because the right side has no room.
* The detectors are bound to the lower-left half row, the corner nearest the SRAM controller, whose pins are in bank 6 and whose totals stream feeds them.
* The link receivers sit at their banks on the left and right edges and the host port at the top. Neither has multipliers, so neither is bound.

Multipliers by half row
^^^^^^^^^^^^^^^^^^^^^^^

A receive engine takes 16 multipliers for its four rotators, 1 window multiplier and 6 in its accumulator (23). A reference engine takes 16, 1 and 2 (19). Each synthesizer takes 6 (NCO 3, cross product 3), the carrier squares 4 and the detectors 2 per band. That is 150 in all: FFT 96, window 6, accumulators 28, carrier squares 4, synthesizers 12 and detectors 4.

.. list-table::
   :header-rows: 1
   :widths: 20 10 44 12 14

   * - Region
     - Sites
     - Bound there
     - Used
     - Spare
   * - left_top (row 10)
     - 28
     - A0 engine, window and accumulator
     - 23
     - 5
   * - left_middle (row 34)
     - 28
     - RA engine, window and accumulator
     - 19
     - 9
   * - left_bottom (row 58)
     - 28
     - A1 engine, window and accumulator, detectors of both bands
     - 27
     - 1
   * - left (any row)
     - 84
     - the three above, synthesizer A (6), carrier squares (4)
     - 79
     - 5
   * - right_top (row 10)
     - 24
     - B0 engine, window and accumulator
     - 23
     - 1
   * - right_middle (row 34)
     - 24
     - RB engine, window and accumulator
     - 19
     - 5
   * - right_bottom (row 58)
     - 24
     - B1 engine, window and accumulator
     - 23
     - 1
   * - right (any row)
     - 72
     - the three above, synthesizer B (6)
     - 71
     - 1

The left side's 10 free multipliers (synthesizer A and the carrier squares) share the 15 sites left over in its three half rows, and synthesizer B takes 6 of the 7 left over on the right. The binding has no room for any further multiplier on the right, so constant factors in address arithmetic must be written with shifts and adds.

Block RAM is not bound. By the specification's count (Budgets, Block RAM) a receive stream needs 31 blocks (FFT 9, accumulator 18, segmenter rings 4) and a reference stream 19 (9, 6 and 4), so a band with its synthesizer needs 86 blocks. That is 86 of the right side's 100, and with the detectors' 8 and the receive FIFO's 4, 98 of the left side's 108. A receive stream's 31 blocks do not fit the 27 or 25 of one half row, so part of each spills into the next block RAM row.

The floorplan script
--------------------

``scripts/flow/floorplan.py`` runs inside nextpnr, as ``--pre-pack`` in ``make pack`` and as ``--pre-place`` in every place-and-route run (``make pnr``, ``make full-pnr``). ``FLOORPLAN=`` (empty) leaves it out. It does the following, in this order.

#. It reads every MULT18X18D site from the device and stops if the multiplier rows are not tile rows 10, 34 and 58.
#. It makes one region per half row (left_top to right_bottom), each one tile high and as wide as the sites of that half, and one region per side covering all three rows of its half, and it counts the sites of each.
#. It sorts every multiplier of the netlist into a group by its instance path. An engine's group takes ``u_dsp.g_engine[e]``, ``u_dsp.g_accumulator[e]`` and ``u_dsp.u_segmenter.g_stream[e].u_window``, with e = 0 to 5 in stream order A0, A1, B0, B1, RA, RB. The synthesizers match ``u_dsp.g_band[b].u_synth``, the carrier squares ``u_dsp.u_carriers`` and the detectors ``u_detectors``.
#. It stops with an error when a multiplier matches no group, when a required group (each engine, each synthesizer, the detectors) is empty, when a region ends up with no multiplier, or when a region needs more multipliers than it has sites. A side region counts the multipliers of its half rows as well as its own. A renamed instance can therefore never go unplaced, and a new multiplier that the plan has no room for stops the pack, not a place-and-route run of an hour or more (run 8's router alone took 33 to 51 minutes per seed).
#. It prints the count of every group and the sites used in every region (for the left side, 79 of 84), and ``make pack`` shows the region lines.
#. It binds each multiplier to its group's region with ``constrainCellToRegion``. Nothing else is bound.

Regions holding every cell of an engine were tried and dropped, because neither placer could legalise them (``runs/pnr_full_size.md``, run 5).

``make flow-test`` runs the script against a model of the device in ``tests/flow/test_flow_scripts.py``. The planned netlist of 150 multipliers binds with 71 on the right, and three bad netlists are refused: one multiplier renamed so that no group takes it, the window multipliers back inside the engines (74 on the right), and one engine missing. ``make pack`` on the working tree after 365c468 bound all 150 multipliers, 71 of the 72 sites on the right and 79 of the 84 on the left (``runs/limiting_paths.md``).

Placement of run 8
------------------

.. image:: ../runs/img/pnr_run8_seed1.png
   :alt: placement of run 8, seed 1, coloured by block of the hierarchy

Run 8 (commit 365c468, ``make full-pnr``, seed 1, ``runs/img/pnr_run8_seed1.png``) is the latest routed run. Its floorplan script was that of 365c468, which bound the multipliers of each FFT engine, its window multipliers still among them, and of its accumulator to the engine's half row. The synthesizers, carrier squares and detectors were not bound. In the picture row 0 is at the top, each coloured region is one block of the hierarchy, and the dark horizontal bands are the multiplier and block RAM rows.

* The six engines sit in their halves of the multiplier rows: A0 purple at the top left, RA blue in the middle left, A1 yellow at the bottom left, B0 red at the top right, RB orange in the middle right and B1 green at the bottom, reaching into the middle of the device.
* The detectors, unbound, were placed on the right below the middle row (band B cyan, band A magenta), away from the SRAM controller, which sits at the lower left (pink) beside its pins.
* The host engine and transmitter (grey and cream) sit left of the centre around row 65, far from their pins at the top. The host port is not bound by region.

No routed run has used the binding of the present script, which adds the window multipliers, the synthesizers, the carrier squares and the detectors.
