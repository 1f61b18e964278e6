Run 13: the top from placement to GDS and its sign-off
======================================================

The top was built on the signed-off partition of run 12, through the same
stages: the H-tree to the four partition clock pins, ``bus_clk`` held back by
16 buffers to within 0.07 ns of ``clk``'s mean arrival, 689 antenna diodes at
the partition edges, global and detailed routing with no overflow and no
router violation, fill and the merged GDS with the partition's own. The
whole sign-off passed every check but one. The excerpt of the report is
``13-imc_top-signoff.txt`` in this folder.

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed
         synth/test=workload  fails from seed1, seed3, ones: nlms.v:854: Assertion failed
         in imc_tb.dut.u_u_chan0.u_nlms: normalized error not ready 4 cycles after the last filter product
   PASS  slack        96 of 96 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed, 573 s
   SIGNOFF FAIL imc_top (not signed off): 29 passed; failed: gatesim

Every gate-level run stops at 4 ns, in the first clock cycles, on two
assertions of the partition's RTL: the memory wrapper's check against an
access during the clear, and the canceller's error budget. At the top the
partitions are simulated as RTL beside the top's netlist, and the netlist
starts from a random or all-ones state. The top's synchronized reset then
reaches the partitions released before any reset has run, and these
assertions are held off by ``rst_n`` alone. The same checks pass in the RTL
runs, where the synchronizers start unknown, and in the partition's own gate
simulation, whose netlist has no assertions. The fix belongs to the RTL: an
assertion must wait until a reset has been seen. The layout was not changed
for it.

Two sign-off settings of the top were added before this run: budgets of
2.0 ns for the scan ports in the functional modes, where they carry no data,
and an allowance for the byte address bits 1:0 of both AXI address ports,
which the register bank does not decode.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (placed)
     - run 13 (routed)
   * - worst setup slack (``func_aged``, slow)
     - +0.206 ns
     - +0.544 ns
   * - worst hold slack (``func_aged``, fast)
     - +0.101 ns, ideal clocks
     - +0.118 ns
   * - static IR drop of the top's grid, VDD and VSS
     -
     - 0.055%, 0.039%
   * - cells of all levels, buffers and ties aside
     -
     - 165,322

The top's timing rests on the partition's views, so paths across a
partition's edge are estimates, and flat timing across the hierarchy was not
run.
