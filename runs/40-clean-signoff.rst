Run 40: clean sign-off of the release 4.0 commit
================================================

``make THREADS=8 signoff`` in a fresh clone of commit fc3ff16 with an empty
``build/``, under ``env -i`` with an empty ``HOME``. It rebuilt both levels
from the RTL, signed off the partition and then the top, and ran the
project's checks on the same layouts. It took 53.2 minutes, beside the
release runs of run 39 on the same machine.

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels met their power goals (34.14 and 141.26 mW against 39.0 and
165.8 mW), and both runs compared their figures with ``runs/signoff.csv``
(the record of run 39) and found them equal. The final DEF of each level is
byte for byte run 39's, and the layout pictures came out as committed. Every
project check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - pass, both levels
   * - trunk report
     - 0 segments off the trunk rule at both levels
   * - reset crossings, four-state reset simulation
     - pass
   * - flat timing
     - pass
   * - measured figures, supply feed
     - pass; 58 and 59 feed points as configured
   * - ``eq-chan-final``
     - EQUIVALENT
   * - floorplan checks
     - pass, 0.599 and 0.598
   * - trace against release 3.0
     - 12 runs equal at every edge

Not part of this run: ``signoff run --release`` and ``make handoff``, which
run 39 made on the same layouts.
