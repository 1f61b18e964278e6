Run 07: partition with the clock-gated RTL
==========================================

The partition RTL in the working tree at this commit gates the clocks of its
idle register groups and holds the final canceller. Synthesis gave 41,371
cells, 4,308 of them flops, and the core shrank to 2,946.24 x 544.32 um.

.. code-block:: text

   worst slack max 0.445     u_mem_tap.u_sram -> u_nlms.g_set[0].g_group[0].tap_high[24]
   worst slack min -0.219    fast corner, ideal clocks, not yet repaired
   utilization 0.565 against 0.53
   sdc, constrained, exceptions: PASS (early sign-off on 4_gplace.def)

The equivalence job on this netlist had no answer after 34 minutes at about
3.5 cores, against 33 s for the RTL of run 06, and was stopped. The new
canceller's three-multiplier complex products are the likely cause; its
stages are given as hints, but no further setting was tried, so equivalence
of this netlist is unchecked.
