Run 32: both levels at 150 MHz, first full sign-off
====================================================

``make THREADS=8 final-chan views-chan`` and ``make THREADS=6 final-top`` at
commit 54ef178: the partition on release 2.0's core with the SRAM clock
advance (the nearest sibling for a full net), and the top laid out again with
its column sized with port buffers and tie cells counted. Then ``signoff run``
on both levels and ``make project-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``imc_chan``
     - ``imc_top``
   * - core utilization at the floorplan
     - 54.0%
     - 59.3% at placement (floorplan check, band 53% to 63%)
   * - flow's timer, setup / hold
     - +0.437 / +0.104 ns
     - +0.583 / +0.115 ns
   * - sign-off slack, every mode
     - pass
     - pass, +0.583 / +0.092 ns
   * - sign-off, other checks
     - every check run passed, DRC still running when the run was stopped
     - LVS error, see below

The SRAM clock advance of the final partition:

.. code-block:: text

   pin                             read   write    hold  wanted planned    done read_after
   u_mem_ana.u_sram/B_CLK         0.032   2.764   1.846   0.600   0.502   0.536   0.568
   u_mem_ref.u_sram/A_CLK        -0.016   3.149   1.826   0.600   0.534   0.521   0.505
   u_mem_ref.u_sram/B_CLK        -0.012   3.040   1.789   0.600   0.559   0.522   0.510
   u_mem_syn.u_sram/A_CLK        -0.041   1.466   1.805   0.600   0.509   0.531   0.490
   u_mem_syn.u_sram/B_CLK         0.106   2.058   1.772   0.600   0.527   0.532   0.638
   u_mem_tap.u_sram/B_CLK        -0.279   2.977   1.880   0.600   0.541   0.523   0.244

Four faults came out of it, each fixed before the release build:

- The first sign-off of the partition stopped its netlist checks: the new
  buffer and its net had the same name, which a Verilog netlist cannot hold
  (``Cannot add cell `\u_mem_ana_u_sram_B_clock' because a signal with the
  same name was already created``). They are now ``clkbuf_early_*`` and
  ``clknet_early_*`` (commit 54ef178, on which the figures above stand).
- The top's supply feed list still held the release 2.0 die's east edge.
  ``make power-feed`` wrote it from the new layout (x = 3,069.08 um for the
  east feed points), and the top's sign-off was started again.
- The trunk report of the partition failed on six nets:

  .. code-block:: text

     off rule: clknet_leaf_28_clk_trunk23549: not routed
     ...
     trunk nets: 284, segments: 3352
     segments off the trunk rule: 6

  These were the leaf nets whose only load was an SRAM clock pin. Once the
  pin moved to its own buffer, the leaf buffer drove nothing, and a clock net
  without a register or SRAM counts as trunk. The stage now removes such a
  buffer with its net after all pins have moved (removing it while the tree
  was still walked stopped the stage on a destroyed object).
- The top's LVS reported ``inside/imc_chan: nothing shows that this macro is
  clean``, because the top was signed off while the partition's own run was
  still going. ``make signoff`` runs them one after the other.

The flat-timing check could not run either: it reads the partition's sign-off
from ``build/signoff/imc_chan``, and this run wrote it elsewhere. It fails
with that message, as a check that cannot run must.

The top's layout was built with 6 threads here and the partition's with 8.
From run 33 on every stage runs with 8, as the clean run does.
