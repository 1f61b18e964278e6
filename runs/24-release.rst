Run 24: release 2.0
===================

Release 2.0 is built from the layouts of run 23, in the same clone. Sign-off
refuses to record figures in a release run, so the new figures were recorded
first, with ``signoff run --record`` on each level (both SIGNOFF PASS, the
record check not applicable while recording), and ``runs/signoff.csv`` was
committed as 5302caf. The commits after aab251a change documents, run
records, the pending list, the record and a make variable that is no input of
any stage, so the layouts are those that run 23 built.

Release bars
------------

``signoff run --release`` on the partition and the top, with the lock:

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed with 16 and 17 figures within their tolerance. The
whole reports are ``24-imc_chan-release.txt`` and ``24-imc_top-release.txt``.

Hand-off
--------

``make handoff`` at 5302caf built the hand-off folder from both final
layouts and the release run's reports, 65 files and the file list (320 MB),
in 16 minutes. The read-back of the top's abstract passed 96 comparisons and
missed 3 (the hand-off document), so the target ends with an error at its
last step, as in releases 1.0 and 1.1:

.. code-block:: text

   func_aged  fast   output_setup  out0_valid            2.8385  sign-off     2.8735  FAIL
   func_aged  slow   output_setup  out0_valid            1.7727  sign-off     1.7610  FAIL
   shift_aged slow   output_setup  scan_out[0]          27.3580  sign-off    27.3445  FAIL
   96 passed, 3 failed

These stay in the pending list, with the missed area target (run 20).

A second clean ``make signoff`` at 5302caf, with the recorded figures, is
run 25.
