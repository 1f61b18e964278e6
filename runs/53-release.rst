Run 53: release 6.0 layouts
===========================

The partition was built at 157a0c1 and the top at d46ca1d with ``make
THREADS=8 final-chan views-chan final-top``; no partition input changed
between the two commits. Both levels were signed off with ``signoff run
--record``, partition first, then with ``signoff run --release`` into
folders of their own, and ``make project-checks``, ``make power-breakdown``,
``make leakage`` and ``make handoff`` ran on the same layouts. The supply
feed was written from the top's final DEF before its sign-off (``make
power-feed``).

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS imc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   imc_chan figures: die_area_um2=1.3829e+06 core_area_um2=1.3658e+06 cell_area_um2=6.6877e+05
     wire_length_um=2.0218e+06 power_mw=35.911 setup_slack_ns=0.53111 hold_slack_ns=0.080843
   imc_top figures: die_area_um2=6.3657e+06 core_area_um2=6.2574e+06 cell_area_um2=2.5883e+05
     wire_length_um=1.5374e+06 power_mw=149.78 setup_slack_ns=0.37909 hold_slack_ns=0.1189
   imc_chan ir: 0.074667 % VDD, 0.047917 % VSS (at most 2)
   imc_top ir: 0.13467 % VDD, 0.11467 % VSS (at most 1), at the 78 and 86 points of power.sources
   imc_chan mutants: 27 of 30 and 19 of 20 caught; coverage 100 % lines, 100 % branches
   imc_top mutants: 30 of 30 and 18 of 20 caught; coverage 100 % lines, 100 % branches

   --release: SIGNOFF PASS imc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release: SIGNOFF PASS imc_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Release 6.0 against release 5.1 (run 49)
   :header-rows: 1

   * - figure
     - release 5.1
     - release 6.0
   * - partition die
     - 2,758.08 x 502.74 um, 1.3866e6 um2
     - 1,895.52 x 729.54 um, 1.3829e6 um2
   * - block die, height over width
     - 2,999.04 x 2,113.02 um, 6.337e6 um2, 0.705
     - 2,107.68 x 3,020.22 um, 6.3657e6 um2, 1.433
   * - partition power
     - 35.68 mW
     - 35.91 mW
   * - block power, top's own cells
     - 147.04 mW, about 4.3 mW
     - 149.78 mW, 6.14 mW
   * - setup / hold, ``func_aged``, partition
     - +0.418 / +0.081 ns
     - +0.531 / +0.081 ns
   * - setup / hold, ``func_aged``, top
     - +0.511 / +0.118 ns
     - +0.379 / +0.119 ns
   * - IR drop, partition / top
     - 0.052% / 0.162%
     - 0.075% / 0.135%
   * - utilization, partition / top logic
     - 0.605 / 0.656
     - 0.612 / 0.731
   * - ``clk`` insertion at the partition pins, slow corner
     - 0.653 to 0.655 ns
     - 0.887 to 0.899 ns
   * - leakage at the slow corner, partition / top's own / block
     - 38.5 / 13.2 / 167.3 uW (release 5.0)
     - 39.2 / 16.9 / 173.5 uW

Project checks
--------------

``make project-checks`` on these layouts passed every target:

.. code-block:: text

   SCAN SHIFT PASS (imc_chan, imc_top)
   segments off the trunk rule: 0 (imc_chan, imc_top)
   asynchronously reset sources: 1150, reaching the other clock: 0
   XCHECK PASS (1600 edges, 0 unknown values)
   supply feed: 78 VDD and 86 VSS feed points, equal to signoff/imc_top.feed.toml
   eq-chan-final: Verdict: EQUIVALENT
   pass: partition repeat 756.00 um (die 729.54 + channel 26.46) is 20.000 half pitches of the top's 75.6 um straps
   pass: die height over width 1.433 (2107.68 x 3020.22 um, 1.35 to 1.45)
   pass: channels between partitions at most 60.0 um (26.46, 26.46, 26.46)
   TRACE PASS: 12 runs equal at every edge (against release 5.1, no allowed difference)
   PASS: inside the partitions flat timing agrees with the partition sign-off within 10 ps,
     every path across the edge has slack >= 0, and every path between the clocks keeps
     the SoC's skew allowance (0.270 ns late, 0.234 ns early) in every mode and corner.

Flat timing gives these crossing margins, worst over ``func`` and
``func_aged``, against run 49's:

.. list-table::
   :header-rows: 1

   * - paths
     - release 5.1
     - release 6.0
     - worst path of release 6.0
   * - ``bus_clk`` to ``clk``, setup
     - +0.659 ns
     - +0.892 ns
     - ``u_axil_regs.g_thr[0].value_off[0]`` to ``u_ifd.reach_off``
   * - ``bus_clk`` to ``clk``, hold
     - +0.302 ns
     - +0.478 ns
     - ``u_coef_bank.g_coef[26].g_byte[0].value[7]`` to ``u_coef_bank.ana_prefetch[1][7]``
   * - ``clk`` to ``bus_clk``, setup
     - +2.346 ns
     - +1.476 ns
     - ``u_frame_ctrl.clk_live`` to ``u_axil_regs.event_clear_mask[2]``
   * - ``clk`` to ``bus_clk``, hold
     - +0.301 ns
     - +0.483 ns
     - ``u_frame_ctrl.empty_count[4]`` to ``u_axil_regs.read_hold[4]``

Every margin stays above the allowance that the integration notes give the
SoC, so the allowance does not shrink. The longest broadcast, from
``u_coef_bank.coef_ana[7]`` to partition 0, keeps +2.643 ns of setup at the
slow corner in ``func_aged`` (+2.330 ns for ``smp_acc`` in release 5.1), and
the reset from the fenced ``u_rst_sync_clk`` to partition 0 keeps +3.039 ns.

Power and leakage
-----------------

``make power-breakdown`` on sign-off's power, in mW:

.. code-block:: text

   imc_chan  flop clock 6.558  flop data 4.896  clock gates 0.401  clock tree 3.619
             repair 3.684  other logic 11.046  SRAMs 5.707  total 35.911
   imc_top   flop clock 1.154  flop data 0.472  clock gates 0.238  clock tree 2.362
             repair 1.611  other logic 0.301  partitions 143.645  total 149.781

The top's own cells draw 1.8 mW more than in release 5.1, most of it in the
clock tree and repair buffers of the 3 mm column. ``make leakage`` at the
slow corner: partition 39.157 uW, top's own cells 16.898 uW, block
173.526 uW.

Hand-off
--------

``make handoff`` built every view of both levels (61 files and the file
list, 343 MB). No mask list is written, since no change is open. The
read-back passed 88 of 91 comparisons and missed by more than 10 ps in the
same kinds as every release: the output setup of ``out1_i[14]`` in
``func_aged``, where the abstract reads 28.9 ps more slack at the fast
corner and 21.3 ps less at the slow one, and that of ``scan_out[4]`` in
``shift_aged`` at the slow corner, 17.3 ps less. They stay open in
``signoff/pending``, so ``make handoff`` ends in an error on the read-back.

.. image:: img/53-imc_top_final.png
   :width: 40%

.. image:: img/53-imc_chan_final.png
   :width: 90%

Not run
-------

Release 6.0's layouts were not checked with the strict antenna deck of the
kit's notes, as in earlier releases. Glitch power is not counted, since the
workload's activity comes from a run without cell delays.
