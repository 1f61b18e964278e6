Run 58: clean sign-off of release 7.0's first pass
==================================================

``make THREADS=8 signoff`` ran in a fresh clone of 5eb80f0, with an empty
environment apart from ``PATH``, ``HOME`` (an empty folder) and
``PDK_ROOT``, and took 63 minutes. Its layout inputs equal those of run 56.
It built both levels from synthesis, ran sign-off on each and the project
checks on the same layouts.

.. code-block:: text

   SIGNOFF OPEN imc_chan (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN imc_top (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults
   SCAN SHIFT PASS (imc_chan, imc_top)
   segments off the trunk rule: 0 (imc_chan, imc_top)
   PASS: inside the partitions flat timing agrees with the partition sign-off within 10 ps, every
     path across the edge has slack >= 0, and every path between the clocks keeps the SoC's skew
     allowance (0.270 ns late, 0.234 ns early) in every mode and corner.
   XCHECK PASS
   Verdict: EQUIVALENT (eq-chan-final)
   floorplan check passed (imc_chan, imc_top)
   TRACE PASS: 12 runs equal at every edge but for the allowed differences
   CLEAN_RC=0 minutes=63

The open items are those of ``signoff/pending``: the power goals of both
levels and, at the top, the partition's verdict that follows from its power.
``record`` passed against the figures that run 56 wrote. The lock check is
not applicable in the clone, which has no lock folder beside it; it passes
in the working folder (LOCK PASS). The GDS and final DEF of both levels
equal run 56's byte for byte, and so do the sign-off figures (47.371 and
194.95 mW, setup +0.339 and +0.360 ns, hold +0.091 and +0.120 ns).

The same full sign-off on run 56's layouts in the working folder, after the
pending list was written, also gave SIGNOFF OPEN at both levels with 29
checks passed. After run 57's testbench change merged (9b99f73), ``signoff
run --only lock,design,bench,gatesim,coverage,mutants`` passed at both
levels on run 56's netlists.
