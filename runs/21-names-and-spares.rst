Run 21: register names and spare cells
======================================

Run 21 builds both levels from the RTL of commit 7ad9675 with two changes to
the flow. Synthesis output is rewritten so that every register instance bears
its RTL name, and both levels get spare cells in the global placement stage.
The baseline is the same flow at 7ad9675, built in the same session with
``make final-chan views-chan gplace-top``.

Register names
--------------

The rename script cut the tags of every register and moved the output nets
that bore the register's name to the ending ``_q``. No clash was found.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - registers renamed
     - nets renamed
   * - ``imc_chan``
     - 41,360
     - 4,276
     - 4,191
   * - ``imc_top``
     - 6,877
     - 2,079
     - 1,899

``make register-names`` passed on both netlists, and both failing cases
failed as they should:

.. code-block:: text

   register names: imc_chan: instance u_nrg.nrg_data[0]$_DFF_PN0_ keeps its tag
   register names: imc_chan: u_nrg.nrg_data[0] names net and instance

Sign-off's electrical check on the routed partition names its pins by the new
names (``u_fft16.op_a_re[1]/D``).

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - cells counted
     - grid
     - groups
     - spares, ties
     - share at ``5_place``
   * - ``imc_chan``
     - 41,513
     - 13 x 2
     - 26
     - 416, 208
     - 0.90% of 45,967
   * - ``imc_top``
     - 7,270
     - 1 x 7, 5 used
     - 5
     - 80, 40
     - 0.88% of 9,133

The partition's chains grew from 1,069 to 1,075 and 1,076 flops, and the
top's chains 16 and 17 from 1,060 and 1,019 to 1,063 and 1,021.

The first top layout placed group 2 at mid-height between the H-tree's root
and the clock pins. The ``bus_clk`` delay chain was then squeezed against its
pin, and the ``clk`` and ``bus_clk`` wires at their pins stayed off the trunk
rule. The spare grid now keeps clear of the band from the H-tree column to
the clock pins, and the group moved 26 um south.

The top's floorplan check failed on its utilization (0.278 against 0.56),
because it counted the repeater channels and strips, and it had never run on
the top before. It now takes the rows outside placement blockages and leaves
the spares out, and read 0.629 (at most 0.63). The partition read 0.578.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eq-chan`` on ``4_gplace``
     - EQUIVALENT (exit 0)
   * - ``make floorplan-check``, ``floorplan-check-top``
     - passed
   * - ``make floorplan-check-bad``
     - failed on ``spare_0_nand2_1_0/A``, as it should
   * - ``signoff run --early`` on the partition's ``4_gplace.def``
     - sdc 42/42, constrained 33/33, exceptions 3/3
   * - ``signoff run --early`` on the top's ``4_gplace.def``
     - sdc 43/43, constrained 33/33, exceptions 3/3
   * - ``signoff run --only lock,design``, partition
     - design 14/14
   * - ``signoff run --only structure,placement,electrical``, routed partition
     - 6/6, 3/3, 37/37
   * - ``signoff run --only equiv,rtl``, routed partition
     - 6/6, 7/7; 501 of 14,128 points rest on random cycles (500 in run 17)
   * - ``make scan-shift`` on both routed levels
     - SCAN SHIFT PASS, 4,310 and 19,328 bits checked, 0 wrong

Structure found no constant output, unread input or undriven pin among the
spares, placement found the fixed groups legal, and electrical found no tie
net over its limits. No ``[[allow]]`` entry was needed.

The flow's own reports on the routed partition, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - 7ad9675
     - run 21
   * - setup, ``func_aged``, slow
     - +0.412 ns
     - +0.438 ns
   * - hold, ``func_aged``, fast
     - +0.107 ns
     - +0.106 ns
   * - placed cells (sign-off)
     -
     - 51,936

The routed top of run 21 read +0.323 ns setup (slow) and +0.079 ns hold
(fast) in ``func_aged`` in the flow's reports. The baseline top was built
only to global placement, so it has no figures to compare.

Failures
--------

The trunk repair stage fails on both levels after the change, each on one
wire, and the failure stands in the pending list:

.. code-block:: text

   off rule: clknet_own19391 591740 103640 597220 103840
   off rule: clknet_own19391 597020 97340 597220 103840
   off rule: clk 3176540 1165820 3176740 1171900

In the partition the net joins two inverters of the tree 12 um apart, and the
router keeps it at default width on Metal4 and Metal5 through all three
rounds. No spare group is within 30 um, but the same renamed netlist without
spares passed the trunk stage with no wire off the rule, so the
spares change the placement and the tree enough to bring the miss. At the
top the wire is the ``clk`` pin's own, and a top built without its own spares
fails on it too, on the partition views of this run. Three repairs were tried
on the partition without success: one more site of trunk padding (another
net failed instead), other router seeds, and rerouting the clock nets near
the wire as well.

To reach the later checks, both levels were finished from a trunk stage that
reported the wire and went on. The sign-off groups above and the figures of
the routed layouts rest on that. The whole sign-off, sign-off's groups on the
routed top, the trunk report and the hand-off were not run.

Two reads of a pin's location take the second field as its height, where
the first field is a flag: the partition's trunk buffers stand near the
north edge rather than at the ``clk`` pin's height, and the scan port buffers
are placed away from their pins. Both were found here and left unchanged,
since they move the signed-off layouts.
