Run 31: SRAM clock advance and the repair's reach
==================================================

``make THREADS=6 final-chan`` on the partition at 6.667 ns, from the working
tree that became commit 887a5f4 (the clock-tree stage and the repair hook),
then ``signoff run --only slack,electrical,clocks``. Two changes against
run 30b went into the one run, because both answered causes that run 30
showed:

- The clock-tree stage clocks each SRAM clock pin early with a buffer of its
  own on a higher tree net (``flow/macro_skew.tcl``), by half the gap between
  the read slack and the slack of the paths into the port, at most 0.6 ns.
- Setup repair carries on to every endpoint within reach when the worst one
  stays missed, and runs its longer rounds (``tools/hooks/repair_options.tcl``).

.. code-block:: text

   SRAM clock advance (ns, slow corner arrivals, fast corner hold)
   pin                             read   write    hold  wanted planned    done read_after
   u_mem_ana.u_sram/B_CLK         0.000   2.743   1.867   0.600   0.538   0.521   0.521
   u_mem_ref.u_sram/A_CLK        -0.048   3.522   1.826   0.600   0.547   0.545   0.497
   u_mem_ref.u_sram/B_CLK        -0.021   3.772   1.788   0.600   0.563   0.551   0.530
   u_mem_syn.u_sram/A_CLK        -0.040   1.112   1.807   0.576   0.530   0.455   0.416
   u_mem_syn.u_sram/B_CLK         0.087   1.385   1.755   0.600   0.538   0.503   0.589
   u_mem_tap.u_sram/B_CLK        -0.232   2.061   1.892   0.600   0.521   0.504   0.272

The read slacks are before repair, with the flow's raised late derates. After
the tree the repair's own aim read -0.16 ns instead of -0.76 ns in run 30b,
and it no longer stopped early.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30b
     - run 31
   * - worst setup, flow's timer, routed
     - -0.117 ns
     - +0.439 ns
   * - worst hold, flow's timer, fast corner
     - +0.106 ns
     - +0.108 ns
   * - sign-off setup / hold, every mode
     - not run
     - +0.386 / +0.081 ns
   * - sign-off electrical
     - not run
     - fail, fanout

Every logic class of run 30 now reads above +0.49 ns on the flow's timer, so
the RTL keeps its schedule. Sign-off failed only on fanout:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_0_clk_trunk24053/X 10 (at most 8),
        clkbuf_1_1__f_clk_trunk24053/X 9 (at most 8)

Two SRAM clock buffers had been hung on tree nets that already drove eight
sinks. The first fix skipped a full net and went one level further, but
where that level overshot the wanted advance the pin got less: the tap read
got 0.318 ns, and the routed partition read +0.288 ns on the flow's timer
(run 31c, not signed off). The fix that stands takes the nearest net of the
same parent with room, at the same level (commit ff93c9d), and the stage
now fails where an advance is wanted and no net gives one (DR-50). Seen to
fail once: with the bound set to 0.05 ns and the setup margin to 1.0 ns on
run 30a's tree, it stops on
``u_mem_ana.u_sram/B_CLK: read at 0.574714 ns and no tree net gives an
advance``.
