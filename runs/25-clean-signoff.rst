Run 25: clean sign-off of the release commit
============================================

``make THREADS=8 signoff`` in a fresh clone of the release commit 5302caf,
with an empty ``build/`` and the figures recorded in run 24, took 48 minutes.
It rebuilt both levels, whose DEFs equal run 23's byte for byte, and gave:

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

Every project check of the target passed: scan shift (0 wrong bits), the
trunk report (0 segments off the rule at both levels), the reset crossings,
flat timing, the measured figures, the four-state reset simulation, the
supply feed and the proof of the partition's final netlist against the RTL.
The figures equal run 23's.

The floorplan checks, which CI runs on the partition and which are not part
of ``make signoff``, were run on the same build. The partition's passed,
with 368 spare cells (1.04%). The top's failed one rule:

.. code-block:: text

   pass: spare cells 80, 0.88% of 9134 cells (at least 0.8%)
   pass: die aspect 1.40:1 (1.3 to 1.5)
   FAIL: utilization 0.632 against 0.56 (-0.03 to +0.07 for repair buffers)

The top column is sized at 56% of the top's cell area at the floorplan, and
global placement adds the buffers of 410 ports, the scan port buffers and the
tie cells in a column 147.2 um wide. The miss of 0.002 stands in the pending
list; a wider column was not tried, because it moves the released top.
