Run 50: clean sign-off of release 5.1
=====================================

``make THREADS=8 signoff`` ran in a fresh clone of the release commit
b08cbdc, with an empty environment apart from ``PATH``, ``HOME`` (an empty
folder) and ``PDK_ROOT``, and took 57 minutes. It rebuilt release 5.0's
layouts of both levels from the locked scripts, matched both GDS files with
the fingerprints of the released ones, applied both ECOs, and signed off the
ECO levels, followed by the project checks on the ECO layouts and both
floorplan checks.

.. code-block:: text

   fingerprint: 1667 lines of build/imc_chan/final.gds, 0 differ from eco/release_5_0_chan.fingerprint
   fingerprint: 1700 lines of build/imc_top/final.gds, 0 differ from eco/release_5_0_top.fingerprint
   SIGNOFF PASS imc_chan_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS imc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   SCAN SHIFT PASS (imc_chan, imc_top)
   PASS: inside the partitions flat timing agrees with the partition sign-off within 10 ps, ...
   XCHECK PASS
   eq-eco-chan: EQUIVALENT; eq-eco: EQUIVALENT
   mask diff: 36 layers compared, 5 differ: Metal1, Metal2, Via1, Via2, Metal3 (imc_chan)
   mask diff: 40 layers compared, 5 differ: Metal1, Metal2, Via1, Via2, Metal3 (imc_top)
   TRACE PASS: 12 runs equal at every edge but for the allowed differences
   floorplan check passed (imc_chan, imc_top)

The lock check is not applicable in the clone, which has no lock folder
beside it; it passes in the working folder (LOCK PASS). The GDS and final
DEF of both ECO levels, and the GDS of both release 5.0 levels, equal run
49's byte for byte, and the sign-off figures are run 49's (35.682 and
147.036 mW, setup +0.418 and +0.511 ns, hold +0.081 and +0.118 ns).
``.ci/run`` in a clean clone of the same commit passed in 9 minutes.
