# Hold check of nextpnr-ecp5

The release asks for every clock met, hold too. In the full-size runs
(runs/pnr_full_size.md) nextpnr printed no hold figures at all, and
nextpnr-ecp5 0.11.1 prints its hold section ("N Hold/min time violations")
only when N is above zero. We therefore planted a hold violation in a small
design and looked at what nextpnr makes of it.

## The probe

`make hold-probe` (working tree, seed 1, `--85k --package CABGA756 --speed 8`,
no allow-fail option) builds `tests/cases/flow/hold_skew.sv`: 32 launch
registers on `clk` and 32 capture registers on `clk` delayed through eight
LUT4 cells, then the same with the delayed clock on the launch side. Both
clocks are promoted to global networks, as every clock of the receive
monitor is. The whole target takes about 9 s, so it runs in CI as part of
`make flow-test`.

| case | real hold slack | nextpnr |
|---|---|---|
| late capture clock | below -0.97 ns (1.44 ns of LUT delay alone, plus the chain's routing) | no hold section, exit 0 |
| late launch clock | positive (the data leaves 1.44 ns late) | 32 violations, worst -0.97 ns, exit 1 |

The late capture clock, a real violation, is reported only as a setup
relation, with the clock delay added to the data path:

    Info: clk-to-clk  1.44  1.44 Net  (73,2) -> (74,4)
    Info:   clk-to-q  0.40  1.84 Source launch_TRELLIS_FF_Q_5.Q
    Info:    routing  0.78  2.62 Net launch[3] (73,2) -> (74,4)
    Info: Clock to clock delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge $glbnet$capture_clock    : 1.44 ns

The safe case with the late launch clock fails:

    Info: 32 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge $glbnet$chain[8]' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
    Info: clk-to-clk -1.44 -1.44 Net  (76,4) -> (75,4)
    Info:   clk-to-q  0.33 -1.11 Source launch_TRELLIS_FF_Q_31.Q
    Info:    routing  0.37 -0.74 Net launch[29] (76,4) -> (75,4)
    Info:       hold -0.23 -0.97 Source capture_TRELLIS_FF_Q_29.M

So nextpnr applies the delay between two related clocks with the wrong sign
for hold, and it counts only the LUT cell delays of the clock path, not its
routing. A first version of the probe with one register on each side,
whose clocks stayed in fabric routing (working tree, seed 1, not kept as a
target), showed the same inversion with a routed clock skew segment added
(`clk-skew -3.25`). For two registers on one global clock
nextpnr adds no clock network delay, so the hold slack is the minimum
clock-to-output time plus the routing, less the hold time (0.33 + route -
0.23 ns), which cannot be negative.

## What this means for the design

nextpnr-ecp5 0.11 does not check hold for this device in a form we can use.
A report without a hold section says only that no register-to-register
path is shorter than the flip-flop hold time with ideal clocks. Every clock
of the receive monitor is on a global network or on the link receivers'
edge clocks, and no clock is derived through fabric logic, so nextpnr's
inverted clock-to-clock term never enters its figures. What is used instead:

- `scripts/flow/timing_summary.py` reads the hold result of each seed from
  the complete post-route report. It reports a violation count as MISSED,
  and it refuses as NOT READ a log without a post-route report, a hold
  section that does not parse, any pair of clocks related through fabric
  logic and any clock not on a global network. The probe shows both
  failures: `late_capture: hold: NOT READ (clocks related through fabric
  logic ...)` and `late_launch: hold: MISSED (32 violations reported by
  nextpnr)`.
- The design relies on the skew of the global clock network staying below
  the shortest register-to-register delay. nextpnr gives no figure for that
  skew and the project has no other timer, so it is not checked.
- The hold side of the external interfaces is covered by the interface
  budgets in the specification, which rest on assumed figures.

Read again with the new summary, the routed logs of run 7 give
`hold: no violation reported (8 clocks, all on global networks and timed
without clock skew)` on seeds 1 to 3, and `hold: NOT READ (no post-route
timing report)` on seed 4, whose router had not finished. The logs of run 8
give the first line on all four seeds.

Not done: the probe uses one seed and one register pair geometry, and the
LUT chain's routing delay was not measured.
