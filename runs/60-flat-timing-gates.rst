Run 60: crossing margins with clock-gate enables
================================================

Flat timing now ends its groups at every timing check inside the chip, the
enables of the integrated clock gates included (f205b3a). This run timed
release 7.0's layouts with it. Both levels were rebuilt with ``make
THREADS=8 final-chan views-chan final-top`` at e9599d3; their layouts equal
run 56's (partition GDS c4f7ad02b1ee9ed2..., final DEF d4acada509b0e72f...,
the digests that the partition's sign-off report names), and the
partition's sign-off gave run 56's figures (setup +0.339 ns, hold
+0.091 ns, 47.371 mW, SIGNOFF OPEN on power). ``make flat-timing`` then ran
its 16 sessions with f205b3a's script, and the comparison passed:

.. code-block:: text

   PASS: inside the partitions flat timing agrees with the partition sign-off within 10 ps, every
     path across the edge has slack >= 0, and every path between the clocks keeps the SoC's skew
     allowance (0.270 ns late, 0.234 ns early) in every mode and corner.

The session logs count the ends: 59,353 register and SRAM pins, 557
``sg13g2_slgcp_1/GATE`` pins (103 in each partition, 145 in the top), 688
antenna diodes and 6 multiplexer inputs in ``func_aged``; in the shift
modes also 44 inputs of combinational cells on which the timer infers
clock-gating checks.

Crossing margins, worst over ``func`` and ``func_aged``:

.. list-table::
   :header-rows: 1

   * - paths
     - allowance taken from it
     - margin
     - worst path
   * - ``bus_clk`` to ``clk``, setup, slow corner
     - late, 0.270 ns
     - 0.889 ns
     - ``u_axil_regs.ch_mask[3]`` to ``u_ifd.pair_sum[1][31]``
   * - ``clk`` to ``bus_clk``, hold, fast corner
     - late, 0.270 ns
     - 0.533 ns
     - ``u_frame_ctrl.events[3]`` to ``u_axil_regs.read_hold[3]``
   * - ``clk`` to ``bus_clk``, setup, slow corner
     - early, 0.234 ns
     - 2.054 ns
     - ``u_frame_ctrl.clk_live`` to ``u_axil_regs.read_hold[1]``
   * - ``bus_clk`` to ``clk``, hold, fast corner
     - early, 0.234 ns
     - 0.436 ns
     - ``u_axil_regs.bus_live`` to ``u_ifd.total[30]``

All four are set in ``func_aged`` and end at registers, so they equal the
figures of run 56. The clock-gate enables alone, timed with the same
sessions' script in ``func_aged`` (a diagnostic session, not committed:
paths from the launching clock's registers to the ``GATE`` pins among the
capturing clock's ends):

.. list-table::
   :header-rows: 1

   * - paths to ``GATE`` pins
     - slow corner, setup
     - fast corner, hold
   * - ``bus_clk`` to ``clk``
     - 1.570 ns, ``ctrl_run_q`` to ``u_coef_bank.u_cg_ana``
     - 0.607 ns, ``bus_live`` to ``u_frame_ctrl.u_cg_wait``
   * - ``clk`` to ``bus_clk``
     - none
     - none

The ``bus_clk`` gates are enabled from ``bus_clk`` registers only. The
``clk`` gate paths keep 1.30 ns (setup) and 0.37 ns (hold) more than the
allowance, and 0.68 and 0.17 ns more than the register paths that bind.

Failing case: ``make flat-gate-bad`` derates the cell that drives
``u_coef_bank.u_cg_ana``'s enable eight times over in a copy of the top's
constraints and times ``func_aged`` at the slow corner, flat and with views.
The comparison failed on one line, as it must:

.. code-block:: text

   FAIL: slack across the edge below 0, or between the clocks below the skew that the SoC is allowed:
     func_aged slow bus_clk_to_clk setup: -0.4032 ns, at least 0.270 (u_axil_regs.ctrl_run_q/Q -> u_coef_bank.u_cg_ana.u_gate/GATE)

The derated cell drives only that ``GATE`` pin (the case stops otherwise),
so no path that ends at a register passes through it, and the earlier ends
would have left the crossing figure at 0.889 ns. That earlier script was not
run on this input. ``make flat-crossing-bad`` also failed as it must.
No layout, ECO or sign-off of the top was needed.

A clean ``make THREADS=8 signoff`` of 5ae1243 in a fresh clone, with an
empty environment apart from ``PATH``, ``HOME`` (an empty folder) and
``PDK_ROOT``, took 71 minutes. It rebuilt both GDS and the partition's DEF
with the digests above, gave SIGNOFF OPEN at both levels with power the only
open goal (28 checks passed at each level), and every project check passed;
its flat timing figures equal this run's line for line.
