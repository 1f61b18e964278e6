Run 35: power of the release 4.0 changes, step by step, at placement
=====================================================================

Release 4.0 must bring the 150 MHz partition under 39.0 mW and the block
under 165.8 mW on the sustained workload. To see what each line of work
gained before any of it is routed, we placed the partition at four RTL states
and estimated its power on the workload with the flow's power report
(``make power-place``, OpenROAD at the typical corner on the gate-level
activity of the placed netlist). The flow, constraints and scripts were those
of commit 35020e7 in every build. Only ``rtl/`` changed:

#. release 3.0, ``rtl/`` of 1d64ee8
#. the FFT engine's working sets alone, step 1 with ``rtl/fft16.v`` of 3a323d6
#. every datapath change, ``rtl/`` of e952b2e's second parent (5a73902), which
   holds main's FFT engine, rotator, analysis and synthesis banks and energy
   unit with release 3.0's canceller, reciprocal, sequencer and output delay
   (the polyphase MAC is unchanged since release 3.0)
#. main at 35020e7, with both partition lines of work

.. code-block:: text

   git checkout 1d64ee8 -- rtl/                  # step 1
   git checkout 3a323d6 -- rtl/fft16.v           # step 2, on top of step 1
   git checkout e952b2e^2 -- rtl/                # step 3
   git checkout main -- rtl/                     # step 4
   make THREADS=4 place-chan                     # 46 to 52 s
   make THREADS=4 floorplan-check                # about 1 s
   make THREADS=4 power-place                    # 55 to 67 s

Step 1 reproduces run 34's placed partition exactly (the ``5_place`` DEF is
byte for byte the same) and reads 39.877 mW, the figure of the calibration in
the project checks. The second placement of each state, for the path lists
below, gave the same worst slack, and in step 4 the same DEF. Every placed
netlist ran the locked testbench's workload to ``BENCH PASS`` inside the
power target.

Partition
---------

The class rows are the breakdown's total row. Timing is the flow's timer in
``func_aged`` with ideal clocks (setup at the slow corner, hold at the fast
corner), from ``build/imc_chan/reports/5_place_func_aged_*.summary.rpt``.

.. list-table:: ``imc_chan`` at ``5_place`` (mW, OpenROAD, workload)
   :header-rows: 1

   * - figure
     - 1, release 3.0
     - 2, working sets
     - 3, datapath
     - 4, main
   * - flop clock
     - 9.215
     - 9.210
     - 8.742
     - 6.278
   * - flop data
     - 7.068
     - 4.502
     - 4.210
     - 4.370
   * - clock gates
     - 0.634
     - 0.634
     - 0.710
     - 0.777
   * - repair
     - 4.922
     - 4.905
     - 4.245
     - 4.681
   * - other logic
     - 13.712
     - 12.926
     - 12.218
     - 10.783
   * - SRAMs
     - 4.325
     - 4.325
     - 4.325
     - 4.268
   * - total
     - 39.877
     - 36.501
     - 34.450
     - 31.158
   * - change against the step before
     -
     - -3.376
     - -2.051
     - -3.292
   * - cells (floorplan check)
     - 40,463
     - 40,253
     - 40,149
     - 40,307
   * - standard cell area (um2)
     - 606,093
     - 604,538
     - 603,475
     - 605,923
   * - utilization (floorplan check, 0.53 -0.03/+0.07)
     - 0.597
     - 0.596
     - 0.595
     - 0.597
   * - worst setup / TNS (ns)
     - -0.219 / -10.720
     - -0.248 / -16.864
     - -0.301 / -17.629
     - -0.172 / -19.869
   * - worst setup, paths not launched by an SRAM (ns)
     - +0.094
     - +0.114
     - +0.082
     - +0.105
   * - worst hold / TNS (ns)
     - -0.221 / -16.401
     - -0.224 / -19.291
     - -0.228 / -17.429
     - -0.227 / -17.109

The breakdown's total in step 3 reads 34.450 mW against 34.449 mW in the
power report, which is within the breakdown's rounding check. The floorplan
check passed in all four states.

The rows of the units that each step changed (mW):

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - before
     - after
     - where it went
   * - 2
     - ``u_fft16``
     - 10.401
     - 7.566
     - flop data 3.972 to 1.458, other logic 2.622 to 2.118, repair 1.877
       to 2.060
   * - 3
     - ``u_fft16``
     - 7.566
     - 6.828
     - flop clock 1.681 to 1.502, flop data 1.458 to 1.291
   * - 3
     - ``u_hbrot``
     - 5.126
     - 4.002
     - other logic 3.115 to 2.375, repair 0.686 to 0.363
   * - 3
     - ``u_sfb``
     - 0.623
     - 0.467
     - flop clock 0.396 to 0.288
   * - 3
     - ``u_afb``
     - 0.543
     - 0.428
     - flop clock 0.394 to 0.256
   * - 3
     - ``u_nrg``
     - 0.379
     - 0.311
     - flop data 0.131 to 0.081
   * - 4
     - ``u_nlms`` (with the reciprocal)
     - 11.464
     - 8.207
     - flop clock 3.826 to 2.079, other logic 5.246 to 3.693, flop data
       1.155 to 1.331
   * - 4
     - ``u_seq``
     - 1.141
     - 0.455
     - flop clock 0.809 to 0.199
   * - 4
     - ``u_odly``
     - 0.534
     - 0.567
     - flop clock 0.254 to 0.143, repair 0.028 to 0.152
   * - 4
     - ``u_mem_tap``
     - 0.981
     - 0.857
     - SRAM 0.860 to 0.813

The working sets alone give about two fifths of the partition's saving at
placement, as the plan expected from their D toggles. The canceller gives
most of the rest, 1.75 mW from its flop clocks and 1.55 mW from its logic.

Units whose RTL did not change also move, because each placement repairs
differently. The rotator went from 4.002 to 4.621 mW in step 4 (repair
0.363 to 0.910 mW), the FFT engine from 6.828 to 7.109 mW and the polyphase
MAC from 4.213 to 3.917 mW. In step 2 the canceller read 0.339 mW less.
A single unit's figure at this stage is therefore good to about 0.6 mW, and
only the larger steps above stand clear of that.

Placed timing
-------------

At ``5_place`` the clocks are ideal and the SRAM clock advance of the clock
tree stage is not yet applied, so every failing setup endpoint in all four
states is an SRAM read, and every failing hold endpoint is an SRAM data or
address input (``A_DIN``, ``B_DIN``, ``A_ADDR``, ``B_ADDR``, and one
``B_WEN`` in step 1). Register paths stay above +0.08 ns of setup in every
state. No hold path between registers comes within +0.1 ns, and the only
other hold check within it is one clock gate enable in step 2
(``u_fft16.s1_read`` into ``u_cg_spectrum``, +0.099 ns). We listed every
setup endpoint below +0.5 ns and every hold endpoint below +0.1 ns with the
timer's path query (the session of ``scripts/endpoint_slack.tcl``, with min
paths added) on a second placement of each state, and sorted them by the SRAM
that launches or captures them:

.. list-table:: SRAM reads at ``5_place``, worst setup (ns) and failing endpoints
   :header-rows: 1

   * - SRAM
     - 1, release 3.0
     - 2
     - 3
     - 4, main
   * - ``u_mem_tap``
     - -0.219, 91
     - -0.248, 124
     - -0.301, 120
     - +0.001, 0
   * - ``u_mem_ref``
     - +0.044, 0
     - -0.003, 1
     - +0.011, 0
     - -0.172, 205
   * - ``u_mem_syn``
     - -0.051, 2
     - -0.120, 10
     - -0.077, 10
     - -0.070, 10
   * - ``u_mem_ana``
     - +0.057, 0
     - +0.026, 0
     - +0.045, 0
     - -0.008, 2

The canceller's changes move the worst read from the tap memory to the
reference memory. Both ports of ``u_mem_ref`` now miss, into the sample
words and ``desired``:

.. code-block:: text

   Fanout     Slew    Delay     Time   Description
             0.000    0.000    0.000 ^ u_mem_ref.u_sram/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
        1    0.121    5.799    5.799 ^ u_mem_ref.u_sram/A_DOUT[3] (RM_IHPSG13_2P_256x32_c2_bm_bist)
        1    0.074    0.087    5.886 v rebuffer3352/Y (sg13g2_inv_8)
        1    0.079    0.138    6.025 ^ rebuffer10282/Y (sg13g2_inv_8)
        1    0.068    0.109    6.133 v rebuffer13971/Y (sg13g2_inv_8)
        5    0.071    0.115    6.249 ^ rebuffer13972/Y (sg13g2_inv_8)
             0.086    0.026    6.274 ^ u_nlms.g_set[0].g_group[0].smp_low[3]/D (sg13g2_sdfrbpq_1)
   -------------------------------------------------------------------------
                               6.102   data required time
                              -0.172   slack (VIOLATED)

Release 3.0's tap read missed by -0.219 ns at this stage and closed after the
clock advance, which run 31 showed giving the reference memory's pins 0.545
and 0.551 ns. The reference read's -0.172 ns should close the same way, but
that is not shown until main's partition goes through the clock tree.

Top
---

``make power-place-top`` does not run without the partition's final layout.
The top's floorplan and placement read the routed partition's abstract and
timing views, its workload runs the partition's final netlist, and each
partition enters at the figure of its own sign-off. Main's partition has no
final layout or sign-off yet, so we used release 3.0's routed partition and
its sign-off figure (43.981 mW) from run 34 for both top states. The top's
own cells see the same partition ports either way: ``make trace-release`` on
main's RTL gave ``TRACE PASS: 12 runs equal at every edge`` (37 s) in this
worktree.

.. code-block:: text

   cp -a $RUN34/imc_chan build/imc_chan          # run 34's build folder
   git checkout 1d64ee8 -- rtl/
   make THREADS=4 POWER_SIGNOFF=$RUN34/signoff place-top floorplan-check-top power-place-top
   git checkout main -- rtl/
   make THREADS=4 POWER_SIGNOFF=$RUN34/signoff -o build/imc_chan/synth.sha \
     place-top floorplan-check-top power-place-top

The ``-o`` keeps the copied partition, whose stamp would otherwise follow the
changed RTL into a rebuild. Place took 10 to 11 s and the power target 83 to
92 s, and both workload runs ended with ``BENCH PASS``.

.. list-table:: ``imc_top`` own cells at ``5_place`` (mW, OpenROAD, workload)
   :header-rows: 1

   * - figure
     - release 3.0 top RTL
     - main's top RTL
   * - flop clock
     - 6.616
     - 1.152
   * - flop data
     - 0.172
     - 0.423
   * - clock gates
     - 0.122
     - 0.300
   * - repair
     - 0.466
     - 0.504
   * - other logic
     - 0.295
     - 0.317
   * - own cells
     - 7.671
     - 2.695
   * - ``u_out_align``
     - 2.901
     - 0.765
   * - ``u_coef_bank``
     - 1.660
     - 1.010
   * - ``u_ifd``
     - 1.323
     - 0.094
   * - ``u_frame_ctrl``
     - 0.841
     - 0.246
   * - ``u_axil_regs``
     - 0.514
     - 0.114
   * - ``imc_top`` glue
     - 0.385
     - 0.419
   * - report total, partitions at 4 x 43.981
     - 183.596
     - 178.620
   * - cells (floorplan check)
     - 9,191
     - 8,740
   * - standard cell area (um2)
     - 205,334
     - 203,561
   * - utilization (floorplan check, 0.56 -0.03/+0.07)
     - 0.597
     - 0.599
   * - worst setup, ``func_aged`` slow (ns)
     - +0.410
     - +0.320
   * - worst hold, ``func_aged`` fast (ns)
     - +0.147
     - +0.140

The release 3.0 figure equals the calibration's 7.671 mW on run 33's
layout. The worst setup path in both states runs from ``u_ifd.total`` into
``u_ifd.reach_off``, and the worst hold path ends at the output ``s_axi_rresp[0]``.

Where this leaves the goals
---------------------------

At placement the partition gained 8.72 mW (39.877 to 31.158 mW) and the
top's own cells 4.98 mW (7.671 to 2.695 mW). If the offsets of the
calibration on run 33's layouts held (4.10 mW for the partition, 2.70 mW
for the top's own cells), sign-off would read about 35.3 mW per partition
and 146 mW for the block. These are estimates, not measurements. Most of
each offset is the clock tree, which the new clock gates change, so only
main's routed partition and top can confirm them.

Not checked
-----------

- No state was taken through the clock tree, routing or sign-off. Every
  figure is the flow's estimate at ``5_place``.
- Each state was placed with the flow's own settings only. The repair's
  spread of about 0.6 mW per unit was not measured with other settings.
- Steps 2 and 3 are intermediate RTL states. Apart from the workload run
  inside the power target, no testbench, trace or equivalence check was run
  on them.
- The top was measured with release 3.0's routed partition in both states,
  not with main's, and the partitions enter at release 3.0's sign-off figure.
- The reference memory's setup at placement (-0.172 ns, 205 endpoints) is
  not yet shown to close after the clock advance.
