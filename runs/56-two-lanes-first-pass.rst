Run 56: release 7.0, first full pass at two lanes
==================================================

Both levels of the two-lane derivative were laid out on the landscape
outline with ``make THREADS=8 final-chan views-chan final-top``, the
partition at 71b8896 and the top at 0a4ddb0 (no partition input changed
between the two, and none of either level's layout inputs changed up to
94ad0ef). The supply feed was written from the top's final DEF (``make
power-feed``) before its sign-off. Both levels then went through ``signoff
run`` in full, partition first, and ``make project-checks``, ``make
power-breakdown``, ``make sram-power``, ``make leakage`` and ``make
gated-clocks`` ran on the same layouts. The hand-off was not built.

.. image:: img/56-imc_top_final.png
   :width: 420

.. image:: img/56-imc_chan_final.png
   :width: 700

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL imc_chan (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults
     fail power_mw: 47.371 (at most 39)
   SIGNOFF FAIL imc_top (not signed off): 28 passed; failed: levels, goals, record; not applicable: frozen, rebuilt, faults
     fail imc_chan: build/signoff/imc_chan/report.json says FAIL
     fail power_mw: 194.95 (at most 165.8)
   imc_chan figures: synth_cells=48840 die_area_um2=1.7943e+06 core_area_um2=1.7681e+06 cell_area_um2=8.3448e+05
     wire_length_um=2.9808e+06 power_mw=47.371 setup_slack_ns=0.33873 hold_slack_ns=0.091045 timed_endpoints=54198
   imc_top figures: synth_cells=6572 die_area_um2=8.2263e+06 core_area_um2=8.1006e+06 cell_area_um2=2.575e+05
     wire_length_um=1.5917e+06 power_mw=194.95 setup_slack_ns=0.35959 hold_slack_ns=0.12039
   imc_chan ir: 0.051 % VDD, 0.046 % VSS (at most 2)
   imc_top ir: 0.190 % VDD, 0.180 % VSS (at most 1), at the 62 and 68 points of power.sources
   imc_chan mutants: 27 of 30 and 18 of 20 caught; coverage 99.84 % lines, 99.84 % branches
   imc_top mutants: 29 of 30 and 17 of 20 caught; coverage 99.88 % lines, 99.88 % branches

The failures fall into three classes:

- Power, a real miss at both levels: the partition draws 47.37 mW against
  39.0 mW and the block 194.95 mW against 165.8 mW. It stands in
  ``signoff/pending`` with its figures.
- The run record: every main figure of a two-lane layout moved from
  release 6.0's ``runs/signoff.csv``. The figures were written again with
  ``signoff run ... --record --only
  size,placement,routing,power,slack,constrained,bench,exceptions,record``
  on the same layouts, so a repeat of this run reads them as recorded.
- The top's ``levels`` check fails only because the partition's report says
  FAIL, which it does for its power.

Every other check passed at both levels, DRC and LVS included (the
partition's DRC took 1,906 s). Timing, slew, IR drop, scan, crossings,
equivalence and the gate-level runs are clean.

Mutants and coverage
--------------------

Nine mutants survive sign-off's draw, against six in release 6.0. The bars
hold (85% and 70%), but each survivor needs a better test or a reason, which
run 57 records.

.. code-block:: text

   imc_chan 13 (all)      rtl/imc_chan.v:532  syn_a_wr stuck at 0, in u_mem_syn.a_ren
   imc_chan 18 (all)      rtl/nlms.v:1036     '!y_im[PROD_W+PRE]' stuck at 0, in u_nlms.g_sft[1].over_im
   imc_chan 22 (all)      rtl/chan_odly.v:151 u_odly.out_valid never reset
   imc_chan 97 (control)  rtl/sfb.v:99        a constant bit of u_sfb.read_i
   imc_chan 100 (control) rtl/fft16.v:449     's3_bottom == position' stuck at 0
   imc_top 27 (all)       rtl/fft16.v:561     u_chan2.u_fft16.drain_m never reset
   imc_top 98 (control)   rtl/mem_2p256x32.v:39 '~test_mode' stuck at 1, in two_lanes.u_mem_ref.a_dout
   imc_top 104 (control)  rtl/afb.v:86        u_afb.read_branch never reset
   imc_top 111 (control)  rtl/sfb.v:68        'read_i == 3'd5' stuck at 0

Survivor 18 is in the second lane's update shifter, which only the
canceller's unit test drives to its limits. The uncovered lines are
``rtl/nlms.v`` 320 and 321, the held write address of the one-lane schedule,
which no two-lane run can take.

Project checks
--------------

``make project-checks`` passed every target:

.. code-block:: text

   SCAN SHIFT PASS (imc_chan, imc_top)
   segments off the trunk rule: 0 (imc_chan, imc_top)
   asynchronously reset sources: 1150, reaching the other clock: 0
   XCHECK PASS
   supply feed: 62 VDD and 68 VSS feed points, equal to signoff/imc_top.feed.toml
   eq-chan-final: Verdict: EQUIVALENT
   pass: partition repeat: 604.80 um (die 563.22 + channel 41.58) is 16.000 half pitches of the top's 75.6 um straps
   pass: aspect: die width over height 1.428 (3427.20 x 2400.30 um, 1.35 to 1.45)
   pass: channels: between partitions at most 60.0 um (41.58, 41.58, 41.58)
   pass: gap: between the partitions and the top column 60.00 um, at most 60.0 (column 141.12 um wide)
   TRACE PASS: 12 runs equal at every edge but for the allowed differences (against release 6.0)
   PASS: inside the partitions flat timing agrees with the partition sign-off within 10 ps,
     every path across the edge has slack >= 0, and every path between the clocks keeps
     the SoC's skew allowance (0.270 ns late, 0.234 ns early) in every mode and corner.

Measured beside release 6.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.1 (run 49)
     - release 6.0 (run 53)
     - release 7.0 (run 56)
   * - partition cells after synthesis
     - 36,668
     - 36,759
     - 48,840
   * - partition die
     - 2,758.08 x 502.74 um, 1.3866e6 um2
     - 1,895.52 x 729.54 um, 1.3829e6 um2
     - 3,185.76 x 563.22 um, 1.7943e6 um2
   * - block die, width over height
     - 2,999.04 x 2,113.02 um, 6.337e6 um2, 1.42
     - 2,107.68 x 3,020.22 um, 6.3657e6 um2, 0.698
     - 3,427.20 x 2,400.30 um, 8.2263e6 um2, 1.428
   * - channels, gap
     - 26.46 um, 40 um
     - 26.46 um, 60 um
     - 41.58 um, 60 um
   * - utilization, partition / top logic (final)
     - 0.605 / 0.656
     - 0.612 / 0.731
     - 0.598 / 0.726
   * - SRAM share of the partition core
     - 17.9%
     - 17.9%
     - 19.1%
   * - setup / hold, ``func_aged``, partition
     - +0.418 / +0.081 ns
     - +0.531 / +0.081 ns
     - +0.339 / +0.091 ns
   * - setup / hold, ``func_aged``, top
     - +0.511 / +0.118 ns
     - +0.379 / +0.119 ns
     - +0.360 / +0.120 ns
   * - ``clk`` insertion at the four partition pins, slow / fast
     - 0.653 to 0.655 ns
     - 0.887 to 0.899 ns
     - 0.644 to 0.650 / 0.296 to 0.301 ns (skew 5 ps)
   * - partition's own insertion at its registers, slow / fast
     -
     -
     - 1.757 to 2.139 / 0.813 to 0.955 ns
   * - top's registers, ``clk`` / ``bus_clk`` insertion, slow
     -
     -
     - 2.614 to 2.798 / 2.605 to 2.756 ns
   * - longest broadcast, ``func_aged`` slow setup
     - +2.330 ns
     - +2.643 ns
     - +1.918 ns (``u_coef_bank.coef_ana[9]`` to partition 0)
   * - ``bus_clk`` to ``clk``, setup / hold (flat)
     - +0.659 / +0.302 ns
     - +0.892 / +0.478 ns
     - +0.889 / +0.436 ns
   * - ``clk`` to ``bus_clk``, setup / hold (flat)
     - +2.346 / +0.301 ns
     - +1.476 / +0.483 ns
     - +2.054 / +0.533 ns
   * - longest gated leaf of the coefficient store, worst in-group skew
     -
     - 543.6 um, 0.058 ns (run 54's build)
     - 359.1 um, 0.052 ns
   * - IR drop, partition / top
     - 0.052% / 0.162%
     - 0.075% / 0.135%
     - 0.051% / 0.190%
   * - power, partition / block, sign-off's figure
     - 35.68 / 147.04 mW
     - 35.91 / 149.78 mW
     - 47.37 / 194.95 mW
   * - top's own cells
     - about 4.3 mW
     - 6.14 mW
     - 5.47 mW
   * - leakage at the slow corner, partition / top's own / block
     -
     - 39.2 / 16.9 / 173.5 uW
     - 48.6 / 16.7 / 211.3 uW

The crossing margins worst over ``func`` and ``func_aged`` all stay above
the SoC's allowance. The gated-leaf figures come from ``make gated-clocks``
on the final top, with nominal wires at both corners.

Power
-----

``make power-breakdown`` on sign-off's power, partition, in mW, beside run
54's build of release 6.0 (the same script on its sign-off folder):

.. list-table::
   :header-rows: 1

   * - class
     - release 6.0
     - release 7.0
     - of which ``u_nlms`` in release 7.0
   * - flop clock
     - 6.558
     - 8.186
     - 3.928 (2.346)
   * - flop data
     - 4.896
     - 6.610
     - 3.635 (1.838)
   * - clock gates
     - 0.401
     - 0.375
     - 0.111
   * - clock tree
     - 3.619
     - 4.835
     - 1.888 (1.089)
   * - repair
     - 3.684
     - 5.758
     - 2.364 (0.709)
   * - other logic
     - 11.046
     - 14.192
     - 7.342 (3.797)
   * - SRAMs
     - 5.707
     - 7.415
     -
   * - total
     - 35.911
     - 47.371
     - 19.268 (9.914)

The canceller takes 9.35 mW of the 11.46 mW that the partition gained, in
every class, and the two-port reference and tap memories 1.70 mW. This is
well beyond the specification's estimate of 40.4 to 45.0 mW, and beyond what
its three planned attempts (about 1.7 to 2.1 mW) can recover. The top's own
cells draw 5.47 mW (clock tree 1.75, repair 1.51, flop clock 1.15).

``make sram-power`` charges the SRAMs per access: 14.97 mW per partition
against sign-off's 7.33 mW, so the partition comes to 55.01 mW and the block
to 225.49 mW, over release 2.1's per-access budgets of 45.44 and 191.35 mW
by 9.56 and 34.14 mW.

Floorplan steps
---------------

The first top (on the partition of 96a6cbe, fence at 0.45 and a 40 um gap)
reached global routing. On the partition of 71b8896, 61 um wider, the same
settings failed it: ``GRT-1285 1541 nets must cross the edge of the area
from (36.0, 619.2) to (3407.0, 1036.8) um, but ... the router counts 944
tracks``, at the south end of the mid-height fence. ``scripts/column_
crossings.tcl`` then counted the nets across each cut of the gap and column
at the first placement:

.. list-table::
   :header-rows: 1

   * - gap, fence density
     - busiest cut, share of 452 or 502 upright tracks
     - global route
   * - 40 um, 0.45
     - 1,372 nets at y = 901.5 um, 3.03
     - failed (GRT-0116)
   * - 40 um, 0.35
     - 1,347 nets at y = 383.7 um, 2.98
     - failed
   * - 60 um, 0.35
     - 1,178 nets at y = 814.6 um, 2.35
     - failed
   * - 60 um, 0.30
     - 645 nets at y = 1,657.5 um, 1.29
     - passed
   * - 60 um, 0.30, gated fences inside the column at 0.75
     - 742 nets at y = 357.2 um, 1.48
     - passed, 9,283 gcell edges over the adjusted capacity

The flow keeps the last row. With the gated fences held inside the column
at density 0.5 the column lacked 5,386 um2 of rows (GPL-0301), so they take
0.75. The first routed top then failed the trunk repair: the root buffer
stood 15 um above the ``clk`` pin, and the jog to it stayed on a narrow
Metal4 wire (``off rule: clk 3426620 1188920 3426820 1204240``). The root now
stands level with the pin, and no trunk wire is off the rule.

Not done or not checked
-----------------------

- The hand-off (``make handoff`` and its read-back) was not built on these
  layouts.
- A clean ``make signoff`` was not part of this run. Run 58 made one
  later and rebuilt these layouts byte for byte.
- The power attempts of the specification's power closure were not made.
- The die goals are proposed in the specification and are not in the
  limits, so sign-off judged no die area.
