# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW radar
receiver, built for IHP SG13G2 at 136 MHz. Each receive channel runs in a
partition, `imc_chan`, that splits the 11.3 MSPS complex stream into 16
odd-stacked subbands, cancels the interference in the eight positive subbands
with a 4-tap complex NLMS filter fed by the mirrored negative subband, and
rebuilds the positive half. The partition is hardened once and placed four
times in the top, `imc_top`, which adds the AXI4-Lite register bank, the
broadcast prototype coefficients, the frame timing, the interference detector
with its channel mask (`CH_MASK`, added in release 1.1) and the output
alignment. Release 2.0 took 13.8% of the partition's standard-cell area out,
shrank both outlines and added spare cells to both levels. Release 2.1 is a
metal-only change of the release 2.0 top, built from 14 of its spare cells:
`EVENTS.SAT` counts only the channels that `CH_MASK` counts, setting
`CTRL.CANC_EN` again clears the taps for the first frame that runs with it,
and `ID` reads 0x494D4302.

<img src="doc/img/imc_top_eco_final.png" alt="imc_top, final layout of release 2.1" width="360">

## Targets and results

Figures come from run 29 in `runs/`: `make THREADS=8 signoff` in a fresh
clone of the release commit 13910e9 with an empty `build/`, which rebuilt
the partition, the release 2.0 top and the release 2.1 ECO top. The `imc_top` column is the ECO top.
Sign-off figures are those of `signoff run` on each level, the other rows
come from the project's own checks of the same layouts. The top is timed
through the partition's views; flat timing judges the paths across a
partition's edge. The release run (run 28) recorded the same figures.

| target | specification | `imc_chan` | `imc_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (runs 28, 29) | SIGNOFF PASS (runs 28, 29) |
| worst setup, `func` / `func_aged`, slow corner (7.35 ns) | >= 0 | +0.624 / +0.349 ns | +0.849 / +0.679 ns |
| worst hold, `func` / `func_aged`, fast corner | >= 0 | +0.088 / +0.085 ns | +0.139 / +0.132 ns |
| worst setup / hold, `shift_aged` (40 ns) | >= 0 | +23.801 / +0.116 ns | +23.570 / +0.132 ns |
| flat timing inside a partition against its sign-off | within 10 ps | 0.0 ps in every mode and corner | |
| flat timing across the partition edge, worst setup / hold | >= 0 | | +2.631 / +0.215 ns (`func_aged`) |
| input-to-output latency, every channel | 1,024 cycles | | 1,024 (testbench, `workload`) |
| longest gap between output samples | 12 cycles | | 12 (testbench, `workload`) |
| normalized error after the last filter product | <= 4 cycles | 4, held by an assertion in every run | |
| clock trunk segments off Metal4/Metal5 or the double rule | 0 | 0 of 3,244 | 0 of 57 |
| static IR drop, VDD / VSS | 2.0% and 1.0% of the 3% | 0.044% / 0.063% | 0.179% / 0.168% (edge feed) |
| IR drop of both levels added, VDD / VSS | <= 3% | | 0.223% / 0.231% |
| die | about 1.4:1 | 2,844.00 x 514.08 um | 3,071.52 x 2,199.96 um (1.40:1, 6.76 mm2) |
| utilization at the floorplan / final | 53% and 56% | 53% / 61.3% | 56% / 68.4% |
| channels between partitions | <= 60 um | | 41.58, 37.80, 41.58 um |
| cells after synthesis (estimate) | 20,000 and 12,000 | 35,234 | 6,890 (147,826 over all levels) |
| DRC, LVS, antennas, routing | clean | clean | clean |

### Release 2.1 targets

| figure | target | release 2.1 |
|---|---|---|
| the three register-bank changes | built from the top's spares alone | 14 spares of 80 (5 `nand2`, 3 `inv`, 2 `nor2`, 2 `buf_2`, `a22oi`, `a21oi`), no new cell |
| cells added, removed, resized, moved | 0 each (sign-off goals) | 0, 0, 0, 0 |
| base layers against release 2.0 | unchanged | unchanged (`make mask-diff`); 11 metal and via masks differ, Metal1 to TopMetal1 |
| partition | release 2.0 as it is | unchanged, the same layout and views |
| scan | full scan, every chain | unchanged chains, no spare flop used |
| wire added, nets rerouted | | 3,617 um, 84 nets |

Release 2.0 and 2.1 of the top side by side (runs 25 and 29):

| figure | `imc_top` 2.0 | `imc_top` 2.1 |
|---|---|---|
| setup `func` / `func_aged` | +0.849 / +0.679 ns | +0.849 / +0.679 ns |
| hold `func` / `func_aged` | +0.139 / +0.132 ns | +0.139 / +0.132 ns |
| setup `shift` / `shift_aged` | +23.729 / +23.571 ns | +23.729 / +23.570 ns |
| hold `shift` / `shift_aged` | +0.139 / +0.132 ns | +0.139 / +0.132 ns |
| power at the workload | 165.88 mW | 165.88 mW |
| static IR drop, VDD / VSS | 0.179% / 0.168% | 0.179% / 0.168% |
| wire length | 1,024,730 um | 1,028,339 um |
| spare cells left | 80 | 66 |

## Status

The layouts of release 2.1 are signed off. The release run (run 28) gives
SIGNOFF PASS for `imc_chan` and the ECO top `imc_top_eco`, and a clean `make
signoff` of the release commit (run 29) gives SIGNOFF PASS for `imc_chan`,
the release 2.0 top `imc_top` and `imc_top_eco`. Every project check passes
on the ECO top: scan shift through every chain, the trunk report, the reset
crossings, flat timing, the measured figures, the four-state reset
simulation of the patched RTL, the supply feed, the proofs of the
partition's final netlist against the RTL and of the ECO netlist against the
patched synthesis, and the mask comparison against release 2.0. Release 2.1
as a whole is not signed off, because three items stay open in
`signoff/pending`:

- The area target of release 2.0 is missed. After three attempts (run 20)
  the partition holds 538,115 um2 of standard cells with scan flops before
  repair, 13.8% below release 1.1 against the 20% asked. The FFT engine's
  two working sets and its error buffer (1,408 flops) stay live together by
  the frame schedule, and the SRAMs keep their stated contents.
- The hand-off read-back of the top's abstract misses sign-off by more than
  10 ps in 3 of 99 comparisons (output setup of `out0_valid` and
  `scan_out[0]`, 13.2 to 35.0 ps, run 28), the same two kinds of miss as in
  every release (`doc/handoff.rst`). The timing-model writer folds the clock
  tree into clock-to-output arcs without its derates; the SoC should time
  across the block with its netlist and SPEF where those ports are critical.
- The top's floorplan check reads a utilization of 0.632 at global
  placement against its band of 0.53 to 0.63, 0.002 over (run 25). A
  metal-only release cannot move the column; the next release that lays the
  top out again sizes it with the port buffers counted.

Closed in release 2.1:

- The three register-bank changes (the interface document and the
  specification say what changed and from which release): `EVENTS.SAT`
  gated by `CH_MASK`, the tap clear when `CTRL.CANC_EN` is set again, and
  `ID` 0x494D4302. The patch `eco/release_2_1.patch` holds the RTL, the
  testbench's new runs (`sat_mask` after `mask`, `resume` after `chirp`) and
  the unit tests; the model writes the ECO's cases with the new rules.
- The plan, in the specification's ECO section: the cone comparison (4 of
  9,838 points differ), each cone mapped onto the spares by group and
  distance, reviewed as DR-36 to DR-45.
- The metal-only stage on the rebuilt release 2.0 top, held to a fingerprint
  of the released GDS (`make start-check`): 14 spares, two start cells
  reconnected, 84 nets rerouted, 3,617 um of wire added, no cell added,
  removed, resized or moved (runs 26 to 28).
- The ECO top's own sign-off configuration with the metal-only `[frozen]`
  table and goals, in `make signoff`, and the same function checks as the
  top in CI (bench, coverage, mutants; 100% lines and 99.9% branches at the
  top, four survivors that change nothing at any port).
- A used spare flop now stays in its scan chain (the floorplan section and
  the integration notes).

Known limits:

- Frame-level adaptation gives about 26 dB of cancellation in the model
  study with beat tones present (`doc/integration.rst`).
- With adaptation forced off, setting `CANC_EN` again leaves the taps at
  zero until adaptation runs (the interface document).
- The ECO narrowed the `bus_clk` to `clk` margins to 0.789 ns setup and
  0.263 ns hold (0.878 and 0.284 ns in release 2.0).
- Sign-off's own `rtl` comparison leaves 343 of 12,742 points of the
  partition (products of the shared multiplier) to random cycles; `make
  eq-chan-final` proves them.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedules and
  port tables, the latency table, the floorplan and clocking, the ECO on the
  routed top, the area recovery of release 2.0, and the project's own checks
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
| `make ci` | the test command: the FFT schedule check, the unit testbenches and the decision window testbench, the release 2.1 copy's unit testbenches and testbench runs, sign-off's lock, design, bench, coverage and mutant checks of the partition, the top and the ECO top, the flow through global placement of `imc_chan` with its spare cells, equivalence of that netlist with the RTL, the register names of both synthesized netlists, the floorplan check and early sign-off of both levels and of the ECO's synthesis |
| `make signoff` | the partition, the release 2.0 top and the release 2.1 ECO top from a clean checkout to GDS, `signoff run` on each, and the project's own checks on the ECO top and its partitions (`project-checks-eco`) |
| `make eco-top` | the release 2.1 ECO on the routed release 2.0 top: the patched copy, its synthesis, the cone comparison and the metal-only stage from the map `eco/release_2_1.map`, to GDS after `make start-check` (the specification's section on the ECO) |
| `make mask-diff` | the release 2.0 and 2.1 tops' GDS compared layer by layer; fails on any change outside the metal and via masks |
| `make eq-eco` | the ECO top's netlist proven equal to the patched synthesis, register by register |
| `make handoff` | the hand-off folder `build/handoff/` from the partition and the ECO top: GDS, netlists, constraints per mode and corner, LEF and Liberty of both levels, SPEF at each RC corner, the aged timing, trunk and changed-mask reports, a file list, and the read-back of the top's abstract |
| `make unit`, `make unit-eco` | the 13 runs of the unit testbenches in `tests/unit/`, and the same on the release 2.1 copy, with their misses listed |
| `make bench-window` | the decision window testbench in `tests/bench/` on both `bus_clk` phases of the frame grid |
| `make -f tools/sim.mk bench`, `make bench-eco` | the twelve testbench runs in the simulator, on the release 2.0 RTL and on the release 2.1 copy |
| `make breakdown` | the partition's cells and area per unit, and the final layout's cells by origin |
| `make eq-chan-final` | the partition's final netlist proven equal to the RTL |
| `make -f tools/sim.mk cases` | the test vectors, from the reference model in `model/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.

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
