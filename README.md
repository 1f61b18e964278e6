# Springer-IMC

Springer-IMC is the interference canceller of a four-channel 77 GHz FMCW
radar receiver, built for IHP SG13G2 at 150 MHz. Each receive channel runs
in a partition, `imc_chan`, that splits the complex stream (one sample every
12 cycles) into 16 subbands, cancels the interference in the eight positive
subbands with a 4-tap complex NLMS filter fed by the mirrored negative
subband, and rebuilds the positive half. The partition is hardened once and
placed four times in the top, `imc_top`, which adds the AXI4-Lite register
bank, the broadcast prototype coefficients, the frame timing, the
interference detector and the output alignment.

<img src="doc/img/imc_top_eco_final.png" alt="imc_top, final layout of release 5.1" width="360">

## Targets and results

Release 5.1 is release 5.0 with ECO 3: in an adapting frame, a subband slot
whose error saturates skips its tap update, and `ID` reads 0x494D4303. The
change is made from spare cells on release 5.0's routed partition and top,
and only Metal1 to Metal3 and their vias differ from release 5.0. The
figures are those of sign-off and the project's checks on the ECO layouts
of run 49 (built at 895cc5d); run 50, a clean `make signoff` of the
release commit b08cbdc, rebuilt them byte for byte in 57 minutes. The full tables are in
`doc/releases.rst`.

| target | specification | `imc_chan_eco` | `imc_top_eco` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, with the `[frozen]` checks | SIGNOFF PASS | SIGNOFF PASS |
| masks changed against release 5.0 | at most Metal1, Via1, Metal2, Via2, Metal3 | those five | those five |
| cells added, removed, resized, moved | 0 | 0 (7 of 368 spares used) | 0 (3 of 80 spares used) |
| die | <= 1.39e6 and 6.45e6 um2 | 1.387e6 um2 | 6.337e6 um2 |
| power at the workload, 150 MHz, typical corner | <= 39.0 and 165.8 mW | 35.68 mW | 147.04 mW |
| worst setup / hold, `func_aged` | >= 0 | +0.418 / +0.081 ns | +0.511 / +0.118 ns |
| pins and registers against release 5.0 | equal but for the listed changes | | equal at every edge of 12 runs but for `ID` and `fullscale`'s skipped slots |
| equivalence with the patched RTL | proven | EQUIVALENT | EQUIVALENT |
| clock trunk segments off the trunk rule | 0 | 0 | 0 |
| IR drop of each level | <= 2.0% and 1.0% | 0.052% | 0.162% |

## Status

Both ECO levels of release 5.1 give SIGNOFF PASS, also with `signoff run
--release`, and every project check passes on the same layouts. Closed in
this release: the ECO itself at both levels within five masks, and the
findings of the review of release 5.0 (the SRAM power rise traced to
sign-off's reading of the macros' clock-pin conditions, random start
values of the unreset registers, mutants 99 and 101 proven equivalent, the
leakage script's failure paths, the power activity script on two lanes).
The release as a whole is not signed off, because two items stay open in
`signoff/pending`: the partition's area target of release 2.0 (7.1% below
release 1.1 against 20%) and the read-back of the top's timing abstract.
`doc/releases.rst` lists these and the other known limits.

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
| `make trace-release` | every pin and bus-readable register against release 5.1's RTL at every edge, with no allowed difference |
| `make eco-chan`, `make eco-top` | the spare-cell change of each level on the routed databases, while a patch is open (`eco/`) |
| `make power-breakdown` | sign-off's power of both levels by unit and class |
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

## Documents

- `doc/plan.rst`: the specification, with its schedules, floorplan, clocking, timing, power and checks
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: notes for the SoC team
- `doc/handoff.rst`: the hand-off folder and its read-back
- `doc/releases.rst`: each release, its figures and what it left open
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
