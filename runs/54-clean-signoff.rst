Run 54: clean sign-off of release 6.0
=====================================

``make THREADS=8 signoff`` ran in a fresh clone of the release commit
1f5d0b1, with an empty environment apart from ``PATH``, ``HOME`` (an empty
folder) and ``PDK_ROOT``, and took 51 minutes. It built both levels from
synthesis, signed each off and ran the project checks on the same layouts.

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SCAN SHIFT PASS (imc_chan, imc_top)
   segments off the trunk rule: 0 (imc_chan, imc_top)
   reaching the other clock: 0
   PASS: inside the partitions flat timing agrees with the partition sign-off within 10 ps, every
     path across the edge has slack >= 0, and every path between the clocks keeps the SoC's skew
     allowance (0.270 ns late, 0.234 ns early) in every mode and corner.
   XCHECK PASS
   Verdict: EQUIVALENT (eq-chan-final)
   floorplan check passed (imc_chan, imc_top)
   TRACE PASS: 12 runs equal at every edge
   CLEAN_RC=0 minutes=51

The lock check is not applicable in the clone, which has no lock folder
beside it; it passes in the working folder (LOCK PASS). ``record`` passed
against ``runs/signoff.csv`` of run 53 at both levels, and the supply feed
and the measured figures matched the committed ones. The GDS and final DEF
of both levels equal run 53's byte for byte, and so do the sign-off figures
(35.911 and 149.781 mW, setup +0.531 and +0.379 ns, hold +0.081 and
+0.119 ns).

``.ci/run`` in a fresh clone of the same commit and the same empty
environment passed in 14 minutes. A first clean ``make signoff`` of
ea1fcb1, whose layout inputs equal the release commit's, had passed in 49
minutes with the same layouts, and ``.ci/run`` on it in 14 minutes.
