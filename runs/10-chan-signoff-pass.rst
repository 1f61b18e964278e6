Run 10: the partition passes sign-off
=====================================

The fixes of run 09 went in together: a tie cell for every tied pin and a
buffer at every switching port before the first placement, the trunk nets'
layer range carried through both routers, no layer promotion in the
post-route repair, and a setup margin of 0.25 ns in every repair. In the same
build the two south SRAMs stood 4.8 um apart, since the router had warned that
their shapes meet.

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed, 1528 s
   SIGNOFF PASS imc_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - worst setup slack (``func_aged``, slow)
     - +0.146 ns
     - +0.119 ns
   * - worst hold slack (``func_aged``, fast)
     - +0.068 ns
     - +0.037 ns
   * - pins over the slew limit (slow)
     - 42
     - 0
   * - placed cells, fill aside
     - 48,951
     - 51,479
   * - trunk wire off Metal4 and Metal5
     - 4.1 mm
     - 0.18 mm

The margin did not buy setup slack: the flow ended at +0.292 ns and sign-off
again read about 0.17 ns less. The tie cells added 2,500 placed cells.

Run 09 had passed DRC, LVS and routing with the south SRAMs abutting, and the
floorplan check holds them side by side, so the gap was taken out again for
run 11. This layout is not the one handed on.
