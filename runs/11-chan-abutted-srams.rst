Run 11: abutting SRAMs and the clock-gate enable
================================================

With the south SRAMs abutting again and nothing else changed, the flow ended
at +0.300 ns, and the whole sign-off failed on one path and one port:

.. code-block:: text

   FAIL  slack        83 of 84 items passed
         setup/func_aged/slow_1p08V_125C  -0.00988 ns, u_seq.clearing$_DFFE_PN1P_/Q
                                          to u_odly.u_cg_port.u_gate/GATE
   FAIL  electrical   36 of 37 items passed
         port_buffers  1 ports meet logic with no buffer or pad between: scan_in[1]
   PASS  drc, lvs, routing, antenna, ir, equiv, rtl

The failing end is the enable of a clock gate, which the tree clocks early,
so the path has a short capture clock. The flow timed the same path at
+0.328 ns. Taken stage by stage, sign-off's data path was 5.9% slower (5.662
against 5.346 ns from the flop's output) and its clock paths 6 to 11% slower,
which the slow corner's 12% more wire capacitance explains. The 0.25 ns setup
margin of run 10 covered this only where the path was short. The repair
stages now raise the late derates by 6% (cells 1.16, nets 1.12) and aim at
0.1 ns, and reports and timing views keep the SDC's own derates.

``scan_in[1]`` reached its chain's first flop directly. The port buffers are
placed before the chains are stitched, when the scan ports drive nothing, so
a scan port had a buffer only where a later repair happened to add one. The
stitch now puts a buffer at both ends of every chain.
