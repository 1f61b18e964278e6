Run 33: release 3.0, record, release and hand-off
==================================================

``make THREADS=8 final-chan views-chan final-top pictures`` with the flow of
commit 9077c4c (the leaf buffers left without load removed, and the trunk
repair's corridor from a port), then ``signoff run --record`` on the
partition and the top, ``make project-checks``, ``signoff run --release`` on
both levels and ``make handoff``, all on the same layouts.

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=43.981 period_ns=6.667 setup_slack_ns=0.35074 hold_slack_ns=0.078798
   SIGNOFF PASS imc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=186.3 period_ns=6.667 setup_slack_ns=0.47038 hold_slack_ns=0.10756

The top's trunk stage needed its new second round. The port net ``clk`` left
its Metal5 pin on a default-width Metal4 wire for 8 um along the east edge,
and clearing the signal wires within 2 um of that wire changed nothing. The
second round cleared the corridor from the pin to the trunk's first cells
(353 nets routed again), and the third found no wire off the rule. Built with
6 threads the top went the same way, so the miss came from the new
partition views, not from the thread count.

.. list-table:: Project checks on the release layouts
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - pass; the partition's chains 959, 959, 959 and 960 flops
   * - trunk report
     - 0 of 3,362 segments of the partition's 278 trunk nets and 0 of 54 of
       the top's 8 off the rule
   * - reset crossings, four-state reset simulation
     - pass; 1,600 edges after reset with 0 unknown values
   * - flat timing
     - pass; inside the partitions equal to their sign-off within 0.1 ps,
       across the edge +2.165 / +0.218 ns, ``bus_clk`` to ``clk``
       +0.470 / +0.234 ns and ``clk`` to ``bus_clk`` +2.579 / +0.270 ns
       (``func_aged`` setup at slow / hold at fast)
   * - measured figures
     - SRAM clock pins 1.068 to 1.646 ns and registers 1.581 to 1.749 ns at
       the slow corner in the partition (the advanced read pins at the low
       end); top registers of ``clk`` 2.008 to 2.114 ns, of ``bus_clk``
       1.936 to 2.016 ns
   * - supply feed
     - 58 and 59 feed points as configured
   * - ``eq-chan-final``
     - EQUIVALENT
   * - floorplan checks
     - partition 0.597 against 0.50 to 0.60, top 0.597 against 0.53 to 0.63,
       every other rule passing

The partition's floorplan check reads its utilization at placement, after
the placement repair, and 0.597 is within 0.003 of its upper bound. The
starting utilization of release 2.0's core is 54.0%; the rest is the
repair's buffers and the spare cells' ties.

Then the release bars on the same layouts:

.. code-block:: text

   SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` built every view (62 files and the file list, 326 MB) and
stopped on its read-back, as in every release. 103 of 108 comparisons of
the top's abstract agree with sign-off within 10 ps; the five that do not:

.. code-block:: text

   func       fast   setup         chirp_start           2.6178  sign-off     2.6026  FAIL
   func       typ    setup         chirp_start           2.3515  sign-off     2.3353  FAIL
   func_aged  fast   setup         chirp_start           2.5867  sign-off     2.5715  FAIL
   func_aged  fast   output_setup  out0_valid            2.2792  sign-off     2.3062  FAIL
   shift_aged slow   output_setup  scan_out[0]          27.0220  sign-off    27.0068  FAIL

``out0_valid`` and ``scan_out[0]`` are the misses of every release.
``chirp_start``'s input arc joins them: its register's clock insertion is
folded into the arc without the derates, as the output arcs' is. The
pending row gives the figures.
