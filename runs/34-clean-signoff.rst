Run 34: clean sign-off of the release 3.0 commit
================================================

``make THREADS=8 signoff`` in a fresh clone of commit 1d64ee8 with an empty
``build/``, under ``env -i`` with an empty ``HOME``. It rebuilt both levels
from the RTL, signed off the partition and then the top, and ran the
project's checks on the same layouts. It took 55.5 minutes.

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=43.981 period_ns=6.667 setup_slack_ns=0.35074 hold_slack_ns=0.078798
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... power_mw=186.3 period_ns=6.667 setup_slack_ns=0.47038 hold_slack_ns=0.10756

Both runs compared their figures with ``runs/signoff.csv`` (the record of
run 33) and found them equal, and the layout pictures came out byte for byte
as committed. Every project check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - pass, both levels
   * - trunk report
     - 0 of 3,362 segments (partition, 278 nets) and 0 of 54 (top, 8 nets)
   * - reset crossings, four-state reset simulation
     - pass
   * - flat timing
     - pass; ``bus_clk`` to ``clk`` +0.470 ns setup and +0.234 ns hold in
       ``func_aged``, as in run 33
   * - measured figures, supply feed
     - pass; 58 and 59 feed points as configured
   * - ``eq-chan-final``
     - EQUIVALENT
   * - floorplan checks
     - both pass

Not part of this run: ``signoff run --release`` and ``make handoff``, which
run 33 made on the same layouts.
