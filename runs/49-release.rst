Run 49: release 5.1 layouts
===========================

The ECO layouts of run 48 (stage ``10_spare`` of both levels, built at
895cc5d from release 5.0's layouts as make rebuilds them) were signed off
with ``signoff run --record`` on ``imc_chan_eco`` and then
``imc_top_eco``, followed by ``make project-checks-eco`` and ``make
handoff`` on the same layouts. ``signoff run --release`` was run on each
level at b08cbdc, whose changes after 895cc5d touch no layout input.

.. code-block:: text

   SIGNOFF PASS imc_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS imc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   imc_chan_eco goals: 1.3866e+06 (at most 1.39e+06), 35.682 (at most 39),
     cells added, removed, resized, moved 0 (at most 0)
   imc_top_eco goals: 1024 (at least 1024), 1024 (at most 1024), 12 (at most 12),
     6.337e+06 (at most 6.45e+06), 147.04 (at most 165.8),
     cells added, removed, resized, moved 0 (at most 0)
   imc_chan_eco frozen: 15 of 15 items passed (base layers, placement, clock
     tree, ports, pins, pin order, outline, Via3 to TopMetal2), 15 nets rerouted
   imc_top_eco frozen: 8 nets rerouted

   --release: SIGNOFF PASS imc_chan_eco: 31 passed; not applicable: rebuilt, levels, faults
   --release: SIGNOFF PASS imc_top_eco: 32 passed; not applicable: rebuilt, faults

.. list-table:: Release 5.1 against release 5.0 (run 46)
   :header-rows: 1

   * - figure
     - release 5.0
     - release 5.1
   * - partition power: total, clock, registers, logic, SRAMs
     - 35.68 mW: 3.85, 11.44, 14.69, 5.70
     - 35.68 mW: 3.85, 11.44, 14.69, 5.70
   * - block power, top's own cells: clock, registers, logic
     - 147.03 mW: 1.80, 1.58, 0.93
     - 147.04 mW: 1.80, 1.58, 0.93
   * - setup, ``func`` / ``func_aged``, partition
     - +0.660 / +0.418 ns
     - +0.660 / +0.418 ns
   * - setup, ``func`` / ``func_aged``, top
     - +0.756 / +0.514 ns
     - +0.753 / +0.511 ns
   * - hold, ``func`` / ``func_aged``, partition / top
     - +0.084 / +0.081, +0.128 / +0.118 ns
     - the same
   * - IR drop of each level
     - 0.052% / 0.162%
     - 0.052% / 0.162%
   * - cells after synthesis, partition / top
     - 36,668 / 6,539
     - 36,759 / 6,563 (patched synthesis)

Project checks
--------------

``make project-checks-eco`` on the ECO layouts:

.. code-block:: text

   SCAN SHIFT PASS (imc_chan, imc_top)
   segments off the trunk rule: 0 (imc_chan, imc_top)
   reset crossings: 1150 asynchronously reset sources, 0 reaching the other clock
   PASS: inside the partitions flat timing agrees with the partition sign-off
     within 10 ps, and every path across the edge and between the clocks has
     slack >= 0 in every mode and corner.
   XCHECK PASS (patched RTL, 1600 edges, 0 unknown values)
   supply feed: 54 VDD and 62 VSS feed points, equal to signoff/imc_top.feed.toml
   eq-eco-chan: EQUIVALENT; eq-eco: EQUIVALENT (register by register)
   fingerprint: 1667 lines of build/imc_chan/final.gds, 0 differ
   fingerprint: 1700 lines of build/imc_top/final.gds, 0 differ
   mask diff: 36 layers compared, 5 differ: Metal1, Metal2, Via1, Via2, Metal3 (imc_chan)
   mask diff: 40 layers compared, 5 differ: Metal1, Metal2, Via1, Via2, Metal3 (imc_top)
   TRACE PASS: 12 runs equal at every edge but for the allowed differences

The first pass of flat timing stopped with "the partition sign-off report
is not of the layout": the ECO partition's sign-off reads two DEF files,
the ECO layout and its frozen start. The comparison now takes the start
DEF (``FLAT_START``) and judges the report against the ECO layout alone.
Given the ECO layout as the start, it fails as before. The floorplan checks
of both levels read release 5.0's placed stages, which the ECO keeps.

Hand-off
--------

``make handoff`` built every view of both ECO levels (63 files and the file
list, 326 MB), with the mask lists against release 5.0:

.. code-block:: text

   mask_changes_imc_chan.txt: Metal1 32, Metal2 153, Via1 22, Via2 56, Metal3 100 shapes changed
   mask_changes_imc_top.txt:  Metal1 17, Metal2 295, Via1 10, Via2 147, Metal3 247 in imc_top,
                              and the partition's as above; every other layer the same

The read-back passed 88 of 91 comparisons. The three misses are release
5.0's: output setup of ``out0_valid`` in ``func_aged`` at the fast corner
(30.7 ps worse) and at the slow corner (13.6 ps better), and of
``scan_out[0]`` in ``shift_aged`` at the slow corner (13.1 ps better). They
stay open in ``signoff/pending``.

.. image:: img/49-imc_top_eco_final.png
   :width: 60%
