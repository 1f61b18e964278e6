Run 22: layouts of the smaller outlines
=======================================

The frozen release 2.0 RTL (commit f87ac3c and the flow changes after it) was
laid out in the working folder with 8 threads, first without and then with
the register names and spare cells of run 21. These runs decided three flow
changes. Timing below is the flow's own report at the slow corner in
``func_aged`` (setup) and the fast corner in ``func_aged`` (hold).

Partition at the new aspect
---------------------------

The partition's core is now 5.6 times as wide as high. With the FFT and the
canceller changes it measured 563,388 um2 of cells with scan flops at the
floorplan (before the single tap set) and placed at +0.400 ns, and its final
layout met +0.547 ns setup and +0.108 ns hold, with every trunk wire on the
rule. The area of the frozen RTL is 538,115 um2, core 2,834.40 x 506.52 um.

Top clock pins
--------------

The first two tops on the smaller partition stopped in the trunk stage:

.. code-block:: text

   off rule: clk 3096380 1105340 3096580 1109740
   Error: route_trunk.tcl, 44 1 trunk wires are off the trunk rule after 3 rounds

The clock pins sit between the output pins of partitions 1 and 2, and eleven
port buffers of those outputs and the ``bus_clk`` delay chain stood within
20 um of them. The root nets left the Metal3 pins along the die edge at
default width. A hard blockage of 25 um in front of the pins alone did not
help: both ``clk`` and ``bus_clk`` then kept a wire off the rule after three
rounds. Placing both clock pins on Metal5, the trunk's own layer, with the
blockage kept, lets the root nets leave at the trunk rule. The next top
needed one repair round (one wire off the rule, none after the second).

Partition trunk position
------------------------

With the spare cells in (run 21), one 12 um tree net of the partition stayed
at single width after the trunk repair. Reading the trunk script showed that
it took the x field of the clock pin's location as its height (the location's
first field is a flag), so the trunk buffers had stood at the north edge of
the core rather than at the pin's height, as the floorplan section requires.
The scan port buffers had the same fault. With both read correctly, the spare
cells' keep-out along the trunk and the trunk itself coincide, and the trunk
repair found no wire off the rule in its first round.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - trunk wires off the rule
     - die (um)
   * - ``imc_chan``, release 1.1 (run 17)
     - +0.409
     - +0.092
     - 0
     - 2,959.20 x 551.88
   * - ``imc_chan``, release 2.0
     - +0.499
     - +0.108
     - 0 after round 1
     - 2,844.00 x 514.08
   * - ``imc_top``, release 1.1 ECO (run 17)
     - +0.581
     - +0.139
     - 0
     - 3,176.16 x 2,351.16
   * - ``imc_top``, release 2.0
     - +0.676
     - +0.130
     - 0 after round 2
     - 3,071.52 x 2,199.96 (1.40:1)

The release 1.1 figures are sign-off's; the release 2.0 figures of this run
are the flow's, and sign-off's follow in the clean run.
