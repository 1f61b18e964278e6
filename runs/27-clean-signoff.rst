Run 27: clean sign-off of the three levels before the record
============================================================

``make THREADS=8 signoff`` in a fresh clone of commit 736567a with an empty
``build/``. It rebuilt the partition and the release 2.0 top from their
frozen scripts, applied the release 2.1 patch to a copy, synthesized it, ran
the cone comparison and the metal-only stage, and signed off the three
levels, then ran the project checks on the ECO top. It took 67 minutes.

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL  record       13 of 17 items passed
     fail power_mw: 165.88, recorded as 171.94 (within 3.44)
   SIGNOFF FAIL imc_top_eco (not signed off): 31 passed; failed: record

The only miss is ``record``. At that commit ``runs/signoff.csv`` still held
the figures of the release 1.1 ECO top under ``imc_top_eco``. The record was
written from the ECO top's layout in a sign-off run of its own (run 28) and
committed, and run 29 repeats this run at the release commit.

Every project check of the ECO top passed on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - 3,845 bits through the partition's four chains, and the top's chains
       16 (``clk``, 1,063 flops) and 17 (``bus_clk``, 1,021 flops), 0 wrong
   * - trunk report
     - 0 of 57 segments of the top's 8 trunk nets off the rule
   * - reset crossings, four-state reset simulation of the patched RTL
     - pass; 1,600 edges after reset with 0 unknown control outputs
   * - flat timing
     - pass; inside the partitions equal to their sign-off within 0.1 ps,
       across the edge +2.631 / +0.215 ns (``func_aged`` setup / hold)
   * - measured figures, supply feed
     - pass; clock skew at the top's registers 0.078 ns (``clk``) and
       0.094 ns (``bus_clk``) at slow, 58 and 59 feed points as configured
   * - ``eq-chan-final``, ``eq-eco``
     - EQUIVALENT, the partition against the RTL and the ECO top against the
       patched synthesis register by register
   * - ``mask-diff``
     - 11 metal and via layers differ, no base layer, cell or instance

The ``bus_clk`` to ``clk`` crossings lost margin: flat timing gives
+0.789 ns setup (``CH_MASK[1]`` to the detector's pair sums, whose net
gained the spare ``a22oi`` as a load) and +0.263 ns hold (``CH_MASK[0]`` to
``sat_q``), against +0.878 and +0.284 ns in run 23. The integration notes
give the new figures.
