# FFT engine, out-of-context timing

Source: working tree, 2026-12-20 15:30 UTC (rtl/fft as left at that time).
Tools: Yosys 0.69 (read_slang, synth_ecp5 -nowidelut), nextpnr-ecp5 0.11.1.

```
make fft-ooc FFT_NEXTPNR_SEED=1
# yosys -p "read_slang rtl/fft/*.sv --top fft_engine; synth_ecp5 -top fft_engine -nowidelut -json build/fft/ooc/fft_engine.json"
# nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/fft/ooc/fft_engine.json \
#   --out-of-context --freq 167 --placer static --tmg-ripup --seed 1 \
#   --report build/fft/ooc/report.json --log build/fft/ooc/pnr.log
```

## Result

The engine meets 167 MHz on all four placement seeds of the same netlist.
Seeds 2 to 4 were run with the same options and the seed changed.

| seed | Fmax after routing |
|---|---|
| 1 | 170.07 MHz |
| 2 | 168.12 MHz |
| 3 | 168.10 MHz |
| 4 | 168.35 MHz |

Utilisation (seed 1, from pnr.log):

| resource | used |
|---|---|
| TRELLIS_COMB | 7,321 |
| LUT4 before packing | 6,755 (logic 4,099, carry 2,494, RAM 162) |
| TRELLIS_FF | 6,783 |
| TRELLIS_RAMW | 27 |
| DP16KD | 9 |
| MULT18X18D | 18 |

The nine block RAMs are the delay lines of 512, 256, 128 and 64 words, the
Hann ROM, the 1024-entry twiddle ROM (two), the 256-entry twiddle ROM and the
tag delay. The 64- and 16-entry twiddle ROMs are in logic, the delay lines of
32 and 16 words in distributed RAM, and the shorter ones in registers.

Critical path, seed 1:

```
clk-to-q   0.40 ns  g_stage[2].u_twiddle.sin_for_im_TRELLIS_FF_Q_17
routing    1.33 ns  g_stage[2].u_twiddle.sin_for_im_MULT18X18D_B9
logic      3.07 ns  g_stage[2].u_twiddle.sin_for_im_MULT18X18D_B9
routing    1.09 ns  g_stage[2].u_twiddle.im_sin_early_TRELLIS_FF_Q_33
```

On every seed the critical path runs through a MULT18X18D.

## Cause and fix

Yosys maps each multiply to MULT18X18D without its own input and output
registers, so every product path runs from a fabric flip-flop through the
multiplier's 3.07 ns to a fabric flip-flop. Routing into and out of the DSP
costs about 1 ns each way even in the best case: a lone registered 18x18
multiply reached 178.95 MHz (1.08 ns in, 1.05 ns out, a one-off run not kept
in the repository). That leaves about 0.3 ns for placement at 167 MHz.

The following changes brought the multiplier paths into range.

- Each multiplier has its own operand registers.
- The twiddle table output passes through a fabric register before the
  operand registers, so the block RAM output (4.26 ns clock-to-out) no longer
  pulls the operand registers away from the DSP.
- Each product is registered twice, so the first register can sit at the DSP.
- The 17-bit rounding after the products takes the OR of the low 16 bits from
  an equality test on the products one step earlier.

An earlier netlist also had collision logic after the read port of the block
RAM delay lines. Their read and write addresses never meet, so the memories
are marked no_rw_check, and fft_delay asserts the distance in simulation.

| netlist | TRELLIS_COMB | FF | seeds passing 167 MHz |
|---|---|---|---|
| first, separate round and clip stages, chained event adders | 8,063 | 6,210 | 0 of 1 (166.56 MHz, static placer without --tmg-ripup) |
| round and clip in one stage, event counts collected by segment parity | 7,198 | 5,885 | 2 of 4 (161.89 to 169.87 MHz) |
| register after the twiddle ROM, early sticky bit | 7,333 | 6,051 | 3 of 4 (164.77 to 173.64 MHz) |
| second product register (this run) | 7,321 | 6,783 | 4 of 4 (168.10 to 170.07 MHz) |

## Not met or not checked

- The engine uses about 7,300 TRELLIS_COMB against an aim of 4,000. The ten
  butterflies take about 5,000 of them, because every butterfly output is
  rounded and saturated on its own: per component and butterfly there are two
  19-bit adders, two incrementers for rhe(v, 1) and two clip multiplexers.
- The margin on the multiplier paths is 0.1 to 0.2 ns. The MULT18X18D input
  and output registers would remove these paths, but they need a direct
  instantiation of the primitive.
- Only the engine alone was placed. Six engines in the full device were not.
