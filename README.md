# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW radar
receiver, built for IHP SG13G2. Release 4.0 is its 150 MHz grade within the
power budget of release 2.1. Each receive channel runs in a partition,
`imc_chan`, that splits the complex stream (one sample every 12 cycles,
12.5 MSPS at 150 MHz) into 16 odd-stacked subbands, cancels the interference
in the eight positive subbands with a 4-tap complex NLMS filter fed by the
mirrored negative subband, and rebuilds the positive half. The partition is
hardened once and placed four times in the top, `imc_top`, which adds the
AXI4-Lite register bank, the broadcast prototype coefficients, the frame
timing, the interference detector with its channel mask (`CH_MASK`) and the
output alignment. Release 4.0 keeps release 3.0's function, ports,
registers, schedule and timing at 150 MHz, and gates the clocks of registers
that hold their value, holds the data inputs of gated registers outside
their loads, and times the partition's layout at sign-off's RC corners.

<img src="doc/img/imc_top_final.png" alt="imc_top, final layout of release 4.0" width="360">

## Targets and results

Figures come from run 39 in `runs/`: the layouts of release 4.0, built with
`make THREADS=8` and signed off with `signoff run --record` on each level,
then the project's own checks (`make project-checks`) on the same layouts.
Run 40, a clean `make THREADS=8 signoff` in a fresh clone of the release
commit, rebuilt the same layouts and gave the same figures. Sign-off figures are those of `signoff run`; the other rows
come from the project's own checks. The top is timed through the
partition's views, and flat timing judges the paths across a partition's
edge.

| target | specification | `imc_chan` | `imc_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| power at the workload, 150 MHz, typical corner | <= 39.0 mW and <= 165.8 mW | 34.14 mW | 141.26 mW, the four partitions included |
| worst setup, `func` / `func_aged`, slow corner (6.667 ns) | >= 0 | +0.350 / +0.088 ns | +0.424 / +0.258 ns |
| worst hold, `func` / `func_aged`, fast corner | >= 0 | +0.089 / +0.069 ns | +0.122 / +0.115 ns |
| worst setup / hold, `shift_aged` (40 ns) | >= 0 | +23.942 / +0.069 ns | +23.730 / +0.099 ns |
| flat timing inside a partition against its sign-off | within 10 ps | within 10 ps in every mode and corner | |
| `bus_clk` to `clk` and `clk` to `bus_clk`, setup / hold | >= 0 | | +0.647 / +0.550 ns and +1.648 / +0.756 ns (`func_aged`, slow, flat) |
| input-to-output latency, every channel | 1,024 cycles | | 1,024 (testbench, `workload`) |
| longest gap between output samples | 12 cycles | | 12 (testbench, `workload`) |
| normalized error after the last filter product | <= 4 cycles | 4, held by an assertion in every run | |
| pins and bus-readable registers against release 3.0 | equal in every cycle | | equal at every edge of the 12 testbench runs (`make trace-release`) |
| clock trunk segments off Metal4/Metal5 or the double rule | 0 | 0 of 4,017 | 0 of 44 |
| static IR drop, VDD / VSS | 2.0% and 1.0% of the 3% | 0.051% / 0.069% | 0.156% / 0.148% (edge feed) |
| IR drop of both levels added, VDD / VSS | <= 3% | | 0.207% / 0.217% |
| die | about 1.4:1 | 2,844.00 x 514.08 um (release 2.0's) | 3,078.24 x 2,199.96 um (1.40:1, 6.77 mm2) |
| utilization at placement (floorplan check) | 53% and 56%, -3 to +7 | 59.9% | 59.8% |
| cells after synthesis (estimate) | 20,000 and 12,000 | 35,620 | 6,539 (144,544 over all levels) |
| DRC, LVS, antennas, routing | clean | clean | clean |

### Release 4.0 against release 3.0

| figure | release 3.0 (run 33) | release 4.0 (run 39) |
|---|---|---|
| partition power: clock tree and gates, registers, logic, SRAMs | 43.98 mW: 4.36, 16.40, 18.84, 4.38 | 34.14 mW: 3.95, 10.71, 15.16, 4.32 |
| block power, top's own cells: clock, registers, logic | 186.30 mW, 10.37 mW: 2.82, 6.63, 0.92 | 141.26 mW, 4.71 mW: 1.88, 1.60, 1.23 |
| partition by class (`make power-breakdown`): flop clock, flop data, tree and gates, repair, other logic | 9.18, 7.22, 4.36, 5.18, 13.66 mW | 6.27, 4.44, 3.95, 4.73, 10.42 mW |
| clock gates, partition / top | 67 / 106 | 98 / 145 |
| partition setup / hold, `func_aged` | +0.351 / +0.079 ns | +0.088 / +0.069 ns |
| top setup / hold, `func_aged` | +0.470 / +0.108 ns | +0.258 / +0.115 ns |
| partition cells after synthesis / placed cell area | 36,095 / 630,707 um2 | 35,620 / 618,006 um2 |
| partition cells before repair, with scan flops | 548,631 um2 | 550,192 um2 |
| top die | 3,080.16 x 2,199.96 um | 3,078.24 x 2,199.96 um |
| `ID` | 0x494D4302 | 0x494D4302 |

## Status

Both levels of release 4.0 are signed off at 150 MHz with both power goals
met: `signoff run` gives SIGNOFF PASS for `imc_chan` and `imc_top` (run 39),
and every project check passes on the same layouts: scan shift through every
chain, the trunk report, the reset crossings, flat timing, the measured
figures, the four-state reset simulation, the supply feed, the proof of the
partition's final netlist against the RTL, both floorplan checks and the
trace against release 3.0. `signoff run --release` gives SIGNOFF PASS at
both levels, and `make handoff` builds every view of release 4.0 (62 files
and the file list, 324 MB).

Release 4.0 as a whole is not signed off, because two items stay open in
`signoff/pending`:

- The area target of release 2.0 is missed. The partition holds 550,192 um2
  of standard cells with scan flops before repair (548,631 um2 in release
  3.0, 538,115 um2 in release 2.0), 11.8% below release 1.1 against the 20%
  asked, after release 2.0's three attempts (run 20). The FFT engine's two
  working sets and its error buffer (1,408 flops) stay live together by the
  frame schedule, and the SRAMs keep their stated contents.
- The hand-off read-back of the top's abstract misses sign-off by more than
  10 ps in 4 of 95 comparisons (run 39): the input setup of `chirp_start`
  at the typical corner (11.6 ps), the output setup of `out0_valid`
  (34.4 and 18.8 ps) and of `scan_out[14]` (13.4 ps), the same kinds of miss
  as in every release
  (`doc/handoff.rst`). The timing-model writer folds the clock tree into the
  port arcs without its derates; the SoC should time across the block with
  its netlist and SPEF where those ports are critical.

Closed in release 4.0:

- Power: 34.14 mW per partition and 141.26 mW for the block at 150 MHz,
  against 39.0 and 165.8 mW. The specification's power section gives the
  breakdown of release 3.0 by unit and class (`make power-breakdown`), the
  workload's register edges, clock-gate duties, operand use and SRAM port use
  (`make power-activity`), the causes and the change at each, and what each
  gained at placement (run 35, `make power-place`). The review of that plan
  is DR-52 to DR-63. Nearly all of the saving is the RTL's: the FFT engine's
  working sets hold their data inputs at zero outside their writes (3.4 mW
  at placement), the datapath units hold their other inputs and gate their
  counters (2.1 mW), and the canceller, sequencer and output delay gate the
  registers that hold their value (3.3 mW); the top gates its output stages,
  detector, coefficient bank, frame counters and bus registers (its own
  cells from 10.37 to 4.71 mW).
- The flow times and repairs the partition at sign-off's RC corners with the
  SDC's own derates, and the remaining offset per path class is in run 36
  and the timing plan. On the release 4.0 RTL it saves no power (34.14
  against 33.94 mW with release 3.0's flow, run 37) and leaves +0.088 ns of
  setup margin.
- The tap-clear probes of the testbench (`RTL_PROBES`) run in `make ci`
  again, with a bad run that must fail.
- The integration notes say that releases 2.1, 3.0 and 4.0 read the same
  `ID` and are register-compatible.

Known limits:

- The partition's setup margin at sign-off is +0.088 ns in `func_aged`, and
  its floorplan check reads 0.599 against its upper bound of 0.60, so the next
  change that adds logic needs a new core, derived from 53%.
- Two clock gates rest on the top's frame schedule (the FFT engine's forward
  set takes its load and results without priority, and the analysis bank's
  coefficient gate), and the power changes in general rest on the top's
  frame and sample protocol: `make eq-release-chan` cannot prove the
  partition equal to release 3.0 with its inputs free, so the trace against
  release 3.0 on the twelve testbench runs stands in for a proof.
- The power figures hold for the sustained workload at the typical corner.
  No idle, slow-corner, fast-corner or 136 MHz figure was computed, and
  glitch power is not counted.
- Frame-level adaptation gives about 26 dB of cancellation in the model
  study with beat tones present (`doc/integration.rst`).
- With adaptation forced off, setting `CANC_EN` again leaves the taps at
  zero until adaptation runs (the interface document).
- The SoC must keep the skew between its `clk` and `bus_clk` pins below the
  crossing margins above, which come straight off it.
- Sign-off's own `rtl` comparison leaves some points of the partition
  (products of the shared multiplier) to random cycles; `make eq-chan-final`
  proves them.
- The block is delivered without metal fill, and its density is not
  checked; the SoC's fill and density check must cover it.
- The mutant survivors are listed in the specification's checks section
  (four in the partition, four at the top), each with why no port shows it.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedules and
  port tables, the latency table, the floorplan and clocking, the timing
  plan of the 150 MHz grade and the flow's aim, the power plan of release
  4.0, the ECO flow, the area recovery of release 2.0, and the project's own
  checks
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
| `make ci` | the test command: the FFT schedule check, the unit testbenches, the decision window testbench, the testbench with its RTL probes and their failing case, the trace against release 3.0 (where the checkout holds that commit), sign-off's lock, design, bench, coverage and mutant checks of the partition and the top, the flow through global placement of `imc_chan` with its spare cells, equivalence of that netlist with the RTL, the register names of both synthesized netlists, the floorplan check and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition and then the top, and the project's own checks (`project-checks`: scan shift, trunk report, reset crossings, flat timing, measured figures, four-state reset simulation, supply feed, the partition's final netlist against the RTL, both floorplan checks, the trace against release 3.0) |
| `make handoff` | the hand-off folder `build/handoff/` from the partition and the top: GDS, netlists, constraints per mode and corner, LEF and Liberty of both levels, SPEF at each RC corner, the aged timing and trunk reports, a file list, and the read-back of the top's abstract |
| `make unit` | the 13 runs of the unit testbenches in `tests/unit/`, with their misses listed |
| `make bench-window` | the decision window testbench in `tests/bench/` on both `bus_clk` phases of the frame grid |
| `make bench` | the twelve testbench runs in the simulator |
| `make breakdown` | the partition's cells and area per unit, and the final layout's cells by origin |
| `make power-breakdown` | sign-off's power of the partition and the top by unit and class, from `build/signoff` |
| `make power-place` | the same table for a layout stage of the partition on the workload's activity (`STAGE`, default `5_place`); `power-place-top` for the top's own cells |
| `make power-activity` | the workload's clock-gate duties, register edges with unchanged data, operand use and SRAM port use, from the RTL |
| `make trace-release` | every pin, partition port and bus-readable register against release 3.0's RTL at every edge of the twelve testbench runs |
| `make eq-release-chan` | the partition's RTL against release 3.0's, proven from reset with its inputs free (it does not prove on release 4.0, whose gating rests on the top's protocol) |
| `make eq-chan-final` | the partition's final netlist proven equal to the RTL |
| `make -f tools/sim.mk cases` | the test vectors, from the reference model in `model/` |
| `make eco-top` and the other ECO targets | a metal-only change on the routed top from its spare cells (the specification's ECO section); they stop with a message while no change is named |

The testbench reads its cases from `build/eco/src/tests/cases/`, the folder
that the release 2.1 copy wrote them to, and it is locked as it is, so make
copies the committed cases there before each run (`make bench-cases`).

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.

## Release 4.0

Release 4.0 is commit fc3ff16, the 150 MHz grade within release 2.1's power
budget, built from the layouts of run 39 (`runs/39-release.rst`); run 40 is a
clean `make signoff` of it. `signoff run --release` gives SIGNOFF PASS for
`imc_chan` and `imc_top`, and `make handoff` builds every view of both
levels. The read-back and the area target stay open, as the status says.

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
