Releases
========

Springer-IMC is released as the two levels that chip integration takes: the
channel partition ``imc_chan`` and the block ``imc_top``, which places it
four times. Each release is one commit. Its layouts come from a named run,
and a clean ``make signoff`` in a fresh clone rebuilds them. Releases 1.0
and 1.1 took their layouts from clean runs of an earlier commit, whose later
commits changed documents, run records and hand-off scripts only.
Every figure below names the run that made it, and the run records in
``runs/`` hold the report lines behind it.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layouts
     - release run
     - clean sign-off
     - change
   * - 1.0
     - a9d68dd
     - run 15c
     - run 16
     - run 15c, at 6651150
     - first release at 136 MHz
   * - 1.1
     - 3390904
     - run 17
     - run 18
     - run 17, at 0f137e0
     - ``CH_MASK`` as an ECO of the routed top
   * - 2.0
     - 5302caf
     - run 23
     - run 24
     - run 25
     - partition area down 13.8%, smaller outlines, spare cells
   * - 2.1
     - 13910e9
     - run 28
     - run 28
     - run 29
     - register-bank change as a metal-only ECO from spare cells
   * - 3.0
     - 1d64ee8
     - run 33
     - run 33
     - run 34
     - 150 MHz grade
   * - 4.0
     - fc3ff16
     - run 39
     - run 39
     - run 40
     - power back under release 2.1's budget at 150 MHz
   * - 5.0
     - e8ad8fd
     - run 46
     - run 46
     - run 47
     - single-port SRAMs, partition and die about 5% smaller
   * - 5.1
     - b08cbdc
     - run 49
     - run 49
     - run 50
     - a saturated error skips its slot's tap update, metal-only ECO of both
       levels on Metal1 to Metal3
   * - 6.0
     - 1f5d0b1
     - run 53
     - run 53
     - run 54
     - portrait outline, 1.433 times as tall as wide, ECO 3 in the RTL

Release 6.0
-----------

Release 6.0 is the portrait derivative of release 5.1, for SoCs whose slot
for the canceller is tall rather than wide. The four partitions still stand
in a column with the top logic in a column beside them, but the die is 1.433
times as tall as it is wide. The function is release 5.1's with ECO 3
written into the RTL, and ``ID`` reads 0x494D4303. Ports and pin edges,
registers, the 150 MHz grade, the latency, the port budgets at the block's
pins, the starting utilizations and the die and power goals are those of
release 5.1. The specification's section "Release 6.0: the portrait derivative"
derives the outline, and the design review holds its findings (DR-81 to
DR-90).

The outline is the derivative's own. The requirements ask for a die about
1.4:1 wide, which release 6.0 does not meet, so release 5.1 (commit
b08cbdc) stays the product at that outline and is rebuilt from its own
commit.

Release 6.0 is commit 1f5d0b1. Its layouts are those of run 53
(``runs/53-release.rst``): the partition built at 157a0c1 and the top at
d46ca1d with ``make THREADS=8 final-chan views-chan final-top``. Both levels
were signed off with ``signoff run --record`` and then with ``--release``,
and ``make project-checks``, ``make power-breakdown``, ``make leakage`` and
``make handoff`` ran on the same layouts. Run 51 (``runs/51-function.rst``)
holds the function checks of the release 6.0 RTL and run 52
(``runs/52-portrait-floorplan.rst``) the floorplan's attempts at both
levels. Run 54 (``runs/54-clean-signoff.rst``), a clean ``make signoff`` of
the release commit in a fresh clone, rebuilt both levels byte for byte and
passed sign-off and every project check in 51 minutes.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

.. list-table:: Run 53
   :header-rows: 1

   * - check
     - ``imc_chan``
     - ``imc_top``
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 100% (1,229) and 100% (587)
     - 100% (1,661) and 100% (811)
   * - scan shift through every chain
     - PASS
     - PASS
   * - clock trunk segments off the trunk rule
     - 0
     - 0
   * - final netlist against the RTL (``make eq-chan-final``)
     - EQUIVALENT
     -
   * - floorplan check
     - PASS, repeat 756.00 um, 20 half strap pitches
     - PASS
   * - pins and bus-readable registers against release 5.1
       (``make trace-release``)
     -
     - TRACE PASS, 12 runs equal at every edge, no allowed difference
   * - flat timing
     -
     - PASS, within 10 ps of the partition's sign-off inside the
       partitions, every crossing above the SoC's allowance
   * - reset crossings, four-state simulation after reset
     -
     - 0 reaching the other clock, XCHECK PASS
   * - supply feed (``make power-feed``)
     -
     - 78 ``VDD`` and 86 ``VSS`` points, equal to the committed feed

``make handoff`` built every view of both levels on the same layouts (61
files and the file list, 343 MB). Release 6.0 is not a metal-only change,
so the hand-off holds no mask lists. The target stops on the read-back's
misses, as in every release.

Against release 5.1
~~~~~~~~~~~~~~~~~~~

Release 5.1's figures are those of run 49 and its project checks, and its
leakage that of release 5.0 (run 46), whose cells release 5.1 keeps. Sizes
and clock insertion come from ``make measure``, the crossing and broadcast
margins from ``make flat-timing`` (worst over ``func`` and ``func_aged``),
and the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 5.1 (run 49)
     - release 6.0 (run 53)
   * - partition die
     - at most 1.39e6 um2
     - 2,758.08 x 502.74 um = 1.3866e6 um2
     - 1,895.52 x 729.54 um = 1.3829e6 um2
   * - partition core
     -
     - 1,363,845 um2, 131 rows (run 46)
     - 1,891.68 x 721.98 um = 1.3658e6 um2, 191 rows
   * - block die
     - at most 6.45e6 um2
     - 2,999.04 x 2,113.02 um = 6.337e6 um2
     - 2,107.68 x 3,020.22 um = 6.3657e6 um2
   * - height over width, block
     - about 0.71 (1.4:1 wide), the derivative's own band 1.35 to 1.45
     - 0.705
     - 1.433
   * - height over width, partition
     -
     - 0.182
     - 0.385
   * - channels between partitions
     - at most 60 um
     - 26.46 um
     - 26.46 um
   * - gap between partitions and top column
     - at most 60 um
     - 40.0 um
     - 60.00 um
   * - top column
     -
     - 160.3 um
     - 111.84 um
   * - rows filled, final layout, partition / top logic
     - start at 53% and 56%
     - 0.605 / 0.656
     - 0.612 / 0.731
   * - SRAM share, of the partition die / of the block die
     -
     - 17.65% / 15.4%
     - 17.7% / 15.4%
   * - ``clk`` pin to the four partition clock pins, slow corner, range
       and skew
     -
     - 0.653 to 0.655 ns, 0.002 ns
     - 0.887 to 0.899 ns, 0.012 ns
   * - the same, fast corner
     -
     - not recorded
     - 0.416 to 0.426 ns, 0.010 ns
   * - worst broadcast setup into a partition, ``func_aged``, slow corner
     - at least 0
     - +2.330 ns (``smp_acc`` to ``u_chan0``)
     - +2.643 ns (``u_coef_bank.coef_ana[7]`` to
       ``u_chan0/u_afb.coef_q[7]``)
   * - worst setup / hold, ``func_aged``, partition
     - at least 0
     - +0.418 / +0.081 ns
     - +0.531 / +0.081 ns
   * - worst setup / hold, ``func_aged``, top
     - at least 0
     - +0.511 / +0.118 ns
     - +0.379 / +0.119 ns
   * - power at the workload, 150 MHz, typical corner, partition / block
     - at most 39.0 / 165.8 mW
     - 35.68 / 147.04 mW
     - 35.911 / 149.78 mW
   * - leakage at the slow corner, partition / top's own cells / block
     -
     - 38.516 / 13.240 / 167.304 uW
     - 39.157 / 16.898 / 173.526 uW
   * - static IR drop, partition, VDD / VSS
     - at most 2.0%
     - 0.052% (worse rail)
     - 0.075% / 0.048%
   * - static IR drop, top grid, VDD / VSS
     - at most 1.0%
     - 0.162% (worse rail)
     - 0.135% / 0.115%

The broadcast's hold is +0.261 ns at the fast corner, and the synchronized
reset keeps +3.039 ns of setup to partition 0 (``u_rst_sync_clk.stage[1]``).
The partition's cell area is 668,766 um2 (659,554 um2 in release 5.1).

The four ``clk`` and ``bus_clk`` crossings are set against the skew that the
integration notes allow the SoC, ``bus_clk`` at most 0.270 ns late and at
most 0.234 ns early. Every margin stays above it, so the allowance does not
shrink.

.. list-table:: Crossing margins of the top, flat timing, worst over ``func`` and ``func_aged``
   :header-rows: 1

   * - paths
     - must be at least
     - release 5.1 (run 49)
     - release 6.0 (run 53)
     - worst path of release 6.0
   * - ``bus_clk`` to ``clk``, setup, slow corner
     - 0.270 ns
     - +0.659 ns
     - +0.892 ns
     - ``u_axil_regs.g_thr[0].value_off[0]`` to ``u_ifd.reach_off``
   * - ``clk`` to ``bus_clk``, hold, fast corner
     - 0.270 ns
     - +0.301 ns
     - +0.483 ns
     - ``u_frame_ctrl.empty_count[4]`` to ``u_axil_regs.read_hold[4]``
   * - ``clk`` to ``bus_clk``, setup, slow corner
     - 0.234 ns
     - +2.346 ns
     - +1.476 ns
     - ``u_frame_ctrl.clk_live`` to ``u_axil_regs.event_clear_mask[2]``
   * - ``bus_clk`` to ``clk``, hold, fast corner
     - 0.234 ns
     - +0.302 ns
     - +0.478 ns
     - ``u_coef_bank.g_coef[26].g_byte[0].value[7]`` to
       ``u_coef_bank.ana_prefetch[1][7]``

Power by class comes from ``make power-breakdown`` on sign-off's figures.
Release 5.1's tables group the classes as clock tree and gates, registers
(flop clock and data), logic (repair and other) and SRAMs, and the grouped
rows of release 6.0 are the sums of its classes.

.. list-table:: Power at the workload, 150 MHz, typical corner (mW)
   :header-rows: 1

   * - class
     - partition, 5.1 (run 49)
     - partition, 6.0 (run 53)
     - top's own cells, 5.1 (run 49)
     - top's own cells, 6.0 (run 53)
   * - clock tree and gates
     - 3.85
     - 4.020 (tree 3.619, gates 0.401)
     - 1.80
     - 2.600 (tree 2.362, gates 0.238)
   * - registers
     - 11.44
     - 11.454 (clock 6.558, data 4.896)
     - 1.58
     - 1.626 (clock 1.154, data 0.472)
   * - logic
     - 14.69
     - 14.730 (repair 3.684, other 11.046)
     - 0.93
     - 1.912 (repair 1.611, other 0.301)
   * - SRAMs
     - 5.70
     - 5.707
     -
     -
   * - total
     - 35.68
     - 35.911
     - about 4.3
     - 6.136

The block's 149.781 mW is the four partitions' 143.645 mW and the top's own
6.136 mW. With the four SRAMs of every partition charged per access rather
than as sign-off's timer weighs them, the partition reads 41.377 mW and the
block 171.645 mW (``make sram-power`` on run 53's sign-off). The goals are
release 2.1's sign-off figures, and counted the same way release 2.1 reads
45.445 and 191.347 mW, so release 6.0 stays under them on either basis (the
specification's power section). These are estimates from the kit's typical
views at cycle level.

Open in release 6.0
~~~~~~~~~~~~~~~~~~~

Three items stay in ``signoff/pending``, so release 6.0 as a whole is not
signed off:

- ``outline``: the die is 0.70:1 wide against the requirements' rectangle
  about 1.4:1 wide. The floorplan check holds the derivative to its own band
  of 1.35 to 1.45 tall, which is the specification's rule and not the
  requirement.
- ``area_recovery``: the area target of release 2.0 stays missed as in
  release 5.1 (7.1% below release 1.1 against 20%), and ECO 3 in the RTL
  takes the partition from release 5.0's 36,668 to 36,759 cells after
  synthesis.
- ``handoff_readback``: the read-back of the top's abstract misses
  sign-off by more than 10 ps in 3 of 91 comparisons (run 53), as in
  release 5.1 but on other ports. They are ``out1_i[14]`` in ``func_aged``, with
  28.9 ps more slack in the abstract at the fast corner and 21.3 ps less at
  the slow corner, and ``scan_out[4]`` in ``shift_aged`` at the slow corner,
  with 17.3 ps less.

Known limits of release 6.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's mid-height fence (density 0.45) and its first placement density
  (0.58) were found by trial at global route (run 52). The same fence at
  the earlier density of 0.66, and denser fences at either density,
  overflowed the column's vertical tracks at mid-height. No model of that
  capacity backs the chosen pair, so a change in the top's logic may need
  the trials again.
- The top's own cells draw about 1.8 mW more than in release 5.1, most of
  it in the clock tree and repair buffers of the 3 mm column. The
  specification's release 6.0 section had expected 0.1 to 0.25 mW more.
  The block stays 16 mW under its goal.
- The broadcast margin rests on the fence's extent. The fence holds
  ``ifd``, ``frame_ctrl``, the reset synchronizers, the registers that
  launch into partition inputs and the bank registers that ``clk`` logic
  reads at mid-height through global placement only.
  Without it the placer put ``ifd`` and ``frame_ctrl`` near the north end
  of the column, and with the ``clk`` reset synchronizer outside it, at the
  south end, the reset missed partition 0's budget by 12 ps (run 52). A
  change to the fence's size or density must be judged again by flat
  timing's broadcast class.
- Sign-off takes at most twelve runs of a bench, so the saturation run is
  chained after ``fullscale`` in sign-off's run list as one run,
  ``fullscale+skip``. A failure of either part is reported under that one
  name.
- The six mutant survivors of run 51 (four in the partition, two at the
  top) change no port of the top. Each fails a unit run when applied by
  hand, but sign-off's mutant check counts only the top-level testbench, so
  they still count as survivors there.
- The routed repair now runs at sign-off's max and min RC at both levels.
  On nominal wires alone the top kept a hold miss of 0.113 ns on a
  coefficient byte whose flops sat on a gated clock leaf skewed by 0.42 ns
  (run 52). The placer gives no weight to gated clock nets, so such leaves
  still spread, and the repair's buffers close the hold.
- The ECO include's test change (``make ECO_TEST=1``) was made on release
  5.0's routing, and on release 6.0's partition its register's D net runs
  on Metal4, so three of its failing cases stopped before their own checks.
  After the release commit it was moved to ``u_nlms.power[30]`` and
  ``u_axil_regs.read_hold[8]`` (``make eco-test-maps`` picks them from the
  routed databases), and every failing case of ``eco/`` now fails on its own
  check on run 53's layouts (the specification's ECO section). Its patch is
  still written by hand.
- Some older rules of the floorplan check (keep-outs, pin sides, partition
  order and orientation, utilization bands, scan chains, routing layers)
  have no failing case of their own; only the outline rules of release 6.0
  and the spare and tie rules do.
- The top's layout was not checked with the strict antenna deck of the
  kit's notes.
- The limits of release 5.0 on the held sample writes of ``u_mem_ana``, on
  the protocol assertions without a proof with free inputs, on the top's
  DRC without the kit's extra rules or the density check, and on the block
  delivered without metal fill still apply. So do those of release 4.0 on
  the power corners, adaptation, ``CANC_EN``, the ``clk`` to ``bus_clk``
  skew and the ``rtl`` check's random points.

Release 5.1
-----------

Release 5.1 is release 5.0 with one change of function, made from the spare
cells of release 5.0's routed partition and top (ECO 3, the specification's
section "Release 5.1: ECO 3"). In an adapting frame a subband slot whose
error saturates skips its tap update, so the subband keeps its taps exactly,
and ``ID`` reads 0x494D4303. Only Metal1, Via1, Metal2, Via2 and Metal3
differ from release 5.0 at either level. Release 5.0 stays the product that
it is and is rebuilt from e8ad8fd by the locked scripts.

Release 5.1 is commit b08cbdc. ``make signoff`` rebuilds release
5.0's layouts, checks their GDS against the fingerprints of the released
ones, applies both ECOs (stage ``10_spare`` of each level) and signs off
``imc_chan_eco`` and ``imc_top_eco`` with their ``[frozen]`` tables against
release 5.0. Run 48 (``runs/48-eco3-spares.rst``) records how the spare
change was built, and run 49 (``runs/49-release.rst``) its sign-off with
``--record`` and ``--release``, the project checks and the hand-off. Run
50 is a clean ``make THREADS=8 signoff`` in a fresh clone of the release
commit, which rebuilt run 49's GDS of both levels byte for byte and gave
the same figures in 57 minutes.

Targets and results
~~~~~~~~~~~~~~~~~~~

Sign-off figures are those of ``signoff run --record`` in run 49. The other
rows come from the project's own checks of the same layouts.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - ``imc_chan_eco``
     - ``imc_top_eco``
   * - sign-off verdict
     - SIGNOFF PASS with the ``[frozen]`` checks
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0 (15 nets rerouted)
     - 0, 0, 0, 0 (8 nets rerouted)
   * - masks that differ from release 5.0
     - at most Metal1, Via1, Metal2, Via2, Metal3
     - those five (``make mask-diff-chan``)
     - those five (``make mask-diff``)
   * - spare cells used and left
     -
     - 7 and 361 of 368
     - 3 and 77 of 80
   * - die
     - at most 1.39e6 and 6.45e6 um2
     - 1.387e6 um2 (release 5.0's)
     - 6.337e6 um2 (release 5.0's)
   * - power at the workload, 150 MHz, typical corner
     - at most 39.0 and 165.8 mW
     - 35.68 mW (5.0: 35.68)
     - 147.04 mW (5.0: 147.03)
   * - worst setup, ``func`` / ``func_aged``, slow corner
     - at least 0
     - +0.660 / +0.418 ns (5.0: the same)
     - +0.753 / +0.511 ns (5.0: +0.756 / +0.514)
   * - worst hold, ``func`` / ``func_aged``, fast corner
     - at least 0
     - +0.084 / +0.081 ns (5.0: the same)
     - +0.128 / +0.118 ns (5.0: the same)
   * - IR drop, sign-off of each level
     - 2.0% and 1.0% shares
     - 0.052%
     - 0.162%
   * - pins and bus-readable registers against release 5.0
     - equal but for the listed differences
     -
     - ``make trace-release``: 12 runs equal at every edge but for ``ID``
       and, in ``fullscale`` from edge 12630, ``sts_sat`` and the outputs of
       channels 0 and 1
   * - equivalence with the patched RTL
     - proven
     - ``make eq-eco-chan``: EQUIVALENT
     - ``make eq-eco``: EQUIVALENT, register by register

The worst paths of both levels lie away from the change. The changed
endpoints keep at least 0.875 ns of setup and 0.248 ns of hold in the
layout flow's timer (run 48).

``make handoff`` builds every view of both ECO levels (63 files and the
file list, 326 MB, run 49), with the mask list of each level against
release 5.0. The read-back misses sign-off by more than 10 ps in the same 3
of 91 comparisons as release 5.0.

Known limits of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only one testbench run (``fullscale``) has errors saturating in adapting
  frames, with three skipped slots. The canceller's unit testbench carries
  most of the skip's coverage (39 skipped slots at one lane, 25 at two).
- The locked testbench expects ``ID`` 0x494D4302, so sign-off and the
  project run the patched copy's testbench, which differs from it in that
  one value.
- The trace allowance's first edge in ``fullscale`` (12630) was derived
  from the trace and must be derived again if the cases change.
- The open items of release 5.0 stand: the area target of release 2.0 and
  the hand-off read-back (``signoff/pending``). The SRAM power rise of
  release 5.0 is traced to sign-off's reading of the macros' clock-pin
  conditions (the power section); charged per access the partition would
  read about 41.1 mW against its 39.0 mW goal, in releases 4.0 and 5.0
  alike.
- The findings of the review of release 5.0 were closed on release 5.0's
  RTL: the unreset registers from random start values (15 runs pass),
  mutants 99 and 101 proven equivalent on the smallest design that holds
  their reason (the whole partition gave no answer in 600 s), the leakage
  script's failure paths and the power activity script's refusal of a
  two-lane netlist.

Release 5.0
-----------

Release 5.0 is release 4.0 with three of the four SRAMs of every partition
(``u_mem_ana``, ``u_mem_ref`` and ``u_mem_tap``) on the kit's single-port
macro of the same size, ``RM_IHPSG13_1P_256x32_c2_bm_bist``, and both levels
laid out again on smaller outlines. ``u_mem_syn`` stays two-port, because
its synthesis window needs both ports. Function, ports, registers (``ID``
included), the 150 MHz grade, latency, error budget, scan, clock gating and
the power budgets are those of release 4.0, and with ``NLMS_LANES = 2`` the
partition keeps the two-port SRAMs. Release 4.0 stays the two-port product.

Release 5.0 is commit e8ad8fd. Its layouts are those of run 46
(``runs/46-release.rst``), built with
``make THREADS=8`` and signed off with ``signoff run --record`` on each
level, followed by ``make project-checks``, ``make leakage`` and ``make
handoff`` on the same layouts. ``signoff run --release`` gives SIGNOFF PASS
for ``imc_chan`` and ``imc_top``. ``make handoff`` builds every view of
both levels; its read-back misses sign-off by more than 10 ps in 3 of 91
comparisons, which stay open as in every release. Run 47, a clean ``make
THREADS=8 signoff`` in a fresh clone of the release commit, rebuilt the same
layouts byte for byte and gave the same figures in 55.3 minutes.

The single-port schedule is the specification's section "Single-port
memories": one operation per memory per cycle over the whole frame, 13
words and their addresses held in registers until their turn, and a clear
that writes half of each single-port array. The wrapper asserts one
operation per cycle and that every read finds a word cleared or written
since the last clear began, in every simulation.

Targets and results
~~~~~~~~~~~~~~~~~~~

Sign-off figures are those of ``signoff run`` in run 46. The other rows
come from the project's own checks of the same layouts.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - ``imc_chan``
     - ``imc_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - die
     - at most 1.39e6 and 6.45e6 um2, about 1.4:1
     - 2,758.08 x 502.74 um = 1.387e6 um2
     - 2,999.04 x 2,113.02 um = 6.337e6 um2 (1.42:1)
   * - power at the workload, 150 MHz, typical corner
     - at most 39.0 and 165.8 mW
     - 35.68 mW
     - 147.03 mW, the four partitions included
   * - worst setup, ``func`` / ``func_aged``, slow corner (6.667 ns)
     - at least 0
     - +0.660 / +0.418 ns
     - +0.756 / +0.514 ns
   * - worst hold, ``func`` / ``func_aged``, fast corner
     - at least 0
     - +0.084 / +0.081 ns
     - +0.128 / +0.118 ns
   * - flat timing inside a partition against its sign-off
     - within 10 ps
     - within 10 ps in every mode and corner
     -
   * - pins and bus-readable registers against release 4.0
     - equal in every cycle
     -
     - equal at every edge of the 12 testbench runs, no difference allowed
   * - input-to-output latency, every channel
     - 1,024 cycles
     -
     - 1,024 (testbench)
   * - clock trunk segments off the trunk rule
     - 0
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 2.0% and 1.0% of the 3%
     - 0.049% / 0.052%
     - 0.162% / 0.137%; both levels added 0.211% / 0.189%
   * - channels between partitions
     - at most 60 um
     -
     - 26.46 um
   * - rows filled after placement (floorplan check)
     - 53% and 56%, -3 to +7
     - 59.0%
     - 59.3%
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean

Against release 4.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 39)
     - release 5.0 (run 46)
   * - partition die / core
     - 1.462e6 / 1,435,680 um2
     - 1.387e6 / 1,363,845 um2
   * - block die
     - 6.772e6 um2
     - 6.337e6 um2
   * - SRAM area per partition
     - 385,068 um2
     - 244,732 um2
   * - partition cells after synthesis / cell area
     - 35,620 / 618,006 um2
     - 36,668 / 659,554 um2
   * - partition power: clock tree and gates, registers, logic, SRAMs
     - 34.14 mW: 3.95, 10.71, 15.16, 4.32
     - 35.68 mW: 3.85, 11.44, 14.69, 5.70
   * - block power, top's own cells: clock, registers, logic
     - 141.26 mW, 4.71 mW: 1.88, 1.60, 1.23
     - 147.03 mW, 4.31 mW: 1.80, 1.58, 0.93
   * - leakage at the slow corner, partition / block
     - 36.386 / 158.819 uW (run 40)
     - 38.516 / 167.304 uW
   * - partition / top setup, ``func_aged``
     - +0.088 / +0.258 ns
     - +0.418 / +0.514 ns
   * - partition / top hold, ``func_aged``
     - +0.069 / +0.115 ns
     - +0.081 / +0.118 ns
   * - ``ID``
     - 0x494D4302
     - 0x494D4302

Closed in release 5.0
~~~~~~~~~~~~~~~~~~~~~

- Both die goals, with the partition derived again from 53% of its measured
  cell area and the channels cut from 40 to 26.46 um (runs 41 to 46). The
  first outlines missed both goals once the holding registers were in
  (run 42).
- The repair aim is chosen from the run records: release 3.0's aim keeps
  0.327 ns more setup margin in the partition than release 4.0's for
  0.73 mW (runs 43 and 44), and the partition uses it.
- The partition's port protocol (``frm_start`` on the 96-cycle grid,
  ``smp_acc``, ``smp_zero`` and what the gates rely on) is stated in the
  interface document and asserted at the ports in every run, with a bad run
  for each assertion (``make bench-protocol-bad``).
- Leakage at the slow corner for releases 4.0 and 5.0 (``make leakage``, the
  integration notes).
- The README is short, and the release history is this document.

Open in release 5.0
~~~~~~~~~~~~~~~~~~~

Two items stay in ``signoff/pending``, so release 5.0 as a whole is not
signed off:

- The area target of release 2.0 is missed further: the holding registers
  of the single-port schedule take the partition's cells with scan flops
  before repair to 579,857 um2, 7.1% below release 1.1 against the 20%
  asked.
- The hand-off read-back of the top's abstract misses sign-off by more than
  10 ps in 3 of 91 comparisons (``out0_valid`` by 30.8 and 13.9 ps,
  ``scan_out[0]`` by 13.2 ps), the kinds of miss of every release.

Known limits of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off reads 5.70 mW for the four SRAMs of a partition against 4.32 mW
  in release 4.0, where the kit's views predict 0.19 mW less. The cause is
  not traced (the specification's single-port section).
- The held sample writes of ``u_mem_ana`` are decoded from the frame phase
  and rest on the first accepted sample of a frame arriving in slot 0, as
  the top's frame control delivers it. The held address and data registers
  have no reset. The protocol assertions at the partition's ports cover the
  frame grid, and the trace against release 4.0 covers the twelve runs,
  but no proof with free inputs was run.
- The protocol assertions read the sequencer's internal state. No proof
  with free inputs shows the partition equal to release 4.0: ``make
  eq-release-chan`` could not decide it for release 4.0 against 3.0 and was
  not run for this release, so the trace stands in.
- Of the mutants that sign-off's testbench leaves alive, 99 and 101 change
  no unit output either, with a cycle-level reason in the checks section
  and no proof. Sign-off's mutant check counts only the locked testbench,
  so the six survivors that unit runs now catch still count as survivors
  there.
- The leakage script's failure on a missing Liberty file and on a class sum
  that does not add up has not been seen failing.
- The power activity script covers one lane; with ``NLMS_LANES = 2`` it
  would need release 4.0's two-port rows.
- The top's DRC ran without the kit's extra rules (above 10,000 cells) and
  without the density check, as in every release; the block is delivered
  without metal fill.
- The limits of release 4.0 on the power corners, adaptation, ``CANC_EN``,
  the ``clk`` to ``bus_clk`` skew and the ``rtl`` check's random points still
  apply.

Release 4.0
-----------

Release 4.0 is commit fc3ff16, the 150 MHz grade within release 2.1's power
budget. Its layouts are those of run 39 (``runs/39-release.rst``), built with
``make THREADS=8`` and signed off with ``signoff run --record`` on each
level, followed by ``make project-checks`` on the same layouts. Run 40, a
clean ``make THREADS=8 signoff`` in a fresh clone of the release commit,
rebuilt the same layouts byte for byte and gave the same figures in
53.2 minutes. ``signoff run --release`` gives SIGNOFF PASS for ``imc_chan``
and ``imc_top``, and ``make handoff`` builds every view of both levels (62
files and the file list, 324 MB).

The RTL gates the clocks of registers that hold their value, holds the data
inputs of gated registers outside their loads, and the flow times the
partition's layout at sign-off's RC corners. Function, ports, registers,
schedule and timing are those of release 3.0.

Targets and results
~~~~~~~~~~~~~~~~~~~

Sign-off figures are those of ``signoff run`` in run 39. The other rows come
from the project's own checks of the same layouts. The top is timed through
the partition's views, and flat timing judges the paths across a partition's
edge.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - ``imc_chan``
     - ``imc_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - power at the workload, 150 MHz, typical corner
     - at most 39.0 and 165.8 mW
     - 34.14 mW
     - 141.26 mW, the four partitions included
   * - worst setup, ``func`` / ``func_aged``, slow corner (6.667 ns)
     - at least 0
     - +0.350 / +0.088 ns
     - +0.424 / +0.258 ns
   * - worst hold, ``func`` / ``func_aged``, fast corner
     - at least 0
     - +0.089 / +0.069 ns
     - +0.122 / +0.115 ns
   * - worst setup / hold, ``shift_aged`` (40 ns)
     - at least 0
     - +23.942 / +0.069 ns
     - +23.730 / +0.099 ns
   * - flat timing inside a partition against its sign-off
     - within 10 ps
     - within 10 ps in every mode and corner
     -
   * - ``bus_clk`` to ``clk`` and ``clk`` to ``bus_clk``, setup / hold
     - at least 0
     -
     - +0.647 / +0.550 ns and +1.648 / +0.756 ns (``func_aged``, slow, flat)
   * - input-to-output latency, every channel
     - 1,024 cycles
     -
     - 1,024 (testbench, ``workload``)
   * - longest gap between output samples
     - 12 cycles
     -
     - 12 (testbench, ``workload``)
   * - normalized error after the last filter product
     - at most 4 cycles
     - 4, held by an assertion in every run
     -
   * - pins and bus-readable registers against release 3.0
     - equal in every cycle
     -
     - equal at every edge of the 12 testbench runs (``make trace-release``)
   * - clock trunk segments off Metal4/Metal5 or the double rule
     - 0
     - 0 of 4,017
     - 0 of 44
   * - static IR drop, VDD / VSS
     - 2.0% and 1.0% of the 3%
     - 0.051% / 0.069%
     - 0.156% / 0.148% (edge feed)
   * - IR drop of both levels added, VDD / VSS
     - at most 3%
     -
     - 0.207% / 0.217%
   * - die
     - about 1.4:1
     - 2,844.00 x 514.08 um (release 2.0's)
     - 3,078.24 x 2,199.96 um (1.40:1, 6.77 mm2)
   * - utilization at placement (floorplan check)
     - 53% and 56%, -3 to +7
     - 59.9%
     - 59.8%
   * - cells after synthesis (estimate)
     - 20,000 and 12,000
     - 35,620
     - 6,539 (144,544 over all levels)
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean

Against release 3.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 33)
     - release 4.0 (run 39)
   * - partition power: clock tree and gates, registers, logic, SRAMs
     - 43.98 mW: 4.36, 16.40, 18.84, 4.38
     - 34.14 mW: 3.95, 10.71, 15.16, 4.32
   * - block power, top's own cells: clock, registers, logic
     - 186.30 mW, 10.37 mW: 2.82, 6.63, 0.92
     - 141.26 mW, 4.71 mW: 1.88, 1.60, 1.23
   * - partition by class (``make power-breakdown``): flop clock, flop data,
       tree and gates, repair, other logic
     - 9.18, 7.22, 4.36, 5.18, 13.66 mW
     - 6.27, 4.44, 3.95, 4.73, 10.42 mW
   * - clock gates, partition / top
     - 67 / 106
     - 98 / 145
   * - partition setup / hold, ``func_aged``
     - +0.351 / +0.079 ns
     - +0.088 / +0.069 ns
   * - top setup / hold, ``func_aged``
     - +0.470 / +0.108 ns
     - +0.258 / +0.115 ns
   * - partition cells after synthesis / placed cell area
     - 36,095 / 630,707 um2
     - 35,620 / 618,006 um2
   * - partition cells before repair, with scan flops
     - 548,631 um2
     - 550,192 um2
   * - top die
     - 3,080.16 x 2,199.96 um
     - 3,078.24 x 2,199.96 um
   * - ``ID``
     - 0x494D4302
     - 0x494D4302

Closed in release 4.0
~~~~~~~~~~~~~~~~~~~~~

- Power: 34.14 mW per partition and 141.26 mW for the block at 150 MHz,
  against 39.0 and 165.8 mW (run 39). The specification's power section
  gives release 3.0's breakdown by unit and class (``make power-breakdown``),
  the workload's register edges, clock-gate duties, operand use and SRAM port
  use (``make power-activity``), the cause and change at each, and what each
  gained at placement (run 35, ``make power-place``). The review of that
  plan is DR-52 to DR-63.
- Nearly all of the saving is the RTL's. The FFT engine's working sets hold
  their data inputs at zero outside their writes (3.4 mW at placement), the
  datapath units hold their other inputs and gate their counters (2.1 mW),
  and the canceller, sequencer and output delay gate the registers that hold
  their value (3.3 mW). The top gates its output stages, detector,
  coefficient bank, frame counters and bus registers, which took its own
  cells from 10.37 to 4.71 mW.
- The flow times and repairs the partition at sign-off's RC corners with the
  SDC's own derates. The remaining offset per path class is in run 36 and
  the timing plan. On the release 4.0 RTL it saves no power (34.14 against
  33.94 mW with release 3.0's flow, run 37) and leaves +0.088 ns of setup
  margin.
- The tap-clear probes of the testbench (``RTL_PROBES``) run in ``make ci``
  again, with a bad run that must fail.
- The integration notes say that releases 2.1, 3.0 and 4.0 read the same
  ``ID`` and are register-compatible.

Open in release 4.0
~~~~~~~~~~~~~~~~~~~

Two items stay in ``signoff/pending``, so release 4.0 as a whole is not
signed off:

- The area target of release 2.0 is missed. The partition holds 550,192 um2
  of standard cells with scan flops before repair (548,631 um2 in release
  3.0, 538,115 um2 in release 2.0), 11.8% below release 1.1 against the 20%
  asked, after release 2.0's three attempts (run 20). The FFT engine's two
  working sets and its error buffer (1,408 flops) stay live together by the
  frame schedule, and the SRAMs keep their stated contents.
- The hand-off read-back of the top's abstract misses sign-off by more than
  10 ps in 4 of 95 comparisons (run 39). They are the input setup of
  ``chirp_start`` at the typical corner (11.6 ps), the output setup of
  ``out0_valid`` (34.4 and 18.8 ps) and that of ``scan_out[14]``
  (13.4 ps), the same kinds of miss as in every release (the hand-off
  document). The timing-model writer folds the clock tree into the port arcs
  without its derates. The SoC should time across the block with its netlist
  and SPEF where those ports are critical.

Known limits of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's setup margin at sign-off is +0.088 ns in ``func_aged``,
  and its floorplan check reads 0.599 against its upper bound of 0.60. The
  next change that adds logic needs a new core, derived from 53%.
- Two clock gates rest on the top's frame schedule (the FFT engine's forward
  set takes its load and results without priority, and the analysis bank's
  coefficient gate), and the power changes in general rest on the top's frame
  and sample protocol. ``make eq-release-chan`` cannot prove the partition
  equal to release 3.0 with its inputs free, so the trace against release
  3.0 on the twelve testbench runs stands in for a proof.
- The power figures hold for the sustained workload at the typical corner.
  No idle, slow-corner, fast-corner or 136 MHz power was computed with the
  release, and glitch power is not counted. The leakage alone was measured
  at the slow corner later, on run 40's layouts (the integration notes).
- Frame-level adaptation gives about 26 dB of cancellation in the model
  study with beat tones present (the integration notes).
- With adaptation forced off, setting ``CANC_EN`` again leaves the taps at
  zero until adaptation runs (the interface document).
- The SoC must keep the skew between its ``clk`` and ``bus_clk`` pins below
  the crossing margins above, which come straight off it.
- Sign-off's own ``rtl`` comparison leaves some points of the partition
  (products of the shared multiplier) to random cycles. ``make
  eq-chan-final`` proves them.
- The block is delivered without metal fill, and its density is not checked.
  The SoC's fill and density check must cover it.
- The mutant survivors are listed in the specification's checks section
  (four in the partition, four at the top), each with why no port shows it.

Release 3.0
-----------

Release 3.0 is commit 1d64ee8, the 150 MHz grade, built from the layouts of
run 33 (``runs/33-release.rst``). Run 34 is a clean ``make signoff`` of it.
``signoff run --release`` gives SIGNOFF PASS for ``imc_chan`` and
``imc_top``, and ``make handoff`` builds every view of both levels (62 files
and the file list, 326 MB). The read-back of the top's abstract missed by
more than 10 ps in 5 of 108 comparisons, and the area target stayed open.

Each SRAM clock pin hangs on its own buffer higher in the tree, by half the
gap between its read slack and the slack of the paths into its port, at
most 0.6 ns (runs 31 and 32). No path was cut in the RTL, so the schedule,
the latency and the error budget are those of release 2.0. The plan of the
grade is in the specification's timing section, and its review is DR-46 to
DR-51.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (136 MHz, run 29)
     - release 3.0 (150 MHz, run 33)
   * - ``clk`` / ``bus_clk``
     - 7.35 / 14.7 ns
     - 6.667 / 13.334 ns
   * - partition setup / hold, ``func_aged``
     - +0.349 / +0.085 ns
     - +0.351 / +0.079 ns
   * - top setup / hold, ``func_aged``
     - +0.679 / +0.132 ns
     - +0.470 / +0.108 ns
   * - ``bus_clk`` to ``clk`` setup / hold (flat)
     - +0.789 / +0.263 ns
     - +0.470 / +0.234 ns
   * - SRAM read clock pins ahead of their place in the tree
     - none planned (1.459 to 1.552 ns against 1.478 to 1.684 ns at the
       flops, run 23, slow corner, no derates)
     - 0.52 to 0.54 ns, planned per pin in the clock-tree stage
   * - partition cells before repair, with scan flops
     - 538,115 um2
     - 548,631 um2
   * - top die
     - 3,071.52 x 2,199.96 um
     - 3,080.16 x 2,199.96 um
   * - power at the workload
     - 165.88 mW
     - 186.30 mW
   * - ``ID``
     - 0x494D4302 (ECO)
     - 0x494D4302 (RTL)

Release 2.1
-----------

Release 2.1 is commit 13910e9, built from the layouts of run 28
(``runs/28-release.rst``). Run 29 is a clean ``make signoff`` of it. It is a
metal-only ECO of the release 2.0 top from its spare cells, with the release
2.0 partition as it is. ``signoff run --release`` gives SIGNOFF PASS for
``imc_chan`` and ``imc_top_eco``, and ``make handoff`` builds every view from
the ECO top (62 files and the file list, 320 MB), with the list of the 11
metal and via masks that differ from release 2.0. The read-back stayed open.

Release 2.0
-----------

Release 2.0 is commit 5302caf, built from the layouts of run 23
(``runs/24-release.rst``). Run 25 is a clean ``make signoff`` of it, whose
DEFs equal run 23's byte for byte. It changed no port, pin, register or
function of release 1.1. ``signoff run --release`` gives SIGNOFF PASS at
both levels. Its read-back stayed open, with 3 of 99 comparisons 11.7 to
35.0 ps off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0 target
     - release 2.0 (run 23)
   * - partition standard-cell area with scan flops, before repair
     - 623,967 um2
     - at most 499,000 um2
     - 538,115 um2 (-13.8%, missed)
   * - partition die, top die
     - 1.6331e6, 7.4677e6 um2
     - the plan's outline
     - 1.4620e6, 6.7572e6 um2 (goals 1.47e6 and 6.8e6 met)
   * - outline
     - 1.35:1
     - 1.35 to 1.45:1
     - 1.40:1
   * - spare cells, partition / top
     - none
     - about 1%
     - 368 (1.04%) / 80 (1.16%)

Releases 1.1 and 2.0 side by side, at 136 MHz:

.. list-table::
   :header-rows: 1

   * - figure
     - ``imc_chan`` 1.1 (run 17)
     - ``imc_chan`` 2.0 (run 23)
     - ``imc_top`` 1.1 (run 17)
     - ``imc_top`` 2.0 (run 23)
   * - cells after synthesis
     - 41,356
     - 35,234
     - 6,873
     - 6,873
   * - standard-cell area before repair
     - 623,967 um2
     - 538,115 um2
     -
     -
   * - final cell area
     - 707,248 um2
     - 622,415 um2
     - 227,215 um2
     - 226,297 um2
   * - die
     - 1.633 mm2
     - 1.462 mm2
     - 7.468 mm2
     - 6.757 mm2
   * - wire length
     - 2.435 m
     - 2.149 m
     - 1.121 m
     - 1.025 m
   * - power at the workload
     - 40.59 mW
     - 39.08 mW
     - 171.94 mW
     - 165.88 mW
   * - setup ``func`` / ``func_aged``
     - +0.679 / +0.409 ns
     - +0.624 / +0.349 ns
     - +0.896 / +0.581 ns
     - +0.849 / +0.679 ns
   * - hold ``func`` / ``func_aged``
     - +0.095 / +0.092 ns
     - +0.088 / +0.085 ns
     - +0.148 / +0.139 ns
     - +0.139 / +0.132 ns

Release 1.1
-----------

Release 1.1 is commit 3390904, built from the layouts of run 17
(``runs/18-release.rst``), which was itself a ``make signoff`` in a fresh
clone. It added ``CH_MASK`` at 0x02C as an ECO on the routed release 1.0 top
and changed no port, pin, partition or other register. ``signoff run
--release`` gives SIGNOFF PASS for the partition and the ECO top. Its
read-back of the top's abstract stayed open, with 3 of 95 comparisons 12.9
to 29.5 ps off (the hand-off document).

Release 1.0
-----------

Release 1.0 is commit a9d68dd, built from the layouts of run 15c
(``runs/16-release.rst``), the clean ``make signoff`` that passed after runs
15a and 15b. It contains the GDS of both levels (the top with the four
partitions merged in), timing and LVS netlists, one SDC per level, mode and
corner role, LEF and Liberty of both levels (fresh at slow, typical and
fast, aged at slow and fast, per mode), SPEF at max RC, nominal and min RC,
the aged timing report, the trunk reports and a file list with checksums,
all built by ``make handoff``. ``signoff run --release`` gives SIGNOFF PASS
at both levels. Its read-back stayed open, with 3 of 107 comparisons 12.8
to 29.7 ps off.
