Run 29: clean sign-off of the release commit
============================================

``make THREADS=8 signoff`` in a fresh clone of commit 13910e9, the release
2.1 commit, with an empty ``build/``. It rebuilt the partition and the
release 2.0 top, matched the top's GDS against the released fingerprint,
built the ECO top and signed off all three levels, then ran the project
checks on the ECO top. It took 62 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS imc_top_eco: 32 passed; not applicable: rebuilt, faults
   fingerprint: 1341 lines of build/imc_top/final.gds, 0 differ from eco/release_2_0_top.fingerprint
   mask diff: 40 layers compared, 11 differ: Metal1.drawing, Metal2.drawing, Via1.drawing, ...

Every project check of the ECO top passed, with the figures of run 27: scan
shift through every chain with no wrong bit, 0 trunk segments off the rule
at both levels, the reset crossings, flat timing (across the edge +2.631 /
+0.215 ns in ``func_aged``, ``bus_clk`` to ``clk`` +0.789 / +0.263 ns), the
measured figures, the four-state reset simulation of the patched RTL, the
supply feed, both equivalence proofs and the mask comparison. The layouts
and sign-off figures equal those of runs 27 and 28, so run 28's release
bars and hand-off stand for this commit.
