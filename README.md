# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW radar
receiver, built for IHP SG13G2. Release 3.0 is its 150 MHz grade, which also
covers the 136 MHz of the earlier releases. Each receive channel runs in a
partition, `imc_chan`, that splits the complex stream (one sample every 12
cycles, 12.5 MSPS at 150 MHz) into 16 odd-stacked subbands, cancels the
interference in the eight positive subbands with a 4-tap complex NLMS filter
fed by the mirrored negative subband, and rebuilds the positive half. The
partition is hardened once and placed four times in the top, `imc_top`,
which adds the AXI4-Lite register bank, the broadcast prototype
coefficients, the frame timing, the interference detector with its channel
mask (`CH_MASK`) and the output alignment. Release 3.0 runs `clk` at
6.667 ns and `bus_clk` at 13.334 ns, clocks each SRAM's clock pin early to
give its read the time it needs, lays the top out again, and carries the
register-bank changes of release 2.1 (`EVENTS.SAT` gated by `CH_MASK`, the
tap clear when `CTRL.CANC_EN` is set again, `ID` 0x494D4302) in the RTL.

<img src="doc/img/imc_top_final.png" alt="imc_top, final layout of release 3.0" width="360">

## Targets and results

Figures come from run 33 in `runs/`: the layouts of release 3.0, built with `make THREADS=8` and signed off with `signoff run --record` on
each level, then the project's own checks (`make project-checks`) on the
same layouts. Run 34, a clean `make THREADS=8 signoff` in a fresh clone of
the release commit 1d64ee8, rebuilt the same layouts and gave the same
figures. Sign-off figures are those of `signoff run`; the other rows
come from the project's own checks. The top is timed through the
partition's views, and flat timing judges the paths across a partition's
edge.

| target | specification | `imc_chan` | `imc_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| worst setup, `func` / `func_aged`, slow corner (6.667 ns) | >= 0 | +0.592 / +0.351 ns | +0.722 / +0.470 ns |
| worst hold, `func` / `func_aged`, fast corner | >= 0 | +0.082 / +0.079 ns | +0.116 / +0.108 ns |
| worst setup / hold, `shift_aged` (40 ns) | >= 0 | +24.428 / +0.117 ns | +24.670 / +0.108 ns |
| flat timing inside a partition against its sign-off | within 10 ps | 0.0 ps in every mode and corner | |
| flat timing across the partition edge, worst setup / hold | >= 0 | | +2.165 / +0.218 ns (`func_aged`) |
| `bus_clk` to `clk` and `clk` to `bus_clk`, setup / hold | >= 0 | | +0.470 / +0.234 ns and +2.579 / +0.270 ns (`func_aged`, flat) |
| input-to-output latency, every channel | 1,024 cycles | | 1,024 (testbench, `workload`) |
| longest gap between output samples | 12 cycles | | 12 (testbench, `workload`) |
| normalized error after the last filter product | <= 4 cycles | 4, held by an assertion in every run | |
| clock trunk segments off Metal4/Metal5 or the double rule | 0 | 0 of 3,362 | 0 of 54 |
| static IR drop, VDD / VSS | 2.0% and 1.0% of the 3% | 0.061% / 0.116% | 0.204% / 0.191% (edge feed) |
| IR drop of both levels added, VDD / VSS | <= 3% | | 0.265% / 0.307% |
| power at the workload, 150 MHz | | 43.98 mW | 186.30 mW, the four partitions included |
| die | about 1.4:1 | 2,844.00 x 514.08 um (release 2.0's) | 3,080.16 x 2,199.96 um (1.40:1, 6.78 mm2) |
| utilization at the floorplan / final | 53% and 56% | 54.0% / 62.1% | 56% / 63.7% |
| channels between partitions | <= 60 um | | 41.58, 37.80, 41.58 um |
| cells after synthesis (estimate) | 20,000 and 12,000 | 36,095 | 6,892 (146,775 over all levels) |
| DRC, LVS, antennas, routing | clean | clean | clean |

The partition keeps release 2.0's core, whose rows the 150 MHz netlist fills
to 54.0% at the floorplan (the check's band is 50% to 60%). The top's column
is sized at 56% with its port buffers and tie cells counted.

### Release 3.0 against release 2.1

| figure | release 2.1 (136 MHz, run 29) | release 3.0 (150 MHz, run 33) |
|---|---|---|
| `clk` / `bus_clk` | 7.35 / 14.7 ns | 6.667 / 13.334 ns |
| partition setup / hold, `func_aged` | +0.349 / +0.085 ns | +0.351 / +0.079 ns |
| top setup / hold, `func_aged` | +0.679 / +0.132 ns | +0.470 / +0.108 ns |
| `bus_clk` to `clk` setup / hold (flat) | +0.789 / +0.263 ns | +0.470 / +0.234 ns |
| SRAM read clock pins ahead of their place in the tree | none planned: 1.459 to 1.552 ns against 1.478 to 1.684 ns at the flops (run 23, slow, no derates) | 0.52 to 0.54 ns, planned per pin in the clock-tree stage |
| partition cells before repair, with scan flops | 538,115 um2 | 548,631 um2 |
| top die | 3,071.52 x 2,199.96 um | 3,080.16 x 2,199.96 um |
| power at the workload | 165.88 mW | 186.30 mW |
| `ID` | 0x494D4302 (ECO) | 0x494D4302 (RTL) |

## Status

Both levels of release 3.0 are signed off at 150 MHz: `signoff run` gives
SIGNOFF PASS for `imc_chan` and `imc_top` (runs 33 and 34), and every
project check passes on the same layouts: scan shift through every chain, the trunk
report, the reset crossings, flat timing, the measured figures, the
four-state reset simulation, the supply feed, the proof of the partition's
final netlist against the RTL, and both floorplan checks.
`signoff run --release` gives SIGNOFF PASS at both levels, and `make
handoff` builds every view of release 3.0 (62 files and the file list,
326 MB).

Release 3.0 as a whole is not signed off, because two items stay open in
`signoff/pending`:

- The area target of release 2.0 is missed. The partition holds 548,631 um2
  of standard cells with scan flops before repair at 150 MHz (538,115 um2 at
  136 MHz in release 2.0), 12.1% below release 1.1 against the 20% asked,
  after release 2.0's three attempts (run 20). The FFT engine's two working
  sets and its error buffer (1,408 flops) stay live together by the frame
  schedule, and the SRAMs keep their stated contents.
- The hand-off read-back of the top's abstract misses sign-off by more than
  10 ps in 5 of 108 comparisons (run 33): the input setup of `chirp_start`
  at the fast and typical corners (15.2 to 16.2 ps), the output setup of
  `out0_valid` (27.0 ps) and of `scan_out[0]` (15.2 ps), the same kinds of
  miss as in every release (`doc/handoff.rst`). The timing-model writer
  folds the clock tree into the port arcs without its derates; the SoC
  should time across the block with its netlist and SPEF where those ports
  are critical.

Closed in release 3.0:

- The 150 MHz grade, planned in the specification's timing section and
  reviewed as DR-46 to DR-51. The release 2.0 RTL placed and routed at
  6.667 ns missed by 0.117 ns on SRAM reads and on every logic class (run 30).
  Each SRAM clock pin now hangs on its own buffer higher in the tree, by
  half the gap between its read slack and the slack of the paths into its
  port, at most 0.6 ns, and the repair carries on to every endpoint within
  reach (runs 31 and 32). No path was cut in the RTL, so the schedule, the
  1,024-cycle latency and the 4-cycle error budget are those of release 2.0.
- Release 2.1's register-bank changes are in the RTL, the testbench and the
  unit tests, and the model writes their cases by default.
- The top is laid out again, and its floorplan check now passes (59.7% at
  placement against 53% to 63%).
- The findings of the review of release 2.1: run 26's record restored, the
  missing metal fill and unchecked density stated in the integration and
  hand-off notes, and the ECO section's note on limiting the router's layers
  in the next metal-only change.

Known limits:

- Frame-level adaptation gives about 26 dB of cancellation in the model
  study with beat tones present (`doc/integration.rst`).
- With adaptation forced off, setting `CANC_EN` again leaves the taps at
  zero until adaptation runs (the interface document).
- The SoC must keep the skew between its `clk` and `bus_clk` pins below the
  crossing margins above, which come straight off it.
- Sign-off's own `rtl` comparison leaves 344 of 12,742 points of the
  partition (products of the shared multiplier) to random cycles; `make
  eq-chan-final` proves them.
- The block is delivered without metal fill, and its density is not
  checked; the SoC's fill and density check must cover it.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedules and
  port tables, the latency table, the floorplan and clocking, the timing
  plan of the 150 MHz grade, the ECO flow, the area recovery of release 2.0,
  and the project's own checks
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: notes for the SoC team
- `doc/handoff.rst`: the hand-off folder and its read-back
- `doc/design_review.rst`: the review findings and the test or run that
  covers each
- `runs/`: the run table and a record of each run that decided something,
  with excerpts of the sign-off reports
- `tools/README.rst`: the tools, their versions and the step each one runs

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD,
OpenSTA, KLayout, Verilator, Python 3 with NumPy, and the tools listed in
`tools/README.rst`. It also needs `signoff`, the sign-off command installed
on the build machine: a level is signed off only when `signoff run` on its
configuration in `signoff/` ends with SIGNOFF PASS. Open misses stand in
`signoff/pending`.

| command | what it does |
|---|---|
| `make ci` | the test command: the FFT schedule check, the unit testbenches and the decision window testbench, sign-off's lock, design, bench, coverage and mutant checks of the partition and the top, the flow through global placement of `imc_chan` with its spare cells, equivalence of that netlist with the RTL, the register names of both synthesized netlists, the floorplan check and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition and then the top, and the project's own checks (`project-checks`: scan shift, trunk report, reset crossings, flat timing, measured figures, four-state reset simulation, supply feed, the partition's final netlist against the RTL, both floorplan checks) |
| `make handoff` | the hand-off folder `build/handoff/` from the partition and the top: GDS, netlists, constraints per mode and corner, LEF and Liberty of both levels, SPEF at each RC corner, the aged timing and trunk reports, a file list, and the read-back of the top's abstract |
| `make unit` | the 13 runs of the unit testbenches in `tests/unit/`, with their misses listed |
| `make bench-window` | the decision window testbench in `tests/bench/` on both `bus_clk` phases of the frame grid |
| `make bench` | the twelve testbench runs in the simulator |
| `make breakdown` | the partition's cells and area per unit, and the final layout's cells by origin |
| `make power-breakdown` | sign-off's power of the partition and the top by unit and class, from `build/signoff` |
| `make power-place` | the same table for a layout stage of the partition on the workload's activity (`STAGE`, default `5_place`); `power-place-top` for the top's own cells |
| `make eq-chan-final` | the partition's final netlist proven equal to the RTL |
| `make -f tools/sim.mk cases` | the test vectors, from the reference model in `model/` |
| `make eco-top` and the other ECO targets | a metal-only change on the routed top from its spare cells (the specification's ECO section); they stop with a message while no change is named |

The testbench reads its cases from `build/eco/src/tests/cases/`, the folder
that the release 2.1 copy wrote them to, and it is locked as it is, so make
copies the committed cases there before each run (`make bench-cases`).

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.

## Release 3.0

Release 3.0 is commit 1d64ee8, the 150 MHz grade, built from the layouts
of run 33 (`runs/33-release.rst`); run 34 is a clean `make signoff` of it. `signoff run --release` gives SIGNOFF PASS for
`imc_chan` and `imc_top`, and `make handoff` builds every view of both
levels. The read-back and the area target stay open, as the status says.

## Release 2.1

Release 2.1 is commit 13910e9, built from the layouts of run 28
(`runs/28-release.rst`); run 29 is a clean `make signoff` of it. It is a
metal-only ECO of the release 2.0 top from its spare cells, with the release
2.0 partition as it is. `signoff run --release` gives SIGNOFF PASS for
`imc_chan` and `imc_top_eco`, and `make handoff` builds every view from the
ECO top (62 files and the file list, 320 MB), with the list of the 11 metal
and via masks that differ from release 2.0. The read-back stays open, as the
status says.

## Release 2.0

Release 2.0 is commit 5302caf, built from the layouts of run 23
(`runs/24-release.rst`); `make signoff` at that commit rebuilds it. It took
13.8% of the partition's standard-cell area out (538,115 um2 against 623,967
in release 1.1, the 20% target missed), moved both levels to smaller
outlines (dies of 1.462 and 6.757 mm2) and added spare cells to both levels,
and changed no port, pin, register or function of release 1.1.
`signoff run --release` gives SIGNOFF PASS at both levels; its read-back
stayed open with 3 of 99 comparisons 11.7 to 35.0 ps off.

## Release 1.1

Release 1.1 is commit 3390904, built from the layouts of run 17
(`runs/18-release.rst`); `make signoff` at that commit rebuilds it. It added
`CH_MASK` at 0x02C as an ECO on the routed release 1.0 top and changed no
port, pin, partition or other register. Its layouts are signed off
(`signoff run --release` gives SIGNOFF PASS for the partition and the ECO
top); its read-back of the top's abstract stayed open, with 3 of 95
comparisons 12.9 to 29.5 ps off (`doc/handoff.rst`).

## Release 1.0

Release 1.0 is commit a9d68dd, built from the layouts of run 15c
(`runs/16-release.rst`); `make signoff` at that commit rebuilds it. It
contains the GDS of both levels (the top with the four partitions merged
in), timing and LVS netlists, one SDC per level, mode and corner role, LEF
and Liberty of both levels (fresh at slow, typical and fast, aged at slow and
fast, per mode), SPEF at max RC, nominal and min RC, the aged timing report,
the trunk reports and a file list with checksums, all built by `make
handoff`. Its layouts are signed off (`signoff run --release` gives SIGNOFF
PASS at both levels); its read-back stayed open, with 3 of 107 comparisons
12.8 to 29.7 ps off.
