Run 14: sign-off of both levels on the frozen RTL
=================================================

Run 13 failed gate simulation at the top: the netlist starts from a random or
all-ones state, so the top's synchronized reset reached the partitions, which
the top's gate simulation runs as RTL, released before any reset, and two RTL
assertions fired at 4 ns. Commits 554923b and caecaf4 hold those assertions
until a reset has been seen. The flag feeds the assertions only, and synthesis
gives a netlist identical to that of runs 12 and 13, so the layouts of those
runs were signed off again as they were, with the RTL of caecaf4 (RTL freeze).

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  gatesim      22 of 23 items passed
         fail pending/*: nothing fails under the pending row imc_top:gatesim: remove the row
   SIGNOFF FAIL imc_top (not signed off): 30 passed; failed: gatesim

Every gate simulation of the top now passes. The one failing item was the
pending row of run 13, which no longer matched a failure. With the row
removed, a second whole run of the top passed:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed, 606 s
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

The excerpts are ``14-imc_chan-signoff.txt`` and ``14-imc_top-signoff.txt``
(the second top run).

The project's own checks ran on the same layouts (``make project-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 4 chains of 1,069 flops in each partition, 1,060 (``clk``) and
       1,015 (``bus_clk``) at the top
   * - flat timing
     - pass, worst +0.513 ns setup (``func_aged``, slow) and +0.109 ns hold
       (``func_aged``, fast)
   * - reset crossing
     - pass, 1,147 asynchronously reset sources, none reaching the other clock
   * - four-state reset simulation
     - pass
   * - measured figures
     - partition utilization 0.599, top logic 0.698, channels 41.58, 37.80 and
       41.58 um, clock skew at the registers 0.282 ns (partition) and 0.072 ns
       (top), slow corner
   * - trunk report
     - fail, 1 segment in the partition and 10 at the top

The trunk report's partition segment is a Metal3 wire at a buffer pin. The
top's ten are the H-tree's last wires into the partition clock pins (on
Metal5), drawn on Metal1, Metal3 and default-width Metal4 and Metal5. Both stand in
``signoff/pending``.
