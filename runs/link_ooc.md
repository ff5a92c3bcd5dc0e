# Link receiver and aligner, out-of-context timing

We time the two link units alone so that their margin is known before the top
is placed. The link receiver runs on sclk (122.88 MHz) and writes its FIFO
there, and reads it on dsp_clk (125 MHz). It is constrained a third above both
(164 MHz for sclk, which is 122.88 x 4/3, and 167 MHz for dsp_clk). The aligner
is a dsp_clk unit and is constrained at 167 MHz, as is the register file on
eth_tx_clk with its settings copy on dsp_clk. All are synthesized with
`synth_ecp5` and placed and routed with nextpnr-ecp5 0.11.1 on the working tree
(no commit exists yet) on 2026-12-20 at 14:40 UTC.

```
make link-ooc LINK_SEED=1
yosys -p "read_slang <sources>; synth_ecp5 -top link_receiver -json build/link/ooc/link_receiver.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --seed 1 \
  --json build/link/ooc/link_receiver.json --pre-pack build/link/ooc/link_receiver.clocks.py
```

The pre-pack script holds one `ctx.addClock` line per clock. The aligner and
register file runs are the same with their own top and clocks. The register
file was run on seed 1 only.

## Results

| unit | clock | target MHz | Fmax MHz, seed 1 | seed 2 | seed 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| link_receiver (4 streams) | sclk | 164.02 | 193.87 | 217.53 | 210.61 | 530 | 580 | 4 |
| link_receiver (4 streams) | dsp_clk | 167.00 | 240.15 | 235.18 | 219.88 | | | |
| aligner | clk | 167.00 | 211.82 | 211.51 | 220.22 | 117 | 274 | 0 |
| register_file | clk (eth_tx_clk) | 167.00 | 196.66 | | | 290 | 502 | 0 |
| register_file | dsp_clk | 167.00 | 378.36 | | | | | |

LUT4, FF and DP16KD counts are from the yosys statistics of the seed-1 run.
The link receiver also uses 13 CCU2C and 163 PFUMX. The 2-stream transmit
instance was not timed alone. Its FIFO is 68 bits wide and takes 2 DP16KD.

```
Info: Max frequency for clock    'sclk': 193.87 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock 'dsp_clk': 240.15 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 211.82 MHz (PASS at 167.00 MHz)
```

The critical sclk path runs from a Gray write pointer bit through the FIFO
full compare to the write enable. The reported cross-domain paths
(sclk to dsp_clk 1.20 ns, dsp_clk to sclk 1.10 ns) end on the first flop of a
synchronizer and have no timing requirement in these runs.

## Change between runs

The first run selected the byte from the bit history with a variable part
select. Icarus 13 cannot elaborate that form inside a loop, so the selection
became a four-way case per lane. It costs about 100 LUTs and some sclk margin.

| link_receiver, seed 1 | TRELLIS_COMB | sclk Fmax MHz | dsp_clk Fmax MHz |
|---|---|---|---|
| variable part select | 468 | 212.95 | 242.13 |
| case per lane (current) | 570 | 193.87 | 240.15 |

## Not checked here

- The link_phy cells are not part of these runs, because an IDDRX2F must sit
  on a pad. A trial placement of link_phy with link_receiver on the receive pins
  of the constraint file (17 IDDRX2F in IOLOGIC, dsp side on ref_clk) routed
  at 211.1 MHz for rx_sclk against 164 MHz, seed 1. That trial is not a make
  target.
- Input timing of the IDDRX2F capture at 491.52 Mb/s is not analysed by
  nextpnr and is not covered by these runs.
