Run 48: ECO 3 from the spare cells of both levels
=================================================

The release 5.1 change was built on release 5.0's routed partition and top
as make rebuilds them from the locked scripts. Both rebuilt GDS files match
the fingerprints of the released ones (1,667 and 1,700 lines, none differ).
The runs below were made in the working folder with 3 to 8 threads between
commits 07f22a5 and 895cc5d. Each decided something about the stage
``10_spare`` or its map.

Cone comparison
---------------

.. code-block:: text

   imc_chan: cones: 18722 points, cone check: 4 of the compared points differ
     u_nlms.sft_upd_en D, u_nlms.upd_skip CLK, D, RESET_B
   imc_top:  cones: 10006 points, cone check: 1 of the compared points differs
     u_axil_regs.read_hold[0] D

The three points of ``upd_skip`` are those of the new register, which the
spare flop ``spare_18_sdfrbpq_1_0`` stands for. Its clock leaf
(``clknet_leaf_34_clk_trunk17987``) and reset net (``net10151``) are those
of ``u_nlms.e_valid``, 8 um away.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - map and route
     - result
   * - 1
     - ``upd_skip`` from the outputs of ``e_valid`` and ``sat`` (the RTL's
       first form); held nets under ``dont_touch``, touched nets limited to
       Metal2 and Metal3
     - fails: the router rebuilt ``e_valid_q`` and ``sat_q`` whole, whose
       wires reach Metal4 and Metal5, and moved two held nets, one of them
       on Metal4 (``u_nlms.sft_valid_q``). The top's map on the decode net
       ``net2383`` (wire up to TopMetal1) moved 29 held nets.
   * - 2
     - the next-state nets of ``e_valid`` and ``sat`` (Metal1 to Metal3
       only), the top's decode at its AND gate ``_05944_`` with group 2's
       ``buf_2``; RTL loads ``upd_skip`` at ``acc_done``
     - fails: ``dont_touch`` still lets the router move held wires (2 nets in
       the partition, 29 in the top)
   * - 3
     - every other signal net made special while the touched nets route
     - fails with DRT-0073: no access point for ``spare_18_inv_1_1/A`` and
       ``spare_1_inv_1_0/A``, which held metal closes in
   * - 4
     - a spare ``nand2_1`` with both inputs joined as the partition's second
       inverter, ``spare_1_inv_1_1`` in the top
     - passes at both levels (below)

Attempt 4 is the committed map. In the stage log:

.. code-block:: text

   imc_chan: eco: 19 connections, 7 spare cells used, 15 nets touched
             eco: 46534 nets held, 15 routed on Metal2-Metal3
             eco: 15 nets rerouted, 0 of them trunk nets, 331.1 um of wire added
             eco: layers and vias of the rerouted wires: Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   imc_top:  eco: 8 connections, 3 spare cells used, 8 nets touched
             eco: 11660 nets held, 8 routed on Metal2-Metal3
             eco: 8 nets rerouted, 0 of them trunk nets, 1409.9 um of wire added

The router's DRC and the final checks found no fault at either level
(``check_wiring: 0 faults``, empty DRC reports). The longest new net is the
top's ``eco_id_read`` at 880 um.

Slack of the changed endpoints
------------------------------

The layout flow's own timer in ``func_aged``, setup at the slow corner and
hold at the fast corner (ns), release 5.0 against the ECO layouts:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_nlms.sat`` D
     - 1.184
     - 1.055
     - 0.207
     - 0.248
   * - ``u_nlms.e_valid`` D
     - 2.764
     - 2.638
     - 0.662
     - 0.702
   * - ``u_nlms.sft_upd_en`` D
     - 3.238
     - 2.429
     - 0.210
     - 0.215
   * - ``upd_skip`` (``spare_18_sdfrbpq_1_0`` D)
     - untimed (tied)
     - 0.875
     - untimed
     - 0.270
   * - ``u_axil_regs.read_hold[0]`` D
     - 3.214
     - 2.540
     - 0.326
     - 0.537

Other findings
--------------

- The ``[frozen]`` table first listed the layers that may change. Sign-off
  reads its ``layers`` as the held ones, and failed Metal1 to Metal3 with 14
  and 15 changes. The tables now hold Via3 to TopMetal2, and the partition's
  frozen items passed (15 of 15).
- ``make eq-eco`` first stopped because an unused spare flop of the top
  feeds its chain through a hold buffer. ``eco/eq_spares.py`` now follows
  such a buffer, and the proof gives EQUIVALENT register by register
  (``eq-eco-bad``: NOT-EQUIVALENT). ``make eq-eco-chan`` proves the ECO
  partition equal to the patched RTL.
- ``make mask-diff`` and ``make mask-diff-chan`` find exactly five masks
  changed at each level: Metal1, Via1, Metal2, Via2 and Metal3.
- The partition's abstract written from the ECO partition equals release
  5.0's byte for byte.

The rerouted nets of the partition (Metal2 red, Metal3 green) around group
18, with every other wire left out of the picture:

.. image:: ../doc/img/imc_chan_eco_nets.png
   :width: 100%

and of the top, from the decode beside group 2 down to ``read_hold[0]``
beside group 1:

.. image:: ../doc/img/imc_top_eco_nets.png
   :width: 40%
