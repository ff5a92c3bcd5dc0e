# gomera-pim

gomera-pim is the FPGA image of a two-band receive monitor for FDD radio
units. It takes four receive branches and two transmit carriers over two
LVDS sample links, turns every radio frame into Welch-averaged power and
cross spectra with six streaming 1,024-point FFTs, sums whole frames into
windows in an external synchronous SRAM, and reports noise rise and passive
intermodulation (PIM) per band to a host over Ethernet. The device is a
Lattice LFE5U-85F, speed grade 8, caBGA756, built with Yosys and
nextpnr-ecp5. All RTL is SystemVerilog.

The design is described in `doc/specification.rst`, what is seen at the
ports and registers in `doc/interface.rst`, the SRAM controller in
`doc/sram_controller.rst`, the detector arithmetic in
`doc/model_detectors.rst`, the pins in `doc/pin_plan.rst` and the review of
the plan in `doc/design_review.rst`.

## Layout

| folder | contents |
|---|---|
| rtl/ | synthesizable RTL (`gomera_top.sv` is the top, `flow/rtl_files.f` lists the files in order), `rtl/gen/` ROM tables written by `model/gen_tables.py`, `rtl/sim/` our simulation models of the ECP5 cells |
| model/ | bit-exact Python model of the chain, stimulus generator and full-length runs |
| pins/ | the pin and clock table that generates `constraints/gomera.lpf` and `doc/pin_plan.rst` |
| murphi/ | Murphi models of the host protocol and the SRAM summing pipeline |
| tests/ | unit testbenches, the top-level testbench (`tests/tb/`), model and flow tests, test cases |
| flow/, mk/, scripts/ | synthesis, place and route, checks, planted faults |
| faults/ | the planted-fault table |
| runs/ | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It needs Yosys 0.69 with read_slang, nextpnr-ecp5, ecppack, Verilator 5 and
Icarus Verilog on the path, as the machine image provides them, and Python 3
with NumPy, pytest and docutils, which `.ci/run` installs from Debian. It runs
lint, every unit testbench with its bad-input cases, the model tests, the
top-level testbench on 40,960-sample frames, the pin and constraint check,
synthesis of the whole design, nextpnr `--pack-only` with the LPF and the
planted-fault table, and closes with a line `N passed, M failed`. Outputs go
to `build/`.

Other targets:

| target | what it does |
|---|---|
| make lint | Verilator -Wall and read_slang on the whole design |
| make synth, make pack | synth_ecp5 of the whole design, nextpnr-ecp5 --pack-only with the multiplier floorplan's check |
| make hold-probe | the planted hold violation of runs/hold_check.md through nextpnr and the timing summary (run by make flow-test) |
| make pnr SEED=n | place and route on one seed with the static placer and the multiplier floorplan (`PLACER=heap`, `FLOORPLAN=` change them), with the timing summary |
| make full-pnr | four seeds side by side, with the timing summary, the routed-delay crossing check and the late endpoints of every unit (`build/flow/endpoints.txt`) |
| make full | the release runs: full-pnr, bitstream, Murphi models, full-length model runs, release cases, full-length top-level run, gate-level and four-state runs, coverage |
| make tb-run-release, make tb-run-full-length, make tb-coverage | the release cases (runs/full_length_sim.md), the full-length top-level run, and line coverage over every case (runs/coverage.md) |
| make tb-gate, make tb-xcheck | basic1 on the synthesized netlist under Verilator, and the four-state reset run under Icarus (runs/signoff_sim.md) |
| make model | the Murphi models (rumur from Debian) |
| make model-full | the full-length model runs on 614,400-sample frames |
| make <unit>-ooc | out-of-context place and route of one unit (fft, dsp, link, sram, host, det) |

## Status

The figures below come from the records in `runs/`, each of which gives its
command, commit or working tree, and seed. The RTL last changed in 6a07508:
cf1751e made the drain sequencer's queue 64 entries deep and made a detector
band restart at a window start while it streams, and 6a07508 added an
elaboration check whose synthesized unit equals cf1751e's. Run 16 placed and
routed cf1751e on all four seeds from a clean clone; it misses eth_tx_clk on
seed 2 and dsp_clk on every seed (runs/pnr_full_size.md). The full-length top-level run and the gate-level and
four-state runs were made on a clean clone of 6a07508, and the release cases,
the bench's bad inputs and the line coverage on a clean clone of babdcf2. The
Murphi models (make model) ran on the same clone. The full-length model
runs were last made on 7856363, and the model has not changed since. The CI suite
(`.ci/run`, `make test`) passed from a clean clone of 75bc4bf with an empty
HOME: 19 groups passed, 0 failed, all 19 top-level runs and every planted
fault caught, in 2,213 s beside the place-and-route runs. Later commits change
only documents, this README and run records. No ECO script or patch exists
for any layout.

| item | state | figure, record |
|---|---|---|
| Pin and clock table, LPF, pin plan | frozen, checked in CI | 116 ports; every SRAM output and data-enable register in its pin's IOLOGIC, 101 I/O logic cells after packing (make pack, f6e1345) |
| Bit-exact model, stimulus, cases | built | 165 model tests pass, the fold test among them (make model-test, CI run of 75bc4bf) |
| Full-length model targets | met | variance, coverage, linearity 0.015%, noise rise 0.016 dB, PIM 300/300 and 0/300 for 4.9 MHz and for 40 MHz carriers with the band 50 MHz from the product, fold error -46.7 dB in the unfolded bins, tracked floor (make model-full, clean clone of 7856363, runs/model_full.md) |
| Murphi, host protocol with sessions and reconfiguration | no error | 163,729 states at the committed size; the mutant without sessions fails (runs/murphi_host.md, working tree on 9ece50c); the same 163,729 states with no error in make model on a clean clone of babdcf2 |
| Murphi, SRAM summing pipeline | no error | 6,033,533 states with rx-invalid frames with and without values and values lost in a window's last frame; seven planted faults each fail, among them an empty rx-invalid frame that closes valid and one that sets the order cause (planted faults on 7856363); the same states with no error in make model on a clean clone of babdcf2, 220 s; runs/murphi_sram.md |
| Link receivers, aligner, registers | built, unit-tested | receiver (4 streams) dsp_clk 200.32, 206.95 and 202.72 MHz against 167 and sclk 186.32, 203.33 and 202.10 against 164 on seeds 1-3 (make link-ooc, working tree committed as 06ca8b4); aligner with its ready registered a cycle ahead 176.55 MHz against 167 on seed 1 (make link-ooc, working tree committed as 50d8145); runs/link_ooc.md |
| FFT engines | built, bit-exact with the model | OOC 195.50 and 195.05 MHz against 167 on seeds 1-2, 8 DP16KD per engine (make fft-ooc, working tree committed as 5d5610c; runs/fft_ooc.md) |
| PIM synthesizers at 122.88 MS/s, segmenter with window, drain | built, bit-exact with the model | pim_carriers 203.33 and 199.72 MHz, pim_synth 192.79 and 191.61, segmenter 187.72 and 194.10, drain_sequencer 205.21 and 194.70, frame_timing 236.13 and 236.13 against 167 on seeds 1-2 (make dsp-ooc, working tree committed as 19f49f4); drain_sequencer with its 64-entry queue 186.57 on seed 1 (working tree committed as cf1751e); runs/dsp_ooc.md, runs/pim_unit_tests.md for the unit benches |
| SRAM controller | built, unit-tested | OOC sram_clk 210.88, 219.83, 202.84 and 219.97 MHz against 200 on seeds 1-4 (make sram-ooc, working tree committed as f9bd910), 226.86 on seed 1 with the strobe flags registered (working tree committed as e5a047f and 50d8145); runs/sram_ooc.md |
| Host port (RGMII, ARP, IPv4, UDP, protocol version 2, MDIO) | built, unit-tested | OOC eth_tx_clk 193.46 and 185.60 MHz, eth_rx_clk 222.87 and 228.83 against 167 on seeds 1-2 (make host-ooc, working tree committed as bf56c03), eth_tx_clk 179.99 and eth_rx_clk 253.36 on seed 1 with next_valid's clears as data (working tree committed as 50d8145); runs/host_ooc.md |
| Detectors, history read by the host | built, bit-exact with the model | OOC 194.10 and 197.63 MHz against 167 on seeds 1-2 (make det-ooc, working tree committed as 7685445), 200.48 on seed 1 with the restart at a start beat while streaming (working tree committed as cf1751e); runs/det_ooc.md |
| Top-level testbench | 19 runs in CI and all 10 release runs pass, bit-exact with the model, every register access over the RGMII pins | CI: basic1, basic3, rxdrop (R1), txdrop (R3), regwrite, rxrejoin (receive outage with the transmit link running), quickabandon (frames abandoned soon after their markers), lockrotation (rotation beside a locked set), abandonburst (13 frames ended by early markers in a row), stopburst (13 receive clock stops in a row), drainqueue (24 rx-invalid frames behind a two-frame window), a reset of each of seven domains and reset_dspsnap (make test, CI run of 75bc4bf). drainqueue fails on d28a194's RTL with lost records and a drain overrun, and reset_sram, which now checks the window after the cut totals against the model, fails there on that window's coherence (runs/drain_burst.md). Every valid window's record and alarm are timed against 0.81 ms from the model's closing marker. Release: sameproduct, nrnegative, badmarker, latemarker, rxdrop8, rxdrop12, rxdrop1 (A3), snapshot, fifoburst (A4) and drainoverrun (R5) (make tb-run-release, clean clone of babdcf2, seed 1); all 19 bench bad inputs caught (make tb-faults, same clone); runs/full_length_sim.md |
| Full-length top-level run | met | four 614,400-sample frames with every sum read over the pins: SRAM 51.41% busy at most against 70%, readout 87.1 Mb/s against 100, alarms within 353 us against one frame, 22 checks (make tb-run-full-length, clean clone of 6a07508, seed 1; runs/full_length_sim.md) |
| Line coverage at the top level | met | 94.1% (3,630 of 3,856 lines) against 90%, every CI and release case included, 34 runs (make tb-coverage, clean clone of babdcf2; runs/coverage.md) |
| Gate-level and four-state runs | pass | four-state: PASS, 8 checks, every output group known after reset and the bad input caught (make tb-xcheck); gate-level: basic1 passes on the synthesized netlist, 19 checks (make tb-gate); both on a clean clone of 6a07508 (runs/signoff_sim.md) |
| Planted faults | 5 of 5 caught (row 3's line is gone) | faults/table.csv, make faults (CI run of 75bc4bf) |
| Whole-design synthesis | 78% of the LUT cells, 75% of the flip-flops | 31,468 LUT4, 12,084 CCU2C, 63,028 FF, 757 TRELLIS_DPR16X4, 189 of 208 DP16KD, 150 of 156 MULT18X18D; after packing 65,049 TRELLIS_COMB and 62,929 TRELLIS_FF (make full-pnr, run 16, cf1751e) |
| Full-size place and route | placed and routed on all four seeds, timing not closed | run 16 (cf1751e), seeds 1-4: dsp_clk 116.13, 118.22, 94.54 and 115.37 MHz against 125; eth_tx_clk 136.76, 124.69 (missed on seed 2), 144.91 and 145.90 against 125; sram_pll_clk 162.02 to 173.73 against 150; every other clock meets on every seed; every routed crossing inside its bound; hold: no violation reported (runs/pnr_full_size.md). The bitstream of seed 1 packs (ecppack, 1,884,271 bytes). Run 15 (ae63b00) met every clock but dsp_clk on every seed, best dsp_clk 118.75 |

## Known issues

* Timing is not closed at full size, so release 1.0 is not stated. In run
  16 (cf1751e) dsp_clk reaches 116.13, 118.22, 94.54 and 115.37 MHz against
  125 on seeds 1 to 4, below run 15's best of 118.75, and eth_tx_clk misses
  on seed 2 (124.69 MHz), where run 15 met it on every seed. The eth_tx_clk
  path is the host engine's block request into the block reader's start
  logic, spread over the lower half of the device; it needs a register by
  the block reader. The aligner still holds most late dsp_clk endpoints on
  seeds 1 and 3: its join decision reads the transmit buffer's head at the
  right edge. The detector bands' floor scan and an accumulator follow. A
  run that holds the aligner and the transmit buffer by the receive slices
  (run 16b) was stopped in router1 and gave no figure, and neither fix is on
  main.
* STATUS[5] (transmit joined) during a receive outage is stated in the
  specification but read by no bench check; rxrejoin checks the join at the
  first marker after the return, ERROR[4] clear and the window's reference
  validity.
* A record read over the pins while a later window reopens the set passes
  when every word read is a value the monitor saw in that record during the
  read, so a read torn between the two windows' words is accepted without a
  check that its words belong together; no case makes such a read.
* Nothing places the transmit buffer of 5e43402 beside the aligner, and it
  has no unit bench. The top-level cases and its overflow assertion are its
  only tests.
* The bench's host load takes the host again in the time step that frees
  it, so a register write that falls due during a host load waits until the
  load ends (runs/full_length_sim.md, case drainoverrun).
* Hold: nextpnr times global clocks without clock network delay and applies
  the delay between clocks related through fabric logic with the wrong sign
  (runs/hold_check.md, make hold-probe). Its hold check therefore covers
  only data paths against the flip-flop hold time, and the skew of the
  global clock network is not checked by any tool of the flow.
* The floorplan binds only multipliers (all 150, by row half). Regions
  holding every cell of an engine could not be legalised by either placer
  (run 5).
* The SRAM controller meets 200 MHz out of context on seeds 1-4, seed 3 by
  1.4% (202.84 MHz), and seeds have moved by up to 50 MHz between small
  changes (runs/sram_ooc.md, attempt 17). A frame header, a snapshot word
  and a lock now take one more sram_clk cycle, and no bench compares the
  status word's cause bits, so the rewritten order cause rests on its
  simulation assertion.
* Units above their estimates: detectors 8,344 LUTs against 4,000
  (runs/det_ooc.md) and host port 3,675 against 3,000 (runs/host_ooc.md).
* nextpnr does not time the paths inside a MULT18X18D between its input,
  pipeline and output registers, nor the paths out of an I/O logic cell.
  The specification bounds them from the Project Trellis timing database's
  speed-8 figures (at most 5.68 ns inside a multiplier against 8 ns and
  6.67 ns), which are neither data-sheet nor measured figures. Every
  interface budget still rests on assumed board figures and on clock
  insertion delays that no tool of the flow reports (specification,
  Multiplier registers and Interface timing).
* The PIM reference meets the 40 dB fold bar for carriers of -18 dBFS or
  stronger; at -20 dBFS the error in the unfolded bins is -35.4 dB, because
  the reference scale is fixed (runs/model_full.md, part pim_level).
* A receive link lost 1 sample after a marker leaves that marker in the
  IDDRX2F. The frame before it now closes valid only when it is the last
  frame of its window; inside a window of several frames the window ends
  invalid, because the stranded marker cannot be told from a missing one.
  The model refuses a case in which the receive lock is lost within 8 slots
  of a wrong word after a window's last frame, because the lock synchronizer
  can overtake that word; the RTL was not simulated in that race
  (runs/frame_close_link_loss.md). No 614,400-sample frame was run with a
  link loss.
* The full-length top-level run measures only drains of one-frame windows,
  which write without reading, on one seed (runs/full_length_sim.md).
* The list of uncovered lines and the CI-only figure (89.8%) in
  runs/coverage.md are those of an earlier RTL and were not redone for the
  runs of a8f2724 and 7856363, which give the total only.
* The four-state run's second host sequence talks to the device while it
  still holds eth_rst_n low, as every top-level case's PHY model allows, and
  the gate-level run covers basic1 only (runs/signoff_sim.md).
* The top-level bench's PHY ignores eth_rst_n, which the design now holds
  low for 10 ms after a host-domain reset; a real PHY passes no frame then.
* A host read that meets the drain of a window's first frame waits until
  that drain's writes end, about 0.2 ms, as the interface note's Block read
  paragraph states. The figure is derived, and no run record measures it.
* The IDDRX2F input timing at 491.52 Mb/s, the RGMII receive capture and the
  SRAM read capture depend on clock insertion delays that nextpnr does not
  report; the budgets mark every assumed figure (specification, Interface
  timing). Lane skew within a link is assumed below 0.25 UI.
* With SRAM bus turnarounds counted the SRAM is 71.6% to 73.2% busy with a
  snapshot at 87,040-sample frames, above the 70% of the plan's arithmetic.
* If the frame lane carries a rotation of the sync word for 32 words, the
  receiver locks at the wrong offset until four bad words unlock it.
* An SRAM reset invalidates all three window sets and releases the lock,
  which is stricter than a reset of the set being summed.
* Block RAMs are instantiated by hand in four units (FFT delay lines,
  detector tracked floors, link FIFOs, readout buffer) from one DP16KD
  declaration in `rtl/host/readout_buffer.sv`. make netlist-check compares
  the synthesized FFT delay lines with their RTL; the detector and link FIFO
  instances are simulated only in their RTL form with our cell model
  (tests/tb/DP16KD.v), whose output-register behaviour is taken from the
  timing database and not from a data sheet or hardware.
* The link FIFOs use their block RAMs as 1K × 18 at half depth (12 blocks
  for 6 in the 512 × 36 mode), because nextpnr times the DOA half of a
  512 × 36 RAM by port A's register mode and nothing the flow reads says
  which clock serves that register in a RAM with two clocks.
* The detector out-of-context check compares decisions, not cycles; the
  cycle-exact comparison of the new detector against dda0442's was a bench
  that is not kept (runs/det_ooc.md).
* For an invalid window the model decides on the sums of the window's valid
  frames, while the detectors see no values of an rx-invalid last frame. The
  bench compares only the window number and flags of an invalid window, so the
  ratio and coherence of such windows in the result registers, history and
  events differ from the model without a check.
* The drain sequencer's pauses (196.6 and 16.4 us) are derived from the
  detector note's decision allowance and the floor scan's length, not measured
  at their worst case; the detectors' assertion checks the rule in every
  simulation. At the shortest frame the pause after a window with values ends
  within 0.65 ms of its close by the budget's drain time, so a drain slowed
  further by host reads would delay the next drain by the difference. No run
  measured it.
* The 64-entry drain queue rests on the Budgets arithmetic: at most 59
  rx-invalid closes during the longest drain of a window's last frame (a
  capture and host reads at their highest rate) and the pause after it. The
  unit bench holds 59 entries without a drop; no top-level run plays a burst
  beside a capture with the host reading at that rate, and drainqueue's
  burst falls behind a drain without either (runs/drain_burst.md).
* The top-level bench matches records to the model's list by order, so after
  a missing window every later record is compared with the wrong entry, and
  a failing run overstates its record failures (runs/drain_burst.md).
* The bench's record-time check does not time windows closed at a link loss
  or the windows of the reset tests, and it has no permanent bad-input entry;
  it was seen to fail once (runs/drain_burst.md).
* The Murphi SRAM model closes a window cut by a DSP reset between its opening
  and its summing status word with a summing status word, where the RTL
  writes invalid with bit 6 (runs/murphi_sram.md). It loses values only in a
  window's last frame.
* The CI dry run of 75bc4bf took 2,213 s (tb-run 2,202 s) beside eight
  place-and-route runs and the release simulations, far above the 20-minute
  aim; that of fb51726 took 713 s on an otherwise idle machine, and the last
  landings' CI runs took 668 to 1,319 s. CI now starts nineteen top-level
  runs, and drainqueue (about 302,000 receive slots, 1.3 times abandonburst)
  is likely the longest. The 20-minute aim depends on the machine's load,
  and no idle run of 75bc4bf was made.
