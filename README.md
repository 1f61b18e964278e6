# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW radar
receiver, built for IHP SG13G2 at 136 MHz. Each receive channel runs in a
partition, `imc_chan`, that splits the 11.3 MSPS complex stream into 16
odd-stacked subbands, cancels the interference in the eight positive subbands
with a 4-tap complex NLMS filter fed by the mirrored negative subband, and
rebuilds the positive half. The partition is hardened once and placed four
times in the top, `imc_top`, which adds the AXI4-Lite register bank, the
broadcast prototype coefficients, the frame timing, the interference detector
and the output alignment. Release 1.1 adds a channel mask for the detector
(`CH_MASK`), made as an ECO on the routed release 1.0 top.

<img src="doc/img/imc_top_eco_final.png" alt="imc_top, final layout of release 1.1 (the ECO top)" width="360">

## Targets and results

Figures come from run 17 in `runs/`: `make signoff` in a fresh clone of
commit 0f137e0 with an empty `build/`, which rebuilt both levels and the ECO
top. Sign-off figures are those of `signoff run` on the partition and on the
ECO top, the other rows come from the project's own checks of the same
layouts. The top is timed through the partition's views; flat timing judges
the paths across a partition's edge.

| target | specification | `imc_chan` | `imc_top` (ECO) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (run 17) | SIGNOFF PASS (run 17) |
| worst setup, `func` / `func_aged`, slow corner (7.35 ns) | >= 0 | +0.679 / +0.409 ns | +0.896 / +0.581 ns |
| worst hold, `func` / `func_aged`, fast corner | >= 0 | +0.095 / +0.092 ns | +0.148 / +0.139 ns |
| worst setup / hold, `shift_aged` (40 ns) | >= 0 | +23.324 / +0.111 ns | +23.342 / +0.139 ns |
| flat timing inside a partition against its sign-off | within 10 ps | 0.0 ps in every mode and corner | |
| flat timing across the partition edge, worst setup / hold | >= 0 | | +2.749 / +0.212 ns (`func_aged`) |
| input-to-output latency, every channel | 1,024 cycles | | 1,024 (testbench, `workload`) |
| longest gap between output samples | 12 cycles | | 12 (testbench, `workload`) |
| normalized error after the last filter product | <= 4 cycles | 4, held by an assertion in every run | |
| clock trunk segments off Metal4/Metal5 or the double rule | 0 | 0 of 4,056 | 0 of 69 |
| static IR drop, VDD / VSS | 2.0% and 1.0% of the 3% | 0.051% / 0.040% | 0.165% / 0.155% (edge feed) |
| IR drop of both levels added, VDD / VSS | <= 3% | | 0.216% / 0.195% |
| die | about 1.4:1 | 2,959.20 x 551.88 um | 3,176.16 x 2,351.16 um (1.35:1, 7.47 mm2) |
| utilization at the floorplan / final | 53% and 56% | 53% / 59.7% | 56% / 68.9% |
| channels between partitions | <= 60 um | | 41.58, 37.80, 41.58 um |
| cells after synthesis (estimate) | 20,000 and 12,000 | 41,356 | 6,873 (165,546 over all levels) |
| ECO: start cells moved / removed, cells added | none moved | | 0 / 460 / 778 |
| DRC, LVS, antennas, routing | clean | clean | clean |

## Status

RTL freeze is declared at commit caecaf4, and `rtl/` holds the frozen
release 1.0 RTL. Release 1.1's change is the patch `eco/ch_mask.patch`, which
make applies to a copy, and the ECO stages in `eco/`, which build it into the
routed release 1.0 top (the specification's section on the ECO).

The design is signed off at release 1.1. Run 17 gives SIGNOFF PASS for the
partition and the ECO top, and every project check passes on the ECO top:
scan shift through all 18 chains (chain 17 now 1,019 flops), the trunk
report, the reset crossings, flat timing, the measured figures, the
four-state reset simulation, the supply feed, the frozen table and the
equivalence of the ECO netlist with the patched synthesis.

Closed:

- `CH_MASK` at 0x02C, specified in the interface document and reviewed
  (DR-21 to DR-26 in `doc/design_review.rst`), with the `mask` run and
  `CH_MASK` accesses around each reset in the patched testbench. The twelve
  runs pass on the patched copy, the eleven release runs on the frozen RTL.
- Coverage is 100% of lines and 99.6% of branches, and the mutant bars pass
  at all three configurations. The release run's survivors got three better
  tests; the other eleven change nothing at any port, for the reasons in the
  specification's section on verification.
- The ECO moves no start cell. It removes the 460 cells of the old cones,
  which the `[frozen]` table of `signoff/imc_top_eco.toml` lists.

Open (listed in `signoff/pending`):

- The hand-off read-back of the top's abstract misses sign-off by more than
  10 ps in 3 of 95 comparisons on the ECO top (output setup of `out0_i[11]`
  and `scan_out[4]`, 12.9 to 29.5 ps), the same three as in release 1.0. The
  timing-model writer folds the clock tree into clock-to-output arcs without
  its derates. The attempts are described in `doc/handoff.rst`; the SoC
  should time across the block with its netlist and SPEF where those ports
  are critical.

Known limits:

- The partition is twice its planning estimate (41,356 cells against
  20,000), so the die is 7.47 mm2. One MAC lane is the smallest setting; the
  FFT engine and rotator are the largest units.
- Frame-level adaptation gives about 26 dB of cancellation in the model
  study with beat tones present (`doc/integration.rst`).

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedules and
  port tables, the latency table, the floorplan and clocking, the ECO on the
  routed top, and the project's own checks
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels and on the ECO's configuration, the flow through global placement of `imc_chan`, equivalence of that netlist with the RTL, the register names of both synthesized netlists, the floorplan check and early sign-off of both levels and of the ECO's synthesis |
| `make signoff` | both levels and the ECO top from a clean checkout to GDS, `signoff run` on the partition and on the ECO top, and the project's own checks on the ECO top |
| `make eco-top` | the ECO alone: the patched copy, its synthesis, the cone comparison and the ECO stages on the release top, to GDS |
| `make bench-eco` | the twelve testbench runs on the patched copy |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, netlists, constraints per mode and corner, LEF and Liberty of both levels, SPEF at each RC corner, the aged timing and trunk reports, a file list, and the read-back of the top's abstract |
| `make -f tools/sim.mk bench` | the eleven testbench runs of the frozen RTL in the simulator |
| `make -f tools/sim.mk cases` | the test vectors, from the reference model in `model/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.

## Release 1.1

Release 1.1 is commit 3390904, built from the layouts of run 17
(`runs/18-release.rst`). `signoff run --release` gives SIGNOFF PASS for the
partition and the ECO top. It adds `CH_MASK` at 0x02C and changes no port,
pin, partition or other register. `make handoff` builds the same set of files
as for release 1.0, the top's from the ECO top and the partition's unchanged
(its GDS has release 1.0's checksum).

Release 1.1 is not signed off as a whole: its read-back of the top's
abstract misses sign-off by 12.9 to 29.5 ps in 3 of 95 comparisons, the same
three as in release 1.0 (`signoff/pending`, `doc/handoff.rst`). The layouts
themselves are signed off (run 17).

## Release 1.0

Release 1.0 is commit a9d68dd, built from the layouts of run 15c
(`runs/16-release.rst`). `signoff run --release` gives SIGNOFF PASS at both
levels. It contains the GDS of both levels (the top with the four
partitions merged in), timing and LVS netlists, one SDC per level, mode and
corner role, LEF and Liberty of both levels (fresh at slow, typical and
fast, aged at slow and fast, per mode), SPEF at max RC, nominal and min RC,
the aged timing report, the trunk reports and a file list with checksums,
all built by `make handoff`.

Release 1.0 is not signed off as a whole: its read-back of the top's
abstract misses sign-off by 12.8 to 29.7 ps in 3 of 107 comparisons
(`signoff/pending`, `doc/handoff.rst`). The layouts themselves are signed
off (run 15c). `make signoff` at that commit still rebuilds it, since the
release 1.0 RTL, constraints and layout scripts are those of this
repository, unchanged.
