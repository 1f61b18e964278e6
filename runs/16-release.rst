Run 16: release 1.0
===================

The release is built from the layouts of run 15c, in the same clone, now at
commit a9d68dd. The commits after 6651150 change documents, run records and
hand-off scripts only, so the layouts are those that run 15c signed off.

Release bars
------------

``signoff run --release`` on both levels:

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The whole reports are ``16-imc_chan-release.txt`` and
``16-imc_top-release.txt``. The figures equal those of run 15c.

Hand-off
--------

``make handoff`` built the hand-off folder, 61 files and the file list
(358 MB), every entry with the commit a9d68dd:

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - bytes
   * - ``gds/``
     - 2
     - 138,241,582
   * - ``netlist/``
     - 4
     - 22,419,002
   * - ``sdc/``
     - 24
     - 2,018,464
   * - ``lef/``
     - 2
     - 238,787
   * - ``lib/``
     - 20
     - 16,884,074
   * - ``spef/``
     - 6
     - 194,770,743
   * - ``reports/``
     - 3
     - 7,092

The GDS files have the SHA-256 of run 15c (03f26bee... and 3409244...). The
aged timing report's figures are sign-off's and flat timing's of run 15c,
and its ten worst ``func_aged`` paths now come from sign-off's timer (the
partition's worst reads +0.4088 ns, as in its sign-off).

The read-back of the top's abstract then fails, so ``make handoff`` exits
non-zero at its last step:

.. code-block:: text

   func_aged  fast   output_setup  out0_i[11]            2.9727  sign-off     3.0024  FAIL
   func_aged  slow   output_setup  out0_i[11]            2.2210  sign-off     2.2082  FAIL
   shift_aged slow   output_setup  scan_out[4]          27.0860  sign-off    27.0695  FAIL
   104 passed, 3 failed

The cause is the timing-model writer, which folds the clock tree into the
clock-to-output arcs without its derates and gives the clock pin the whole
clock net as one load. The three attempts at it are in the hand-off
document, and the miss stands in ``signoff/pending``. Its failing cases
fail as they must: ``handoff-readback-bad`` stops on ``rx0_i[0]`` without
constraints, and ``handoff-reference-bad`` fails 3 of its 8 rows.

Verdict
-------

The layouts are signed off: run 15c passed at both levels with every project
check, and the release bars pass. Release 1.0 as a whole is not signed off,
because its hand-off has one miss, listed in ``signoff/pending``: three
read-back comparisons of the top's abstract (output setup of ``out0_i[11]``
in ``func_aged`` at both corners and of ``scan_out[4]`` in ``shift_aged`` at
the slow corner) lie 12.8 to 29.7 ps from sign-off, against 10 ps.
