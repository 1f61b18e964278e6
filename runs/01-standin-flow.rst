Run 01: first pass of the partition flow
========================================

The partition RTL was not written yet, so the flow was first run on a
stand-in netlist in ``build/`` (never committed): the four SRAMs behind the
partition's ports, registered pins and twelve 16 x 16 multiply-accumulates,
20,223 cells in all. It served to bring up the stages, not to judge the design.

What it decided:

- The scan swap cannot change a flop's master in place, because
  ``sg13g2_sdfrbpq_1`` has two pins more than ``sg13g2_dfrbpq_1``
  (``ODB-0045 Failed(termSize) to swap``). Each flop is now made anew on the
  same nets, with its name kept.
- Timing-driven global placement sizes some scan flops up, so the stitch takes
  every cell with a scan data pin, not only the swapped master. Before that
  fix, 75 flops were left out of the chains and the constraint check stopped
  the stage on their open ``SCD`` pins.
- The SRAM grid's halo must be 0: with the 10 um halo, rails beside the
  memories lost their vias to TopMetal1 (``PDN-0257``). The keep-out is made
  by the cut rows instead.
- Metal1 rails and Metal5 straps run the same way and never cross, so the core
  grid joins the rails to TopMetal1 directly and keeps Metal5 over the SRAMs.

.. code-block:: text

   worst slack max -0.023
   tns max -0.023
   worst slack min -0.664
