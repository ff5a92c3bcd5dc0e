# Fixes for the limiting paths of run 7

Run 7 of runs/pnr_full_size.md (c76d89d) missed dsp_clk on every seed and
eth_tx_clk on seed 3. Run 8 (365c468) has the window start as the worst
dsp_clk path on all four seeds and the host reset as the worst eth_tx_clk
path of seed 1. We fixed the paths at their cause in the RTL and the
floorplan script. No full-size place and route has been run since, so the
figures below are netlist counts, out-of-context runs and simulations.

## Drain FIFO full flag (dsp_clk, seed 2)

The drain FIFO's full flag is decoded from its synchronized read pointer at
the FIFO's write side, in the lower-left corner. The sequencer used it as
its ready, so it ran through the send decision into the enables of the
sequencer's state, 9.60 ns with one 3.00 ns net:

    routing  1.47  1.87 Net u_sram.u_drain_fifo.rd_gray_at_wr[2] (49,80) -> (29,76)
    routing  3.00  5.54 Net u_dsp.u_drain.fifo_valid_LUT4_B_D[3] (29,76) -> (52,39)

The DSP core now puts a register slice (`u_drain_slice`, skid_buffer)
between the sequencer and the FIFO. The sequencer sees the slice's ready,
which comes from a register, and the stream keeps its words and order.

## Window start (dsp_clk, seed 3)

The window start decision enabled both settings banks directly, 874
registers after synthesis spread over the device (new_window 4.03 ns of
9.31 ns). Frame timing now registers a load strobe per bank and the copy of
the settings seen by the decision, and loads the bank one cycle later. Its
outputs are held back one cycle, so they leave two cycles after its input
and a window's first sample still meets its loaded bank.

## Host reset in the transmitter (eth_tx_clk)

The host reset gated the whole idle branch of the transmitter, so it
reached the enables of the destination and event latches through the pick
logic. It now clears only the job state and the sent pulses. Note that this
is the worst eth_tx_clk path of seed 1 (7.90 ns, met), not of seed 3 as the
run 7 record says. The seed 3 log shows a path from the registered bus
address through the register file's decode into the SRAM status block,
which is not changed here:

    clk-to-q  0.40  0.40 Source bus_addr_q_TRELLIS_FF_Q_7.Q
    routing  1.98  4.45 Net u_registers.take_field_..._LUT4_D_Z[1] (81,57) -> (56,68)
    routing  1.47  6.85 Net u_sram.u_host.armed_LUT4_A_Z[1] (53,68) -> (70,64)
    setup    0.00  8.34 Source u_sram.u_host.reg_err_TRELLIS_FF_Q.DI

## Detector multiplier on a far site (dsp_clk, seed 1)

The floorplan script now binds every multiplier: each engine's rotators,
window multiplier and accumulator to its half row, the synthesizers to their
band's side, the carrier squares to the left side and the detectors to the
lower-left half row beside the SRAM controller. It stops on a multiplier
that matches no group, and `make pack` runs it.

## Before and after

Netlist counts from `make synth` (c76d89d against the working tree):

| item | c76d89d | working tree |
|---|---|---|
| sequencer input pins driven by SRAM controller cells | 15 | 0 |
| bank register enables driven by | 2 decision LUTs, 437 each | 2 registers, 437 each |
| host_tx pins on eth_tx_rst | 30 (23 CE, 4 LSR, 3 LUT) | 6 (4 LSR, 2 LUT) |

Frame timing adds 727 flip-flops for the settings copy and the second output
stage (out of context, below).

Out-of-context runs, seed 1, 167 MHz target (the `make dsp-ooc` and
`make host-ooc` rules on 365c468 and on 365c468 with these changes):

| unit | 365c468 | with the changes |
|---|---|---|
| frame_timing | 198.49 MHz, bank enable path | 244.80 MHz, hold counter |
| host_port, eth_tx_clk | 167.81 MHz | 169.58 MHz |

## Checks

On 365c468 with these changes: `make dsp-test`, `make dsp-test-negative`,
`make host-test`, `make lint` and `make tb-run` (12 of 12 runs bit-exact with
the model) all pass. `make flow-test` and `make pack` pass on the working
tree, where the floorplan script bound all 150 multipliers (71 of the 72
sites on the right, 79 of the 84 on the left).

The new frame timing was compared with the previous one in a throw-away
Verilator bench over 2,000,000 cycles on each of three seeds, with random
commits, link losses, markers and resets: every output, the banks included,
equals the previous RTL's one cycle earlier (0 mismatches, about 70,000
window starts and 1,900 of them on a commit cycle). Loading the bank from
the undelayed settings copy gave 102,025 mismatches. The transmitter was
compared in the same way (0 mismatches in every cycle, 13,000 frames and
about 500 reset cycles in mid-frame per seed), and leaving the sent pulses
unreset during a reset was caught. The drain sequencer's unit test passed
with the slice in front of it (27 drains, 387,126 words). These benches
compare against the previous RTL and are not kept.

Not done: no full-size place and route, so whether dsp_clk and eth_tx_clk
now close is unknown, and the register-bus path of seed 3 is still open.
