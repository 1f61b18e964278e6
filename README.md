# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW radar
receiver, built for IHP SG13G2 at 136 MHz. Each receive channel runs in a
partition, `imc_chan`, that splits the 11.3 MSPS complex stream into 16
odd-stacked subbands, cancels the interference in the eight positive subbands
with a 4-tap complex NLMS filter fed by the mirrored negative subband, and
rebuilds the positive half. The partition is hardened once and placed four
times in the top, `imc_top`, which adds the AXI4-Lite register bank, the
broadcast prototype coefficients, the frame timing, the interference detector
and the output alignment.

![imc_top, final layout](doc/img/imc_top_final.png)

## Targets and results

Figures are sign-off's, from the layouts of run 12 (`imc_chan`) and run 13
(`imc_top`) in `runs/`, built at commit 8ad47e4 and signed off again in run 14
with the frozen RTL of commit caecaf4, unless a row names another source. The top is timed through the partition's views, so its
paths across a partition's edge are estimates until flat timing judges them.

| target | specification | `imc_chan` | `imc_top` |
|---|---|---|---|
| clock, slow corner, 1.08 V, 125 C | 7.35 ns | met | met |
| worst setup slack, `func` / `func_aged` | >= 0 | +0.644 / +0.383 ns | +0.797 / +0.544 ns |
| worst hold slack, `func` / `func_aged` (fast corner) | >= 0 | +0.066 / +0.049 ns | +0.127 / +0.118 ns |
| worst setup / hold, `shift_aged` (40 ns) | >= 0 | +23.560 / +0.049 ns | +23.494 / +0.080 ns |
| input-to-output latency, every channel | 1,024 cycles | | 1,024 (testbench, `workload`) |
| longest gap between output samples | 12 cycles | | 12 (testbench, `workload`) |
| normalized error after the last filter product | <= 4 cycles | 4, held by an assertion in every run | |
| cells | 20,000 and 12,000 (estimates) | 41,356 after synthesis | 6,681 after synthesis |
| die | about 1.4:1 | 2,959.20 x 551.88 um | 3,176.16 x 2,351.16 um (1.35:1, 7.47 mm2) |
| starting utilization | 53% and 56% | 53% at the floorplan | 56% at the floorplan |
| channels between partitions | <= 60 um | | 41.58, 37.80, 41.58 um |
| static IR drop, VDD / VSS | 2.0% and 1.0% of the 3% | 0.049% / 0.050% | 0.055% / 0.039% |
| DRC, LVS, antennas, routing | clean | clean | clean |
| sign-off verdict | SIGNOFF PASS | PASS (run 14, frozen RTL) | PASS (run 14, frozen RTL) |
| clock trunk segments off Metal4/Metal5 or the double rule | 0 | 1 (Metal3, at a buffer pin) | 10 (the H-tree's last wires into the partition clock pins) |

## Status

RTL freeze is declared at commit caecaf4. A later RTL change needs a reason
from a report, a review finding or a failing test. The last two RTL commits
only hold two assertions until a first reset; synthesis gives the same
netlist as for the layouts of runs 12 and 13.

Closed:

- Full-size RTL of both levels (`NLMS_LANES` = 1), bit-exact against the
  reference model in `model/`, with every finding of the design review covered
  by a testbench run, an assertion, a project check or a layout run
  (`doc/design_review.rst`).
- The eleven testbench runs pass at both levels, with 1,024 cycles of latency
  on every sample and at most 12 cycles between outputs. Coverage is 100% of
  lines and 99.6% of branches, and the mutant bars pass at both levels.
- Both levels are placed, clock-tree built, routed, filled and merged to GDS.
  Both levels give SIGNOFF PASS on the frozen RTL (run 14).
- The project's own checks (`make project-checks`, described in the
  specification's section on them) pass on the final layouts: scan shift
  through all 18 chains, flat timing across the hierarchy in every mode at
  both corners (worst +0.513 ns setup in `func_aged`, +0.109 ns hold), the
  reset crossing check, the four-state reset simulation and the measured
  figures. Flat timing uses the layout tool's nominal extraction, not
  sign-off's RC corners.

Open (the trunk report's miss stands in `signoff/pending`):

- The trunk report finds 1 segment in the partition and 10 at the top off
  Metal4 and Metal5 or the double-width rule, against the specification's
  zero.
- The partition is twice its planning estimate (41,356 cells against 20,000),
  so the die is 7.47 mm2 instead of the planned 5.3 mm2. One MAC lane is the
  smallest setting; the FFT engine and rotator are the largest units.
- The static IR drop figures come from sign-off's default supply sources
  (every top strap), since the bump or pad positions of the SoC are not
  known here, so they show less drop than a real feed will.
- The design is not signed off while the trunk report fails, since the
  project checks must pass beside SIGNOFF PASS. `make signoff` has not yet
  been run end to end from a clean checkout; its stages have, one at a time.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedules and
  port tables, the latency table, the floorplan and clocking, and the
  project's own checks
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review findings and the test or run that
  covers each
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the tools listed in
`tools/README.rst`. It also needs `signoff`, the sign-off command installed
on the build machine: a level is signed off only when `signoff run` on its
configuration in `signoff/` ends with SIGNOFF PASS. Open misses stand in
`signoff/pending`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the flow through global placement of `imc_chan`, equivalence of that netlist with the RTL, the floorplan check and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks |
| `make -f tools/sim.mk bench` | the eleven testbench runs in the simulator |
| `make -f tools/sim.mk cases` | the test vectors, from the reference model in `model/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
