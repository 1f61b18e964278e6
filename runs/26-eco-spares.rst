Run 26: ECO 2, the metal-only change from the spares
====================================================

The release 2.1 patch is built into the routed release 2.0 top from its
spare cells by the stage ``10_spare`` (``make eco-top``). The development
runs below were made in the working folder with 8 threads on the release
2.0 databases as make rebuilds them, at the commits named. The rebuilt top's
GDS equals the fingerprint of run 25's (``make start-check``: 1,341 lines,
0 differ). Run 27 is the clean ``make signoff`` of the result.

Cone comparison
---------------

The patched synthesis has 6,890 cells against 6,873. Of the 9,838 compared
points exactly four differ, the four register inputs that the patch changes:

.. code-block:: text

   cones: 9838 points
   cone check: 4 of the compared points differ
   u_axil_regs.read_hold[0]   D
   u_axil_regs.read_hold[1]   D
   u_frame_ctrl.sat_q         D
   u_frame_ctrl.tap_clr       D

Each cone was written by hand as a small function of nets that the release
layout already has, and checked against the netlists before the map was
written (the specification's ECO section gives the functions).

First map (commit a47aab9)
--------------------------

The first map built the ``SAT`` cone in group 1 with channel 2's flag taken
straight from partition 2's pin, and the ``tap_clr`` cone in group 4 from
``cfg_en``'s own flop and from ``CANC_EN`` through the ``buf_2`` of groups 1
and 2. The stage routed in under 3 s and timing was clean, but sign-off
failed:

.. code-block:: text

   FAIL  electrical   21 of 37 items passed
     fail slew/func/slow_1p08V_125C: 10 pins over; worst spare_4_inv_1_0/A 2.156 ns (at most 0.8)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_ctrl.cfg_en/Q 324 fF (at most 300)
   FAIL  goals        8 of 9 items passed
     fail cells_removed: 2 (at most 0)

- The ``cfg_en`` net had been a short local net. The branch to group 4 added
  about 1.5 mm to it, which its ``sdfrbpq_1`` cannot drive. Partition 2's
  ``sts_sat`` pin driver reached 0.854 ns of slew on the 430 um to group 1.
- The stage had taken each start net that was left with its driver alone off
  that driver. The two tie cells whose nets lost every load then had no
  connection at all and dropped out of the netlist that sign-off reads,
  which counts as removed.
- ``make eq-eco`` stayed INCONCLUSIVE (unmatched registers): the five unused
  spare flops have no partner in the patched synthesis.

Fixes (commit 6ea0baa)
----------------------

- The resume condition ``~(CANC_EN & ~cfg_en)`` is formed in group 1 from
  ``CANC_EN`` and the existing inverted copy of ``cfg_en`` (``rebuffer1805``)
  and crosses the column as one signal. Group 4 inverts it and combines it
  with the load multiplexer's input in a ``nor2``.
- The old OR of the four flags takes channel 2's flag on all its inputs and
  buffers it towards group 1.
- Start nets keep their drivers and lose only their wires.
- The equivalence proof bypasses the unused spare flops in its compared copy
  (``eco/eq_spares.py``), which is exact with ``scan_en`` held at 0.

With these, ``signoff run --only electrical,frozen,goals,timing,equiv``
passed every item (37 of 37 electrical, ``cells_removed`` 0), and ``make
eq-eco`` proved the netlist EQUIVALENT register by register.

Spares used
-----------

From ``build/imc_top_eco/eco_changes.tsv``:

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - function
     - output net
   * - ``spare_1_a22oi_1_0``
     - 1
     - no saturation on channels 0 and 1
     - ``eco_sat_none_01``
   * - ``spare_1_nand2_1_0``
     - 1
     - no saturation on channel 3
     - ``eco_sat_none_3``
   * - ``spare_1_inv_1_0``
     - 1
     - saturation on channel 3
     - ``eco_sat_hit_3``
   * - ``spare_1_a21oi_1_0``
     - 1
     - no saturation on channels 2 and 3
     - ``eco_sat_none_23``
   * - ``spare_1_nand2_1_1``
     - 1
     - ``sat_q`` input
     - ``eco_sat_any``
   * - ``spare_1_nand2_1_2``
     - 1
     - no ``ID`` load
     - ``eco_id_keep``
   * - ``spare_1_nand2_1_3``
     - 1
     - ``read_hold[1]`` input
     - ``eco_read_bit_1``
   * - ``spare_1_inv_1_1``
     - 1
     - ``ID`` load
     - ``eco_id_load``
   * - ``spare_1_nor2_1_0``
     - 1
     - ``read_hold[0]`` input
     - ``eco_read_bit_0``
   * - ``spare_1_nand2_1_4``
     - 1
     - no resume
     - ``eco_resume_low_0``
   * - ``spare_1_buf_2_0``
     - 1
     - first leg, 772 um
     - ``eco_resume_low_1``
   * - ``spare_2_buf_2_0``
     - 2
     - second leg, 781 um
     - ``eco_resume_low_2``
   * - ``spare_4_inv_1_0``
     - 4
     - resume
     - ``eco_resume``
   * - ``spare_4_nor2_1_0``
     - 4
     - new input of the ``tap_clr`` load multiplexer
     - ``eco_tap_keep``

Start cells reconnected: ``_09685_`` (the old OR, inputs A, B and D moved to
channel 2's flag) and ``_09691_`` (input A1 moved to ``eco_tap_keep``). 66
spares stay unused, all five flops among them.

Wiring
------

The stage touched 44 nets (the 14 new ones, the start nets that gained or
lost pins, and 11 spare tie nets) and the detailed router moved 40 more
beside them, 84 in all, the figure that sign-off's ``frozen`` check gives as
``nets_rerouted``. The moved neighbours include one clock net, the gated
``bus_clk`` leaf ``clknet_0__00384_``; no trunk net changed. The 40
neighbours are ``_00261_``, ``_00754_``, ``_00965_``, ``_01021_``,
``_02186_``, ``_02414_``, ``_02666_``, ``_02923_``, ``_03175_``,
``_03176_``, ``_03242_``, ``_03273_``, ``clknet_0__00384_``, ``net1338``,
``net151``, ``net2025``, ``net2452``, ``net2844``, ``net3500``, ``net3882``,
``net3900``, ``net3929``, ``net4015``, ``net4069``, ``net4177``,
``net4271``, ``net4428``, ``net4575``, ``net4676``, ``net4725``,
``net4998``, ``net5016``, ``net5132``, ``net5431``,
``u_coef_bank.g_coef[28].g_byte[0].value[7]_q``,
``u_coef_bank.g_coef[34].g_byte[1].value[5]_q``,
``u_coef_bank.g_coef[41].g_byte[0].value[7]_q``,
``u_coef_bank.g_coef[5].g_byte[0].value[3]_q``,
``u_coef_bank.syn_prefetch[4][10]_q``, ``u_out_align.i_stage[2][21]_q``.

The total wire length grew by 3,616.6 um, of which the two legs across the
column are 1,553.5 um. ``make mask-diff`` on the final map (the same in run
27 and in the hand-off of run 28) finds 11 changed layers, Metal1 to
TopMetal1 and Via1 to TopVia1, all in the top's own cell, and no change in
any other layer, cell or instance:

.. code-block:: text

   differs  8/0    Metal1.drawing     imc_top 223
   differs  10/0   Metal2.drawing     imc_top 961
   differs  19/0   Via1.drawing       imc_top 117
   differs  29/0   Via2.drawing       imc_top 344
   differs  30/0   Metal3.drawing     imc_top 795
   differs  49/0   Via3.drawing       imc_top 131
   differs  50/0   Metal4.drawing     imc_top 326
   differs  66/0   Via4.drawing       imc_top 60
   differs  67/0   Metal5.drawing     imc_top 100
   differs  125/0  TopVia1.drawing    imc_top 2
   differs  126/0  TopMetal1.drawing  imc_top 3

Timing of the changed endpoints
-------------------------------

The flow's timer on extracted wires (``func`` and ``func_aged``, the SDC's
own derates), slack in ns:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup slow, ``func`` / ``func_aged``
     - hold fast, ``func`` / ``func_aged``
   * - ``u_frame_ctrl.sat_q/D``
     - 4.012 / 3.832
     - 0.291 / 0.255
   * - ``u_frame_ctrl.tap_clr/D``
     - 2.444 / 2.244
     - 0.278 / 0.278
   * - ``u_axil_regs.read_hold[0]/D``
     - 4.397 / 4.229
     - 0.464 / 0.464
   * - ``u_axil_regs.read_hold[1]/D``
     - 4.551 / 4.389
     - 0.451 / 0.451

The worst path of the top is unchanged (``func_aged`` +0.676 ns in the
stage's report, +0.679 ns at sign-off). The sign-off figures of the whole
top, before and after, are in run 27.

Not checked here
----------------

The full sign-off, the project checks and the hand-off of the ECO top are
runs 27 and 28. The layout keeps no metal fill, so none was redone.
