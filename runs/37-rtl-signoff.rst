Run 37: first sign-off of the release 4.0 RTL
=============================================

The release 4.0 RTL (clock gates and held D inputs in both levels) was laid
out with release 3.0's flow and signed off, to see the power and timing of
the RTL changes alone before the flow's new aim went in. Commit 4fe25b0,
``make THREADS=8 final-chan views-chan final-top``, then
``make signoff-chan`` and ``make signoff-top``.

.. code-block:: text

   SIGNOFF FAIL imc_chan (not signed off): 29 passed; failed: record
   figures: ... power_mw=33.939 period_ns=6.667 setup_slack_ns=0.342 hold_slack_ns=0.080
   SIGNOFF FAIL imc_top (not signed off): 28 passed; failed: slack, levels, record
   fail setup/func_aged/slow_1p08V_125C: -0.015764 ns, u_axil_regs.g_thr[0].value_off[0]/Q to u_ifd.reach_off/D

The partition passed every check but the record, which still held release
3.0's figures. Its power fell from 43.98 to 33.94 mW (clock 3.74,
registers 10.79, logic 15.08, SRAMs 4.33), below the goal of 39.0 mW with
the flow unchanged. ``make power-breakdown`` on this run:

.. code-block:: text

   unit           flop clock    flop data  clock gates   clock tree       repair  other logic        SRAMs     total
   u_nlms              2.078        1.560        0.107        0.941        0.797        3.659        0.000     9.142
   u_fft16             1.503        1.288        0.148        1.080        1.722        2.060        0.000     7.802
   u_hbrot             0.617        0.526        0.013        0.223        0.729        2.493        0.000     4.601
   u_mac               0.920        0.482        0.000        0.254        0.405        1.940        0.000     4.001
   total               6.275        4.518        0.359        3.384        4.280       10.796        4.327    33.939

The top drew 140.25 mW against its goal of 165.8 (its own cells 4.31 mW,
from 10.37), and DRC, LVS and IR drop passed. One path missed: the
threshold register ``THR_OFF`` on ``bus_clk`` into the detector's compare
on ``clk``, -0.016 ns in ``func_aged`` where release 3.0 read +0.470 ns. The
path is a single carry chain of 34 bits (about 5.5 ns of logic), which
synthesis built because its own estimate left 0.001 ns. The levels check
failed only because the partition's run had failed its record.

Fix: the detector's compares are split into a high and a low half
(``rtl/ifd.v``), with the same result in every cycle of every testbench run
(``make trace-release``, ``make bench-window``). The flow's own report of
the top then read +0.681 ns on its worst path.

Then the flow's new aim (run 36) was merged, and the partition was placed
with 8 threads: the rows filled to 0.605 against the floorplan band's 0.60,
because the placer no longer kept the buffers of its timing-driven pass
(``rough_buffers 0``). With that setting removed they read 0.599, and the
release layouts of run 38 use it.

Not checked here: the project checks, ``--release``, and the top after the
detector fix.
