Run 04: setup repair at placement
=================================

With ``repair_timing -setup`` after ``repair_design`` in the placement stage,
and no other change:

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - worst setup slack, slow, ``func_aged``
     - -0.396 ns
     - +0.242 ns
   * - total negative slack
     - -14.101 ns
     - 0.000 ns
   * - utilization over the rows
     - 0.561
     - 0.562

The partition's RTL had changed a little between the two runs (49,418 cells).
Hold is still with ideal clocks and unrepaired, and waits for the clock tree.
The timing views for the top were written from this placement, one corner a
session, with the clock taken as ideal, so figures that rest on them are
estimates.
