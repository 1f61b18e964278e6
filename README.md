# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW
radar receiver, built for IHP SG13G2 at 150 MHz. Each receive channel runs
in a partition, `imc_chan`, that splits the complex stream (one sample every
12 cycles) into 16 subbands, cancels the interference in the eight positive
subbands with a complex NLMS filter fed by the mirrored negative subband
(four taps in the releases so far, eight in release 7.0, which is in
progress), and rebuilds the positive half. The partition is hardened once and
placed four times in the top, `imc_top`, which adds the AXI4-Lite register
bank, the broadcast prototype coefficients, the frame timing, the
interference detector and the output alignment.

<img src="runs/img/53-imc_top_final.png" alt="imc_top, final layout of release 6.0" width="300">

## Targets and results

The last release is 6.0. Release 7.0, the two-lane derivative, is in
progress and not signed off (see below).

Release 6.0 is the portrait derivative of release 5.1, for SoCs whose slot
for the canceller is tall: the die is 1.433 times as tall as it is wide,
with the four partitions in a column and the top logic in a column beside
them. Its function is release 5.1's, with ECO 3 written into the RTL, and
`ID` reads 0x494D4303. The outline is the derivative's own. The
requirements fix a die about 1.4:1 wide, and release 5.1 (b08cbdc) stays
the product at that outline; the departure stood as the row `outline` in
`signoff/pending` until release 7.0 went back to the landscape outline. Every other target of release 5.1 stands. The figures
are those of sign-off and the project's checks on the layouts of run 53
(partition at 157a0c1, top at d46ca1d); run 54, a clean `make signoff` of
the release commit 1f5d0b1, rebuilt them byte for byte in 51 minutes.
`doc/releases.rst` has the full tables beside release 5.1.

| target | specification | `imc_chan` | `imc_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, also with `--release` | SIGNOFF PASS | SIGNOFF PASS |
| die | <= 1.39e6 and 6.45e6 um2 | 1,895.52 x 729.54 um, 1.3829e6 um2 | 2,107.68 x 3,020.22 um, 6.3657e6 um2 |
| height over width (derivative's own band) | 1.35 to 1.45 at the top | 0.385 | 1.433 |
| partition repeat on the top's TopMetal2 grid | whole half pitches of 37.8 um | 756.00 um, 20 half pitches | |
| channels, gap to the top column | <= 60 um | | 26.46 um, 60.00 um |
| power at the workload, 150 MHz, typical corner | <= 39.0 and 165.8 mW | 35.91 mW | 149.78 mW |
| worst setup / hold, `func_aged` | >= 0 | +0.531 / +0.081 ns | +0.379 / +0.119 ns |
| `clk` and `bus_clk` crossing margins, flat timing | >= 0.270 ns late, >= 0.234 ns early | | setup +0.892 / +1.476 ns, hold +0.478 / +0.483 ns, at register ends only (run 53; clock-gate enables not timed) |
| pins and registers against release 5.1 | equal at every edge, no allowed difference | | equal in all 12 runs |
| clock trunk segments off the trunk rule | 0 | 0 | 0 |
| IR drop of each level | <= 2.0% and 1.0% | 0.075% | 0.135% |

## Status

Both levels of release 6.0 give SIGNOFF PASS, also with `signoff run
--release`, and every project check passes on the same layouts. Closed in
this release: the portrait outline at both levels (191-row partition on the
strap grid, 60 um gap), the bank registers that `clk` logic reads held at
mid-height with `ifd` and `frame_ctrl`, the port budgets derived again for
the longer top wires, the crossing margins held to the SoC's allowance, ECO 3
written into the RTL with a saturation run on every channel, the trace
against release 5.1 with no allowed difference, and the retired ECO
configurations. The release as a whole is not signed off, because three
items stayed open in `signoff/pending` at its commit: the outline against
the requirements' rectangle, the partition's area target of release 2.0,
and the read-back of the top's timing abstract. `doc/releases.rst` lists these and the other
known limits.

Charged per access instead of by sign-off's reading of the SRAMs' clock
pins, the partition draws about 41.4 mW and the block 171.6 mW; release 2.1,
whose sign-off figures are the power goals, counted the same way draws
45.4 and 191.3 mW, so release 6.0 meets the budgets on either basis (the
specification's power section, `make sram-power`). The locked goals stay
sign-off's figure.

## Release 7.0, in progress

<img src="doc/img/imc_top_final.png" alt="imc_top, final layout of release 7.0's first pass (run 56)" width="300">

Release 7.0 sets `NLMS_LANES` = 2, so each positive subband runs an
8-tap canceller with a second complex MAC lane, on release 6.0's function
with `ID` reading 0x494D4304. The reference and tap memories are two-port
again, and both levels stand on the requirements' outline about 1.4:1 wide.
The release is not signed off. The figures below are those of run 56, the
first full pass: the partition laid out at 71b8896 and the top at 0a4ddb0,
both signed off and checked on the same layouts (`runs/56-two-lanes-first-pass.rst`).
The crossing margins are run 60's, on the same layouts rebuilt, with flat
timing ending its paths at clock-gate enables too (`runs/60-flat-timing-gates.rst`).
The specification's section "Release 7.0" derives the outline and the
proposed die goals, which are not in the limits yet.

| target | specification | `imc_chan` | `imc_top` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | OPEN, power in `signoff/pending` | OPEN, power and the partition's verdict in `signoff/pending` |
| die, proposed goals | <= 1.81e6 and 8.30e6 um2 | 3,185.76 x 563.22 um, 1.7943e6 um2 | 3,427.20 x 2,400.30 um, 8.2263e6 um2 |
| width over height | 1.35 to 1.45 at the top | | 1.428 |
| partition repeat on the top's TopMetal2 grid | whole half pitches of 37.8 um | 604.80 um, 16 half pitches | |
| channels, gap to the top column | <= 60 um | | 41.58 um, 60.00 um |
| power at the workload, 150 MHz, typical corner | <= 39.0 and 165.8 mW | 47.37 mW | 194.95 mW |
| worst setup / hold, `func_aged` | >= 0 | +0.339 / +0.091 ns | +0.360 / +0.120 ns |
| `clk` and `bus_clk` crossing margins, flat timing | >= 0.270 ns late, >= 0.234 ns early | | setup +0.889 / +2.054 ns, hold +0.436 / +0.533 ns, at every check, clock-gate enables included (run 60) |
| pins and registers against release 6.0 | equal but `ID` while the canceller never adapts | | equal in all 12 runs but the listed differences |
| clock trunk segments off the trunk rule | 0 | 0 | 0 |
| IR drop of each level | <= 2.0% and 1.0% | 0.051% | 0.190% |

Closed in this pass: the canceller at two lanes with its filter sum in
carry-save form (run 55), the model, cases and testbench at eight taps with
taps 4 to 7 written on every channel, the near-zero stretch of the
canceller's unit test and the second lane's own mutants, the trace against
release 6.0, the landscape outline at both levels with the coefficient
store's clock gates fenced with their registers, and a failing case for
every rule of the floorplan check. Every check of sign-off but power passes
at both levels, DRC and LVS included, and every project check passes.

Open: power is far over both goals (the partition's second lane costs 9.35
mW in the canceller and 1.70 mW in the two-port memories), and per access
the SRAMs put both levels over release 2.1's budgets. Both stand in
`signoff/pending` with their figures, as does the partition's area target
of release 2.0. Of the nine mutants that survived sign-off's draw in run
56, the second lane's clamp is now caught by the testbench, and the other
eight, which show at no port, fail a unit run or are proved equal to the
RTL (run 57). Run 58, a clean `make signoff` of 5eb80f0 in a fresh clone,
rebuilt both layouts byte for byte in 63 minutes and gave SIGNOFF OPEN at
both levels with every project check passing. The hand-off was not built.

## Building and testing

The project needs the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`), Python 3 with
NumPy, the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, and OpenROAD, OpenSTA and KLayout. `tools/README.rst`
names each tool with its version and the steps it runs. A level is signed off only when
`signoff run` on its configuration in `signoff/` ends with SIGNOFF PASS.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run`), from the unit testbenches to early sign-off of both levels |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, and the project's own checks on the final layouts (`make project-checks`) |
| `make handoff` | the hand-off folder `build/handoff/` (see `doc/handoff.rst`) |
| `make bench` | the twelve testbench runs in the simulator, on the committed cases in `tests/cases` |
| `make function` | sign-off's function checks of both levels (design, bench, coverage, mutants) |
| `make trace-release` | every pin and bus-readable register against release 6.0's RTL at every edge, with the differences that eight taps bring listed in `tests/trace/release_6_0_allowed.txt` |
| `make nlms-timing` | the canceller synthesized alone at two lanes, with its worst paths by register group |
| `make gated-clocks` | leaf wires and skew of each clock gate's group in the top's coefficient store |
| `make eco-chan`, `make eco-top` | the spare-cell change of each level on the routed databases, while a patch is open (`eco/`) |
| `make power-breakdown` | sign-off's power of both levels by unit and class |
| `make sram-power` | the partition's SRAM power by sign-off's reading and charged per access, beside releases 4.0 and 2.1 |
| `make leakage` | each level's leakage at the slow corner from its final database (`LEAKAGE_BUILD`, default `build`) |

## Releases

| release | commit | layouts | clean sign-off | status |
|---|---|---|---|---|
| 1.0 | a9d68dd | run 15c | run 15c, at 6651150 | released |
| 1.1 | 3390904 | run 17 | run 17, at 0f137e0 | released |
| 2.0 | 5302caf | run 23 | run 25 | released |
| 2.1 | 13910e9 | run 28 | run 29 | released |
| 3.0 | 1d64ee8 | run 33 | run 34 | released |
| 4.0 | fc3ff16 | run 39 | run 40 | released |
| 5.0 | e8ad8fd | run 46 | run 47 | released |
| 5.1 | b08cbdc | run 49 | run 50 | released |
| 6.0 | 1f5d0b1 | run 53 | run 54 | released |

## Documents

- `doc/plan.rst`: the specification, with its schedules, floorplan, clocking, timing, power and checks
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: notes for the SoC team
- `doc/handoff.rst`: the hand-off folder and its read-back
- `doc/releases.rst`: each release, its figures and what it left open
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
