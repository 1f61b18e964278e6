Run 39: release layouts of release 4.0
======================================

Both levels were built from commit c38ae37 with ``make THREADS=8
final-chan views-chan final-top pictures``, after the SRAM clock advance
learned to remove every buffer left with no load (run 38). Each level was
signed off with ``signoff run --record``, and ``make -k project-checks`` ran
on the same layouts. The records were committed as fc3ff16, the release
commit.

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=34.138 period_ns=6.667 setup_slack_ns=0.088 hold_slack_ns=0.069
   SIGNOFF PASS imc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=141.263 period_ns=6.667 setup_slack_ns=0.258 hold_slack_ns=0.099

Both power goals are met.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 34)
     - release 4.0 (run 39)
     - goal
   * - partition power
     - 43.98 mW
     - 34.14 mW
     - at most 39.0 mW
   * - block power, the four partitions included
     - 186.30 mW
     - 141.26 mW
     - at most 165.8 mW
   * - the top's own cells
     - 10.37 mW
     - 4.71 mW
     -
   * - partition setup / hold, ``func_aged``
     - +0.351 / +0.079 ns
     - +0.088 / +0.069 ns
     - >= 0
   * - top setup / hold, ``func_aged``
     - +0.470 / +0.108 ns
     - +0.258 / +0.115 ns
     - >= 0
   * - static IR drop, VDD / VSS, partition and top
     - 0.061 / 0.116% and 0.204 / 0.191%
     - 0.051 / 0.069% and 0.156 / 0.148%
     - 2% and 1%

``make power-breakdown``, partition (mW):

.. code-block:: text

   unit           flop clock    flop data  clock gates   clock tree       repair  other logic        SRAMs     total
   u_nlms              2.077        1.529        0.102        0.999        0.916        3.551        0.000     9.174
   u_fft16             1.504        1.277        0.144        1.163        1.944        1.909        0.000     7.940
   u_hbrot             0.617        0.523        0.012        0.213        0.817        2.443        0.000     4.624
   u_mac               0.920        0.459        0.000        0.391        0.369        1.955        0.000     4.095
   total               6.274        4.435        0.349        3.600        4.734       10.424        4.322    34.138

and the top's own cells: flop clock 1.152, flop data 0.444, clock gates
0.238, clock tree 1.644, repair 0.891, other logic 0.343, with the
partitions at 136.550 mW.

Every project check passed on these layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - pass, both levels; 959, 959, 959 and 960 flops in the partition
       chains, 1,066 in chain 16, 1,021 in chain 17
   * - trunk report
     - 0 of 4,017 segments (partition, 393 nets) and 0 of 44 (top, 8 nets)
   * - reset crossings, four-state reset simulation
     - pass
   * - flat timing
     - pass; ``bus_clk`` to ``clk`` +0.647 / +0.550 ns and ``clk`` to
       ``bus_clk`` +1.648 / +0.756 ns setup / hold at the slow corner in
       ``func_aged``
   * - measured figures, supply feed
     - pass; 58 and 59 feed points as configured
   * - ``eq-chan-final``
     - EQUIVALENT
   * - floorplan checks
     - pass, 0.599 and 0.598 at placement
   * - trace against release 3.0
     - 12 runs equal at every edge

The partition's setup margin is the smallest of any release, +0.088 ns,
because the flow now aims at sign-off's timing with a routed setup margin of
0.1 ns. The margin reads at sign-off as the flow planned it, so the layouts
are kept.

``signoff run --release`` on the same layouts, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` built 62 files and the file list (324 MB). Its read-back
passed 91 of 95 comparisons; the four misses, of the kinds of every release,
are listed in the hand-off document and stay open in ``signoff/pending``.
