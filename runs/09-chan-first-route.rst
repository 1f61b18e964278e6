Run 09: the partition's first route and sign-off
================================================

The partition went from placement to GDS for the first time, through the new
stages: clock tree with the trunk spine, global route with repair, detailed
route with repair on extracted wires, fill, and the GDS merge. The router
ended with no violation and global routing with no overflow. The whole
sign-off failed on two checks:

.. code-block:: text

   FAIL  electrical   24 of 37 items passed
         slew/func/slow_1p08V_125C  42 pins over; worst rebuffer7352/A 2.495 ns (at most 0.8)
         port_buffers  3 ports meet logic with no buffer or pad between: rst_n, scan_out[3], sts_ready
   FAIL  record       runs/signoff.csv has no row for imc_chan
   PASS  slack        84 of 84 items passed
   PASS  drc, lvs, routing, antenna, ir, equiv, rtl

The slow nets were tie nets. Flops without a reset had their ``RESET_B`` tied
high through one tie cell per port, and timing-driven global placement had
already buffered these nets across the partition (``rebuffer7352`` is 1.6 mm
from its ``sg13g2_buf_1`` driver). The flow's timer does not check slew on a
constant net, so no repair saw them. Now every tied pin gets its own tie
cell before the first placement (3,213 ties), and no tie drives a buffer.

Three ports reached logic directly. Every switching port now gets a buffer
before the first placement.

Timing passed at every mode and corner, but sign-off read the routed setup
slack 0.18 ns below the flow's own figure (+0.146 against +0.323 in
``func_aged`` at the slow corner). Sign-off extracts the slow corner with 12%
more capacitance, so the repairs now aim 0.25 ns above zero.

The trunk nets kept their double-width rule, but 3.9 mm of their 77 mm of
wire lay on Metal1 to Metal3 and 0.16 mm on TopMetal1. The global route's
clock layer range alone did not hold the detailed router and the post-route
repair, so the trunk nets now carry their layer range through both routers,
and the repair no longer promotes late nets to faster layers.
