Run 52: the portrait floorplan of release 6.0
============================================

The first layouts of the portrait outline, from 83c40ec to d46ca1d, each
built with the flow's own scripts at 8 threads (4 for the trial folders).
The partition was judged at placement and global route, the top first on
views written from the placed partition (an abstract and timing models at
ideal clocks, so its timing is only a guide), then on the routed
partition's views. Every figure is the layout flow's own timer: ``WNS`` at
global route carries the flow's aim derates (late cells 1.16, nets 1.12),
and the final reports are ``func_aged`` with the SDC's derates, setup at
the slow corner and hold at the fast one. Sign-off of the chosen layouts is
run 53.

Partition
---------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - placement WNS
     - global route WNS / hold
     - final report setup / hold
   * - 83c40ec
     - 191 rows, reference and tap memories side by side mid-south
     - +0.027
     - +0.17 / +0.10
     - not built
   * - 29cb827
     - the pair in the south-east corner, budgets 4.3 ns (``rx_valid``) and
       13.0 ns (shift), one trunk repeater
     - 
     - +0.20 / +0.10
     - +0.531 / +0.205
   * - 157a0c1
     - ``rx_valid`` within 20 um of mid-height
     - 
     - 
     - +0.610 / +0.274

The first candidate left ``u_mem_ref``'s read data 766 um on average from
its registers, because the canceller landed in the east half. In the south-
east corner it is 391 um, and ``u_mem_tap``'s 107 um (the specification's
release 6.0 section, macros). Detailed routing ended with no violation in
each build. Sign-off of 29cb827's partition passed every check but
``record`` (34.83 mW against 5.1's recorded 35.68 mW, cell area 646,310
against 659,550 um2, wire 1.977e6 against 2.199e6 um).

Top on the placed partition's views
-----------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - mid-height fence
     - first placement density
     - global route
   * - E0
     - bank registers read by ``clk`` only (99, 147 um tall)
     - 0.66
     - not run; ``ifd`` placed at y = 480 um and ``frame_ctrl`` at 661 um,
       1 mm south of the fence
   * - A
     - ``ifd``, ``frame_ctrl``, the 59 registers that launch into partition
       inputs and the bank registers, at 0.6 and at 0.45
     - 0.66
     - overflow: 1,154 to 1,160 nets across 892 to 960 vertical tracks at
       mid-height, up to 288%
   * - B, V2
     - the same at 0.75
     - 0.66, 0.58
     - overflow
   * - C
     - the same, global-route adjustments 0.3, 0.3 and 0.1
     - 0.66
     - overflow (285%)
   * - E
     - the same, over the gap and the column
     - 0.66
     - overflow
   * - D
     - launching and bank registers only (158 cells, 257 um tall)
     - 0.66
     - passes, WNS -0.47; ``ifd`` at y = 408 um
   * - none
     - no fence
     - 0.66
     - passes, WNS -0.62; ``ifd`` and ``frame_ctrl`` near the north end
   * - G
     - the full fence at 0.45
     - 0.58
     - passes, WNS -0.54
   * - V1
     - the full fence at 0.6
     - 0.58
     - overflow

The top column is 112 um wide and 3 mm long, so its only vertical tracks are
those of the column, the gap and the strip beside the partitions: Metal2,
Metal4 and TopMetal1, about 900 tracks once adjusted. Gathering ``ifd``,
``frame_ctrl`` and the launching registers at mid-height doubles the nets
that cross the middle of the column (705 against 334 at y = 1,000 um,
counted on the placed trials). At the placer's density of 0.66 these
packed the fence's neighbourhood and global routing overflowed. At 0.58, the
column's own utilization at the first placement (the placer raises any
lower target to it), the top logic spreads evenly and the route passes with
the fence at 0.45. Denser fences overflowed at either density. Left to
itself the placer puts ``ifd`` and ``frame_ctrl`` at either end of the column
(release 5.1 had them at y = 406 and 504 um of a 2,113 um die, not at
mid-height as the plan had assumed).

Top on the routed partition's views
-----------------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - global route WNS / hold
     - final report setup / hold
     - worst path
   * - 0c88404 and the trial G settings
     - fence at 0.45, density 0.58, bus pins over the gap
     - -0.58 / +0.09
     - -0.012 / +0.104
     - ``u_rst_sync_clk.stage[1]`` to ``u_chan0/rst_n``
   * - 2c4c89e
     - both reset synchronizers in the fence
     - -0.54 / +0.09
     - +0.183 / not kept
     - ``u_ifd.pair_sum[0][0]`` to ``u_ifd.total[29]``
   * - 157a0c1
     - the partition's mid-height ``rx_valid``, the crossing allowance in
       the flow's SDC
     - -0.29 / -0.01
     - +0.325 / -0.113
     - hold: ``u_coef_bank.g_coef[12].g_byte[1].value[2]`` to the scan
       input of ``g_coef[6].g_byte[1].value[2]``
   * - trial T4
     - clock gates moved to their registers (129 moved)
     - 
     - trunk stage stopped
     - ``clk`` root wire off the trunk rule at the pin
   * - trial T5
     - routed repair at max and min RC
     - -0.25 / +0.02
     - +0.590 / +0.106 at detailed route, trunk stage stopped
     - the same root wire
   * - d46ca1d
     - the routed repair at max and min RC, clock pins between rails
     - -0.29 / +0.09
     - +0.297 / +0.122
     - ``ifd``'s sum

The synchronized ``clk`` reset leaves ``u_rst_sync_clk`` for all four
partitions. With the synchronizer at the south end, beside the ``rst_n``
pin, its clock arrived 2.42 ns after the pin and its output ran 2.7 mm to
partition 0, 12 ps short of the partition's 2.2 ns budget. Both
synchronizers joined the fence, and the pin's wire to the first stage has
its own 5 ns bound.

The hold miss of 157a0c1 was inside the bus domain. The gated clock of one
coefficient byte reached its flops through a leaf whose wire ran 950 um
from the gate's tree, so two neighbouring flops of the scan chain were
clocked 0.42 ns apart. The top's routed repair ran on nominal wires only
and did not see it. Moving every clock gate to the centre of its registers
(trial T4) left the byte's flops spread as before, since the placer gives
no weight to gated clock nets, so it was not kept. Running the routed repair
at sign-off's max and min RC, as the partition does, closed the miss.

Trials T4 and T5 both stopped in the trunk stage. The ``clk`` pin had come
to rest at y = 1,500.24 um, 0.42 um below a Metal1 rail whose via stack to
the TopMetal1 strap at x = 2,089.08 um, 18 um inside the edge, fills
Metal5 on that row. The root wire left the pin on Metal4 at default width
and three to six rounds of clearing did not move it. The clock pins now
stand midway between two rails, and the first round of repair clears the
root.

Not run
-------

The trials' folders were judged by the flow's timer only. None of them was
signed off, and the global-route overflow of the failed fences was not
mapped beyond the router's own summary.
