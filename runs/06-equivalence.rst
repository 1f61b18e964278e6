Run 06: equivalence of the placed partition
===========================================

The equivalence job compares the netlist of the globally placed partition,
with its scan outputs taken off and ``scan_en`` and ``test_mode`` held at 0,
with the RTL. Its first run ended with no answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, which may be rst_n=0

The job now holds ``rst_n`` at 0 for two clocks before the comparison and gives
the synthesis stages as hints. The same netlist then passed in 33 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free,
   assuming inputs held at constants: scan_en=0, test_mode=0; the run starts
   from a reset, 2 ticks of clk: rst_n=0; ... boxes, compared at their pins
   alone: 4

The four SRAMs are compared at their pins only.
