Run 18: release 1.1
===================

Release 1.1 is built from the layouts of run 17, in the same clone, now at
commit 3390904. The commits after 0f137e0 change documents, run records, the
hand-off scripts and the stamp of the patched copy, so the layouts are those
that run 17 signed off.

Release bars
------------

``signoff run --release`` on the partition and on the ECO top:

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The whole reports are ``18-imc_chan-release.txt`` and
``18-imc_top_eco-release.txt``, without the lock line, since the clone has
no lock to compare. The figures equal those of run 17.

Hand-off
--------

``make handoff`` built the hand-off folder from the ECO top and the
unchanged partition, 61 files and the file list (361 MB), every entry with
the commit 3390904:

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - bytes
   * - ``gds/``
     - 2
     - 139,140,772
   * - ``netlist/``
     - 4
     - 22,513,052
   * - ``sdc/``
     - 24
     - 2,018,420
   * - ``lef/``
     - 2
     - 238,787
   * - ``lib/``
     - 20
     - 16,878,981
   * - ``spef/``
     - 6
     - 197,285,721
   * - ``reports/``
     - 3
     - 7,429

The partition's GDS has the SHA-256 of release 1.0 (03f26bee...), and the
top's that of run 17 (54cb8333...). The read-back of the top's abstract
fails at the same three comparisons as in release 1.0, so ``make handoff``
exits non-zero at its last step:

.. code-block:: text

   func_aged  fast   output_setup  out0_i[11]            2.9730  sign-off     3.0025  FAIL
   func_aged  slow   output_setup  out0_i[11]            2.2206  sign-off     2.2077  FAIL
   shift_aged slow   output_setup  scan_out[4]          27.0900  sign-off    27.0738  FAIL
   92 passed, 3 failed

The ECO top's report names a port in 40 slack items where release 1.0's
named 46, so 95 comparisons are made against 107. The miss stands in
``signoff/pending`` with these figures.

Verdict
-------

The layouts are signed off: run 17 passed at both levels with every project
check, and the release bars pass on them. Release 1.1 is not signed off as a
whole while the read-back misses, as release 1.0 was not.
