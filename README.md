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
| make synth, make pack | synth_ecp5 of the whole design, nextpnr-ecp5 --pack-only |
| make pnr SEED=n | place and route on one seed with the static placer and the multiplier floorplan (`PLACER=heap`, `FLOORPLAN=` change them), with the timing summary |
| make full | the release runs: four seeds side by side, bitstream, Murphi models, full-length model runs, gate-level and four-state runs, coverage |
| make model | the Murphi models (rumur from Debian) |
| make model-full | the full-length model runs on 614,400-sample frames |
| make <unit>-ooc | out-of-context place and route of one unit (fft, dsp, link, sram, host, det) |

## Status

The figures below come from the records in `runs/`, each of which gives its
command, commit or working tree, and seed. The CI suite (`.ci/run`, `make test`)
passed from a clean clone of commit 1db839f with an empty HOME: 15 groups
passed, 0 failed, in 18.3 minutes, and every planted fault was caught.
Later commits change only this README.

| item | state | figure, record |
|---|---|---|
| Pin and clock table, LPF, pin plan | frozen, checked in CI | 116 ports, every I/O cell placed and routed (runs: make pins-pack) |
| Bit-exact model, stimulus, cases | built | 46 model tests pass |
| Full-length model targets | met | variance, coverage, linearity 0.015%, PIM 300/300 and 0/300, noise rise 0.016 dB (runs/model_full.md) |
| Murphi, host protocol | no error | 38,926 states (runs/murphi_host.md) |
| Murphi, SRAM summing pipeline | no error | 4,545,979 states (runs/murphi_sram.md) |
| Link receivers, aligner, registers | built, unit-tested | OOC above target (runs/link_ooc.md) |
| FFT engines | built, bit-exact with the model | OOC 190.8, 185.4 and 182.1 MHz against 167 on seeds 1-3 (runs/fft_ooc.md, RTL of c13447d) |
| PIM synthesizers, segmenter, accumulators, drain | built, bit-exact | OOC 176.3-198.5 MHz against 167 (runs/dsp_ooc.md, working tree before 061534b) |
| SRAM controller | built, unit-tested | OOC sram_clk 200.7, 186.1, 202.3 and 200.9 MHz on seeds 1-4, target 200 missed on seed 2 (runs/sram_ooc.md, working tree before c76d89d) |
| Host port (RGMII, ARP, IPv4, UDP, protocol) | built, unit-tested | OOC 167.8-182.6 MHz against 167 on three seeds (runs/host_ooc.md, working tree before bc92198) |
| Detectors | built, bit-exact with the model | OOC 158.4 and 162.8 MHz against 167, not met (runs/det_ooc.md, working tree before 061534b) |
| Top-level testbench | 12 runs match the model bit for bit | basic1, basic3, rxdrop (R1), txdrop (R3), regwrite and a reset of each of seven domains (make test, c76d89d) |
| Planted faults | 5 of 5 caught | faults/table.csv, make faults (c76d89d) |
| Whole-design synthesis | 60% of the LUTs, 67% of the flip-flops | 29,892 LUT4, 10,344 CCU2C, 55,694 FF, 178 DP16KD, 152 of 156 MULT18X18D (make synth, c76d89d) |
| Full-size place and route | placed and routed, timing not closed | c76d89d, seeds 1-3: dsp_clk 103.5-107.4 MHz against 125 (missed), eth_tx_clk 126.7, 128.8 and 119.9 against 125, sram_pll_clk 181.2-184.8 against 150 (met); 69% of the LUT cells, 67% of the flip-flops (make full-pnr; runs/pnr_full_size.md, run 7; run 6 for bc92198 on four seeds) |

## Known issues

* Timing is not closed at full size (run 7 of runs/pnr_full_size.md, commit
  c76d89d). dsp_clk reaches 103.5 to 107.4 MHz against 125 on seeds 1 to 3,
  limited by a detector multiplier placed on a far free site, the SRAM drain
  FIFO's full flag into the drain sequencer, and the window start loading a
  settings bank spread over the device. eth_tx_clk misses 125 MHz on seed 3
  (119.9 MHz, the host reset into the transmitter's frame pick). The fourth
  seed's router had not finished its last 12 arcs after 40 minutes. Later
  commits change the FFT only and have not been placed. nextpnr gives no
  hold figures for this device, so hold is not reported.
* The floorplan binds only each engine's and accumulator's multipliers to a
  half multiplier row. Regions holding every cell of an engine could not be
  legalised by either placer (run 5).
* Out-of-context targets not met: the SRAM controller misses 200 MHz on one
  of four seeds (186.1 MHz on seed 2, after thirteen recorded attempts; the
  totals FIFO's full flag and the state machine's control load) and the
  detectors reach 158.4 and 162.8 MHz against 167 (one 114-bit divider step
  per cycle). The host port meets 167 MHz on three seeds with 0.5% to spare
  on seed 1.
* Units above their estimates (synthesis at bc92198): detectors 8,309 LUTs
  against 4,000 and host port 3,326 against 3,000 (doc/specification.rst).
* nextpnr does not time the paths inside a MULT18X18D between its input,
  pipeline and output registers, and those registers have no reset. The
  FFT's carry chains use CCU2C functions other than yosys's adders; they are
  proved equal to their ripple models against yosys's CCU2C model, and no
  gate-level simulation covers them. The gate-level model of MULT18X18D in
  tests/tb covers the unregistered configuration only.
* Top-level testbench line coverage is 78.3% against the 90% release target
  (make tb-coverage on the working tree before a6c658b, seed 1).
  The testbench sends no Ethernet traffic (the host port has its own unit
  bench), and snapshot, SRAM host reads and register error paths are thin.
* The gate-level smoke test and the four-state reset run were not run on the
  full netlist: Icarus had not finished elaborating it after 30 minutes.
  Icarus also cannot elaborate the FFT's string parameters at RTL.
* The full-length Verilator runs (SRAM busy fraction, host readout rate,
  alarm time at the RGMII pins) are not built, and `make full` does not yet
  contain them. The busy fraction is 54.8%
  by arithmetic (doc/sram_controller.rst).
* The PIM product is formed at 61.44 MS/s and folds when the product is wider
  than that. Not fixed in this release; the effect is stated in the
  specification.
* The detector history is not yet readable by the host: its read port is not
  connected, so synthesis removes the history memories.
* The host port does not drive MDC and MDIO; the PHY runs on its strap
  settings.
* A snapshot at frame lengths of 40,960 to 41,984 samples overruns the drain,
  and the window closes invalid with its overrun flag.
* The IDDRX2F input timing at 491.52 Mb/s and the SRAM and RGMII interface
  budgets rest on assumed board figures, marked as such in the
  specification. Lane skew within a link is assumed below 0.25 UI.
* If the frame lane carries a rotation of the sync word for 32 words, the
  receiver locks at the wrong offset until four bad words unlock it.
* The host-protocol Murphi model was cut to two datagrams in flight each way;
  the three-datagram size did not finish in 20 minutes.
* An SRAM reset invalidates all three window sets and releases the lock,
  which is stricter than a reset of the set being summed.
