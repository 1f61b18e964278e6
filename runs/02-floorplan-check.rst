Run 02: the floorplan check
===========================

The floorplan check was first run on the stand-in partition after global
placement, and failed twice on the placement itself:

.. code-block:: text

   FAIL: no cell within 10.0 um of a macro (316 found)
   FAIL: every scan flop enabled by scan_en (1740 not)

The global placer does not look at the cut rows, and spread 245 cell centres
into the SRAM keep-outs. A hard placement blockage now covers each keep-out,
but global placement still ends at 10% density overflow and left 330 centres
there, so the check reads the legalized placement (``5_place``), where there
are none. The second failure was the check's own: the placer had buffered
``scan_en`` with inverter pairs, and the check now follows them and counts
their parity.

On a bad input, the floorplan database before the stitch, it fails as it
must:

.. code-block:: text

   FAIL: chain 0: 0 flops, ends at ''
   FAIL: every scan flop on a chain (1740 left out)
   FAIL: supply grid tops out on TopMetal1 (level 0)
   Error: floorplan_check.tcl, 247 6 floorplan rules failed

On the placed partition of run 04 every rule passes, with a utilization of
0.562 against 0.53 after repair buffers.
