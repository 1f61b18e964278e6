Run 12: the partition signed off
================================

With the repair stages aiming at sign-off's slower slow corner and a buffer at
both ends of every scan chain, the partition passed the whole sign-off in
every mode at every corner. Its figures were recorded in ``runs/signoff.csv``.
The excerpt of the report is ``12-imc_chan-signoff.txt`` in this folder.

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed, 1631 s
   SIGNOFF PASS imc_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - worst setup slack (``func_aged``, slow)
     - -0.010 ns
     - +0.383 ns
   * - worst hold slack (``func_aged``, fast)
     - +0.032 ns
     - +0.049 ns
   * - placed cells, fill aside
     - 50,662
     - 51,846
   * - cell area
     - 699,856 um2
     - 710,087 um2
   * - utilization (cells and macros over the core)
     - 67.6%
     - 68.2%
   * - static IR drop, VDD and VSS
     - 0.056%, 0.042%
     - 0.049%, 0.050%

The raised derates cost 1,200 cells and 10,000 um2 and gave 0.39 ns of setup
slack, where the flow's own reading stayed at +0.51 ns. Sign-off and the flow
now agree to about 0.13 ns.

Not checked here: the trunk report, flat timing across the hierarchy and the
scan shift simulation, which are not in the build yet (see the pending list).
