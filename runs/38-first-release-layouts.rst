Run 38: first release 4.0 layouts with the flow's new aim
=========================================================

Both levels were built from commit 4b56ef3 (the release 4.0 RTL with the
detector's split compare, the flow's aim of run 36 and the placer keeping its
buffers) with ``make THREADS=8 final-chan views-chan final-top``, signed off
with ``signoff run --record`` on each level, and checked with
``make -k project-checks``.

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=34.073 period_ns=6.667 setup_slack_ns=0.083 hold_slack_ns=0.070
   SIGNOFF PASS imc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=141.028 period_ns=6.667 setup_slack_ns=0.435 hold_slack_ns=0.116

Both power goals are met: 34.07 mW per partition against 39.0, and
141.03 mW for the block against 165.8 (the top's own cells 4.74 mW). The
top's worst path is +0.435 ns, so the detector's split compare closed the
miss of run 37. Against run 37, whose partition used release 3.0's flow, the
partition drew 0.13 mW more and kept 0.26 ns less setup margin
(+0.083 ns in ``func_aged``).

Every project check passed but one. The trunk report of the partition found
two segments off the trunk rule:

.. code-block:: text

   off rule: clknet_4_2__f_clk_trunk15581: not routed
   off rule: clknet_4_10__f_clk_trunk15581: not routed
   trunk nets: 395, segments: 3996
   Error: trunk_report.tcl, 158 2 trunk segments break the trunk rule

Both nets are driven by a trunk buffer and load nothing. The SRAM clock
advance had moved every SRAM clock pin of a leaf buffer to its own early
buffer and removed the emptied leaf buffer, but not the trunk buffer above
it, which then drove no load. Routing and LVS do not see a net without
loads, so sign-off passed. Fix: the stage removes each buffer left with no
load, up the tree (``flow/macro_skew.tcl``). Run 39 rebuilds the release
layouts with it.

Also passing here: scan shift through every chain of both levels, the reset
crossings, flat timing (``bus_clk`` to ``clk`` +0.565 / +0.531 ns setup /
hold and ``clk`` to ``bus_clk`` +1.735 / +0.674 ns at the slow corner in
``func_aged``), the four-state reset simulation, the measured figures and
the supply feed. The proof of the final netlist and ``--release`` were not
run to the end on these layouts.
