Power at 150 MHz
----------------

Release 3.0 draws 43.98 mW in each partition and 186.3 mW for the whole
block on the sustained workload at 150 MHz (run 34, sign-off's power at the
typical corner). The SoC's budget for the canceller stays release 2.1's
figure at 136 MHz, so release 4.0 must fit these goals at 150 MHz:

.. list-table::
   :header-rows: 1

   * - level
     - release 3.0 (run 34)
     - goal
   * - ``imc_chan``, each partition
     - 43.98 mW
     - at most 39.0 mW
   * - ``imc_top``, the block with its four partitions
     - 186.30 mW
     - at most 165.8 mW

Function, ports, registers (``ID`` included), the frame schedule, the
1,024-cycle latency, the 4-cycle error budget, full scan and the 150 MHz
timing stay as release 3.0 has them. The locked testbench, its reset check
and its cases are unchanged, so the workload, its activity and the period
are those of release 3.0. Sign-off simulates the final netlist on that
workload and counts every transition once per cycle, without glitches, so we
plan only from cycle-level toggles and claim no glitch saving.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance table of run 34, split by unit and class with
``make power-breakdown``, gives for one partition (mW). Flop clock is each
flop's clock-pin transitions times the pin's energy in the typical Liberty,
flop data is the rest of the flop's power, and repair holds the buffers and
inverters that the timing and electrical repair inserted.

.. list-table::
   :header-rows: 1

   * - unit
     - flop clock
     - flop data
     - clock gates and tree
     - repair
     - other logic
     - SRAMs
     - total
   * - ``u_nlms``
     - 3.81
     - 1.36
     - 1.63
     - 1.23
     - 5.07
     -
     - 13.09
   * - ``u_fft16``
     - 1.68
     - 3.94
     - 1.28
     - 1.92
     - 2.89
     -
     - 11.70
   * - ``u_hbrot``
     - 0.64
     - 0.60
     - 0.19
     - 0.86
     - 3.08
     -
     - 5.38
   * - ``u_mac``
     - 0.92
     - 0.52
     - 0.31
     - 0.71
     - 2.22
     -
     - 4.69
   * - ``u_seq``
     - 0.80
     - 0.26
     - 0.26
     - 0.04
     - 0.04
     -
     - 1.40
   * - ``u_afb``, ``u_sfb``, ``u_odly``, ``u_nrg``
     - 1.16
     - 0.54
     - 0.51
     - 0.22
     - 0.25
     -
     - 2.68
   * - four SRAMs with their pins
     -
     -
     - 0.13
     - 0.21
     - 0.11
     - 4.38
     - 4.82
   * - spare cells, reset synchronizer, own
     - 0.17
     - 0.01
     - 0.05
     - 0.01
     -
     -
     - 0.24
   * - partition
     - 9.18
     - 7.22
     - 4.36
     - 5.18
     - 13.66
     - 4.38
     - 43.98

The top's own cells draw 10.37 mW of the block's 186.30: flop clock 6.52,
flop data 0.11, clock gates and tree 2.82, repair 0.66 and other logic 0.26.
The output alignment (3.85 mW), the coefficient bank (2.32), the detector
(1.66), the frame control (1.01) and the register bank (0.69) hold most of it.

A scan flop (``sg13g2_sdfrbpq_1``) draws about 0.044 pJ in each cycle that
its clock ticks with no data change: the sixteen flops of
``u_seq.cfg_delta_q``, clocked in every cycle with D held, read 6.56 uW each.
A toggle of its D pin costs about 0.041 pJ more, even in a cycle in which
its clock is gated, because the pin drives the scan mux and the master latch.
Of the partition's 16.40 mW of flop power, 9.18 mW come from clock edges and
7.22 mW from data.

Causes
~~~~~~

The workload keeps every unit busy on the frame schedule, so there are few
idle cycles to gate. ``make power-activity`` counts the register clock edges
of the workload in the RTL: partition 0 takes 1,445 edges a cycle, 787 on
free-running registers and 658 behind the 67 clock gates, and 71.3% of them
load the value that the register already holds (81.7% of the free-running
edges). The top's own registers take 1,146 edges a cycle, 95.9% of them
unchanged. Every SRAM port is enabled only in cycles that read or write, and
the MAC loads its products in 98% of cycles, so neither is a cause. The waste
lies in four places (run 34, one partition unless stated).

- D pins that follow a shared bus while their clock is gated. The FFT
  engine's working sets (``g_work``, 1,280 flops) load in 5% to 7% of cycles,
  but each D pin takes the butterfly bus through a 3:1 select and toggles
  0.38 times a cycle. They draw 3.49 mW, about 3.0 of it from D. The same
  holds, on a smaller scale, for the butterfly's sum and difference
  registers, the drain and spectrum registers, the energy unit's taps, the
  synthesis bank's outputs, the rotator's products, the second input stage
  and the canceller's sample and tap words (together about 0.8 mW of D
  toggles beyond the data they load).
- Registers clocked in every cycle that hold their value for a slot or a
  frame: 2.75 mW in the partition (the reciprocal's quotient, the canceller's
  power, accumulators, error and din registers, configuration copies,
  addresses and counters), and most of the top's 6.52 mW of flop clock power
  (the output alignment stages, 2.80 mW; the detector's energy, pair sums and
  total, 1.28 mW; the coefficient bank, 1.14 mW; the frame counters and
  configuration copies, 0.78 mW; the bus registers, 0.49 mW).
- Repair cells. The layout flow times the partition with raised late
  derates and a setup margin, because its own extraction reads paths up to
  0.255 ns better than sign-off, and its repair runs at high effort over every
  reachable endpoint. Sign-off then reads +0.351 ns of setup slack in
  ``func_aged``, so much of that buffering buys no needed slack.
- The clock tree, 4.13 mW of buffers and inverters, with leaf clusters of
  eight flops under trunk cells of ``sg13g2_buf_16``. Repair cells draw
  5.18 mW.

Changes
~~~~~~~

Each change sits at its cause. Every register keeps release 3.0's value in
every cycle where it is read, and every pin shows release 3.0's value in
every cycle of every testbench run.

- Hold the D input of a gated register: the select into it becomes AND-OR,
  so that the pin sees a source only in the cycles that load it and stays at
  zero otherwise. For the working sets this costs no cells, since the 3:1
  select is replaced by an AND-OR of the same size. No register fed straight
  by an SRAM output is held, because its read path is the tightest.
- Gate the registers that hold their value, from the schedule: sample valid,
  slot and phase strobes, the frame strobe, the adaptation flags and the
  bus handshake. Each enable also holds the clear, the grid being off and
  every other condition under which release 3.0 loaded a value that is read
  later. A register with a load enable loses its feedback select to the
  gate, which saves area.
- Hold the operands of the canceller's multipliers in frames that do not
  adapt, and park the rotator's multiplier inputs between products. The
  SRAM ports are enabled only on real accesses already, so they are left as
  they are.
- Time and repair in the layout flow at the corners and RC that sign-off
  pairs, with the SDC's own derates, so that the repair fixes what sign-off
  would miss and no more. The flow's offset from sign-off is given per path
  class in the flow aim section above.
- Build the clock tree to a leaf slew of 0.20 ns at the slow corner.

The partition now has 98 clock gates (67 in release 3.0) and the top 145
(106). Every new gate is a ``cg`` with its test enable on ``scan_en``, and
every flop stays a scan flop in its chain.

Expected saving
~~~~~~~~~~~~~~~

The plan counted on these savings, from the toggle counts of run 34 and the
two energies above. Run 35 placed the partition after each line of RTL work
and estimated its power with ``make power-place``, and run 39 signed off the
release layouts.

.. list-table::
   :header-rows: 1

   * - change
     - planned, partition (mW)
     - planned, top's own (mW)
     - at placement, partition (run 35, mW)
   * - D held on the FFT working sets
     - 2.5
     -
     - 3.38
   * - D held on the other gated registers, operands held
     - 0.6
     -
     - 2.05 (datapath, with its gates)
   * - registers that hold their value gated
     - 1.5
     - 4.6
     - 3.29 (canceller, sequencer, output delay)
   * - repair aimed at sign-off
     - 1.5
     -
     - none on the release 4.0 RTL (runs 37 to 39)
   * - clock tree
     - 0.3
     -
     - included above
   * - sum
     - 6.4
     - 4.6
     - 8.72

Results
~~~~~~~

Run 39 signed off the release layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 34)
     - release 4.0 (run 39)
     - goal
   * - ``imc_chan``, each partition
     - 43.98 mW
     - 34.14 mW
     - at most 39.0 mW
   * - clock tree and gates, registers, logic, SRAMs
     - 4.36, 16.40, 18.84, 4.38
     - 3.95, 10.71, 15.16, 4.32
     -
   * - ``imc_top``, the whole block
     - 186.30 mW
     - 141.26 mW
     - at most 165.8 mW
   * - the top's own cells
     - 10.37 mW
     - 4.71 mW
     -

The RTL changes gave nearly all of the saving. Laid out with release 3.0's
flow, the release 4.0 RTL read 33.94 mW at sign-off (run 37), and with the
flow's new aim 34.07 mW (run 38) and 34.14 mW (run 39). On release 3.0's RTL
the aim saved 1.25 mW (run 36), but on the release 4.0 RTL its repair cells
draw 4.73 mW against 4.28 mW with the old flow, and the partition's setup
margin falls from +0.342 to +0.088 ns in ``func_aged``. We keep the aim
because the flow's timing now matches sign-off's class by class, and we
claim no saving for it. The partition's breakdown of run 39 (mW):

.. code-block:: text

   unit           flop clock    flop data  clock gates   clock tree       repair  other logic        SRAMs     total
   u_nlms              2.077        1.529        0.102        0.999        0.916        3.551        0.000     9.174
   u_fft16             1.504        1.277        0.144        1.163        1.944        1.909        0.000     7.940
   u_hbrot             0.617        0.523        0.012        0.213        0.817        2.443        0.000     4.624
   u_mac               0.920        0.459        0.000        0.391        0.369        1.955        0.000     4.095
   four SRAMs          0.000        0.000        0.000        0.090        0.217        0.081        4.322     4.711
   total               6.274        4.435        0.349        3.600        4.734       10.424        4.322    34.138

SRAM ports in release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-activity`` on the release 5.0 RTL (commit 94d1b27, the
workload's window of 13,409 ``clk`` cycles as before) gives each single-port
macro one row, for its one port, and splits its accesses by requester:

.. code-block:: text

   port                enabled  enabled %  writes  reads  landed  used  no access  enabled without real access %
   u_mem_ana              7839       58.5    1263   6576    6575  6574          0                            0.0
   one_lane.u_mem_ref     7859       58.6    2359   5500    5500  5500          0                            0.0
   one_lane.u_mem_tap     7604       56.7    3207   4397    4396  4396          0                            0.0
   u_mem_syn A            4558       34.0    3458   1100    1100  1016          0                            1.8
   u_mem_syn B            6743       50.3     167   6576    6576  6576          0                            0.0

   memory              A writes  A reads  B writes  B reads  clear writes  A and B together
   u_mem_ana               1096        0         0     6576           167                 0
   one_lane.u_mem_ref         0     5500      2192        0           167                 0
   one_lane.u_mem_tap      3040        0         0     4397           167                 0

Release 4.0's rows are the same target run on its own RTL and script
(fc3ff16):

.. list-table::
   :header-rows: 1

   * - memory
     - release 4.0: enabled, port A + B
     - release 4.0: writes, reads
     - release 5.0: enabled
     - release 5.0: writes, reads
   * - ``u_mem_ana``
     - 1,267 + 6,743 = 8,010
     - 1,434, 6,576
     - 7,839
     - 1,263, 6,576
   * - ``u_mem_ref``
     - 4,563 + 3,463 = 8,026
     - 2,526, 5,500
     - 7,859
     - 2,359, 5,500
   * - ``u_mem_tap``
     - 3,207 + 4,564 = 7,771
     - 3,374, 4,397
     - 7,604
     - 3,207, 4,397
   * - ``u_mem_syn``
     - 4,558 + 6,743 = 11,301
     - 3,625, 7,676
     - 11,301
     - 3,625, 7,676

Each single-port port carries the reads of both release 4.0 ports and their
writes, less one copy of the clear: a two-port memory was cleared on both
ports at once (167 clear cycles in the window, 334 writes), a single-port
macro clears half of its array on its one port (167 writes). Every landed
read is used as before, every enabled cycle is a real access, and the two
requesters never ask in the same cycle. ``u_mem_ana`` writes 1,096 samples
against 1,100 in release 4.0: the run ends in phase 45 of its last frame, so
the held samples of that frame's slots 0 to 3, due in phases 50 to 86, fall
after the window. All 1,100 samples were accepted, and every earlier frame
writes its eight. ``u_mem_syn`` is unchanged.

SRAM power of the single-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads 5.70 mW for the four SRAMs of a partition in release 5.0
(run 46) against 4.32 mW in release 4.0 (run 39), although the single-port
schedule makes fewer accesses. The rise comes from the way sign-off's timer
weighs the clock-pin energies of the macros, not from the design. Charged
with the energy that the kit's typical views give for each cycle's access,
the four SRAMs draw 11.13 mW in release 5.0 and 11.29 mW in release 4.0,
so release 5.0 saves 0.16 mW per partition.

``make sram-power`` (``SRAM_SIGNOFF``, the partition's sign-off folder)
gives every figure below. It does three things:

- It reruns sign-off's own power session of the partition with the same
  Liberty copies, database, typical parasitics, port loads and activity,
  and keeps the timer's lines for every pin and condition of the four
  macros and the activity of each macro pin. The session gives sign-off's
  instance figures exactly.
- It recomputes each macro's internal power from the kit's typical views,
  reading every condition the way the timer does. The result equals the
  session's to 0.001%, and sign-off's Liberty copies carry the same power
  tables as the kit's views.
- It runs the workload in the simulator on the current RTL and on each
  earlier release in ``SRAM_RELEASES`` (4.0 at fc3ff16, 2.1 at 13910e9)
  with a dump of partition 0's SRAM wrappers, and counts
  the enable state of every cycle and every address and data transition
  (13,409 cycles from the reset release). On release 5.0 the simulated pins
  must carry sign-off's annotated activity within 1% of their transitions
  and 0.002 of their duties, which they do, so release 4.0's activity is
  taken from its RTL in the same way. Release 4.0's layout was not powered
  again.

Sign-off's reading of release 5.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - instance
     - internal (mW)
     - switching (mW)
     - leakage (uW)
     - total (mW)
   * - ``u_mem_ana.u_sram`` (single-port)
     - 1.343
     - 0.009
     - 0.1
     - 1.352
   * - ``one_lane.u_mem_ref.u_sram`` (single-port)
     - 1.376
     - 0.015
     - 0.1
     - 1.391
   * - ``one_lane.u_mem_tap.u_sram`` (single-port)
     - 1.347
     - 0.008
     - 0.1
     - 1.355
   * - ``u_mem_syn.u_sram`` (two-port)
     - 1.594
     - 0.011
     - 0.2
     - 1.605
   * - four macros
     - 5.660
     - 0.043
     - 0.5
     - 5.703

The session's internal power of one single-port and the two-port macro, by
pin and condition (uW, duty as the timer weighs the condition, three digits
as the timer prints them). Each clock pin carries the access energy: 26.006
pJ for a read, 33.450 pJ for a write and 37.728 pJ for both at once when
MEN is set, and 0.302 to 1.136 pJ when WEN or REN is set without MEN.

.. list-table::
   :header-rows: 1

   * - pin and condition
     - ``u_mem_ana`` A
     - ``u_mem_syn`` A
     - ``u_mem_syn`` B
   * - CLK, read (MEN, REN, not WEN)
     - 1010 (0.26)
     - 80.7 (0.02)
     - 949 (0.24)
   * - CLK, write (MEN, WEN, not REN)
     - 142 (0.03)
     - 405 (0.08)
     - 16.6 (0.00)
   * - CLK, read and write (MEN, WEN, REN)
     - 153 (0.03)
     - 40.8 (0.01)
     - 18.0 (0.00)
   * - CLK, WEN or REN without MEN
     - 13.2
     - 16.0
     - 11.6
   * - MEN, WEN and REN pins
     - 0.8
     - 3.7
     - 0.1
   * - ADDR (8 pins)
     - 1.7
     - 1.7
     - 1.9
   * - DIN (32 pins)
     - 20.2
     - 49.1
     - 0.0
   * - BM, DLY and BIST pins, DOUT
     - 0.0
     - 0.0
     - 0.0

The workload gives these pins the following activity in sign-off's
annotation (transitions a cycle, duty; address and data summed over their
pins):

.. list-table::
   :header-rows: 1

   * - pin
     - ``u_mem_ana`` A
     - ``u_mem_syn`` A
     - ``u_mem_syn`` B
   * - MEN
     - 0.1022, 0.5848
     - 0.4707, 0.3402
     - 0.0206, 0.5031
   * - WEN
     - 0.0818, 0.0946
     - 0.3886, 0.2582
     - 0.0001, 0.0129
   * - REN
     - 0.0204, 0.4902
     - 0.1640, 0.0820
     - 0.0205, 0.4902
   * - ADDR
     - 1.3965
     - 1.2475
     - 1.5233
   * - DIN
     - 1.6131
     - 3.9326
     - 0

The design makes no access that the timer could be charging. In both
releases every cycle of every port is a read (MEN and REN), a write (MEN
and WEN) or idle with all three low, so no enable is set without a real
access. The address and data pins of a single-port macro move in some idle
cycles, because the wrapper's select passes requester A's address and data
between accesses. At the views' energies for a transition with MEN low
this costs 0.011 mW per partition. The BIST pins, ``A_DLY`` and ``A_BM``
are tied and draw nothing.

Cause
^^^^^

The timer weighs each condition of the clock pin with the product of its
pins' duties, as if MEN, WEN and REN switched independently. On the
workload they are tied together: REN or WEN is set only with MEN. For
``u_mem_ana`` of release 5.0 the annotation and the session read:

.. code-block:: text

   set "::so::activity(u_mem_ana.u_sram.A_MEN)" {1.53256e+07 0.584787}
   set "::so::activity(u_mem_ana.u_sram.A_WEN)" {1.22628e+07 0.0946258}
   set "::so::activity(u_mem_ana.u_sram.A_REN)" {3.06289e+06 0.490161}

   power: internal input u_mem_ana.u_sram/A_CLK cap 0.000
   power:  A_CLK (A_MEN*!A_WEN)*A_REN  0.30  0.26  1.30e-11  1.01e-03 no pg_pin
   power:  A_CLK (A_MEN*A_WEN)*!A_REN  0.30  0.03  1.67e-11  1.42e-04 no pg_pin
   power:  A_CLK (A_MEN*A_WEN)*A_REN  0.30  0.03  1.89e-11  1.53e-04 no pg_pin

The read condition gets 0.585 x (1 - 0.095) x 0.490 = 0.26, where the macro
reads in 49.0% of cycles. Writes get 0.03 where it writes in 9.4%, and a
read with a write, which never occurs, gets 0.03 at 37.7 pJ. The clock pin
is charged 1.32 mW against 2.39 mW for its 6,576 reads and 1,263 writes.
The Liberty itself is sound: its eight conditions hold one at a time, and
counted cycle by cycle they give the per-access figures below.

How far the timer reads low depends on how often the port's MEN is set
beyond the access being weighed. A two-port write port sets MEN only to
write, so its writes are weighed with the square of their duty: port A of
release 4.0's ``u_mem_ana`` writes in 9.4% of cycles and is charged
0.051 mW for it against 0.474 mW. The single port sets MEN for reads and
writes, so each access is weighed with the whole enable duty, which is
nearer the truth. Release 5.0 therefore reads higher although it makes
fewer accesses.

.. list-table:: SRAM power per partition (mW), each release on its own simulated activity. Timer: the conditions weighed as sign-off does. Per access: each cycle's state.
   :header-rows: 1

   * - memory, pins
     - timer, 4.0
     - timer, 5.0
     - per access, 4.0
     - per access, 5.0
   * - ``u_mem_ana``, clock
     - 1.046
     - 1.320
     - 2.449
     - 2.385
   * - ``u_mem_ana``, other pins and leakage
     - 0.020
     - 0.023
     - 0.020
     - 0.023
   * - ``u_mem_ref``, clock
     - 0.760
     - 1.332
     - 2.545
     - 2.482
   * - ``u_mem_ref``, other pins and leakage
     - 0.037
     - 0.043
     - 0.037
     - 0.043
   * - ``u_mem_tap``, clock
     - 0.763
     - 1.277
     - 2.541
     - 2.479
   * - ``u_mem_tap``, other pins and leakage
     - 0.050
     - 0.069
     - 0.050
     - 0.069
   * - ``u_mem_syn``, clock
     - 1.536
     - 1.536
     - 3.589
     - 3.589
   * - ``u_mem_syn``, other pins and leakage
     - 0.057
     - 0.057
     - 0.056
     - 0.056
   * - four macros
     - 4.269
     - 5.656
     - 11.287
     - 11.126

The timer column of release 5.0 is the session's figure (5.661 mW with
leakage) to 0.1%. That of release 4.0 leaves 0.053 mW of run 39's 4.322 mW
for the outputs' switching, which release 5.0's session puts at 0.043 mW.
Per access, release 5.0 saves 0.189 mW at the clock pins, which is the
specification's estimate for the 167 clear writes that each single-port
memory no longer makes twice, and spends 0.028 mW more on its data pins,
which follow requester A's bus between accesses.

Consequences
^^^^^^^^^^^^

- No RTL change is proposed. The enables are set only on real accesses,
  and holding the single-port address and data pins between accesses would
  save 0.011 mW per partition and 0.044 mW for the block.
- Sign-off's SRAM figure is about half of the per-access one in both
  releases. Charged per access, the partition would read about 41.1 mW
  (35.68 - 5.70 + 11.17) against its goal of 39.0 mW, and the block about
  168.9 mW against 165.8 mW. These are estimates from typical-only views at
  cycle level, without glitches. The goals in the limits are set on
  sign-off's figure, which both releases meet.
- The timer weighs every condition of every cell this way. The scan flops
  and clock gates carry conditions too, and we have not examined how much
  their figures move.
- The release 4.0 figures rest on its RTL activity and the two-port wrapper
  of fc3ff16, not on a session of its layout. Four transitions to or from
  an unknown value on release 4.0's ``u_mem_ref`` data pins are not
  counted.
- ``make sram-power-bad`` gives the analysis a session whose arcs lack the
  section of ``u_mem_ana`` and must fail, as it does.

Release 6.0 with the SRAMs charged per access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power goals of 39.0 and 165.8 mW are release 2.1's sign-off figures at
136 MHz (39.08 and 165.88 mW), and sign-off's timer reads the SRAM macros at
about half of what their accesses cost. Beside sign-off's figure we
therefore give each release's figure with the four macros of every
partition charged per access, and hold release 6.0 to release 2.1 counted
the same way. These figures are estimates from the kit's typical views at
cycle level, without glitches. The goals in the limits stay on sign-off's
figure, which release 6.0 meets.

``make sram-power`` gives every figure below, with ``SRAM_SIGNOFF`` and
``SRAM_SIGNOFF_TOP`` naming the sign-off folders of the release 6.0
partition and top. Only the macros' internal power and leakage are charged
again. Their outputs' switching and every other cell keep sign-off's
figure, so that

- partition per access = sign-off's partition - SRAMs at sign-off + SRAMs
  per access
- block per access = sign-off's block + 4 x (SRAMs per access - SRAMs at
  sign-off)

The figures come from these sources:

- Release 6.0: sign-off's reports of both levels, and the rerun power
  session of the partition for the SRAMs at sign-off. The session reads
  its inputs from the folder that it is given, so a copy of sign-off's
  folder can still be analysed after sign-off has run again in the old
  place.
- Releases 4.0 and 2.1: partition and block power from the record of
  sign-off figures in the release's own commit (for release 2.1, the ECO
  top ``imc_top_eco``). Their layouts were not powered again, so their
  SRAMs at sign-off are the timer's reading recomputed from the RTL's
  activity and the kit's views. For release 4.0 that reading is 4.269 mW
  against 4.322 mW in run 39, whose figure includes 0.053 mW of the
  outputs' switching.
- Release 2.1's RTL is commit 13910e9 with the RTL part of its ECO patch
  (``eco/release_2_1.patch``), simulated with the current testbench and
  cases at 7.35 ns. The workload passes, and every SRAM port makes as many
  reads and writes as in release 4.0. The same RTL without the patch, on
  which release 2.1's partition was signed off, gave the same macro figures.

.. list-table:: Power per partition and block (mW), sign-off's figure and with the SRAMs charged per access. SRAMs: internal power and leakage of the four macros of one partition.
   :header-rows: 1

   * - release
     - clock
     - partition, sign-off
     - SRAMs at sign-off
     - SRAMs per access
     - partition per access
     - block, sign-off
     - block per access
   * - 2.1
     - 136 MHz
     - 39.078
     - 3.925 (recomputed)
     - 10.292
     - 45.445
     - 165.880
     - 191.347
   * - 4.0
     - 150 MHz
     - 34.138
     - 4.269 (recomputed)
     - 11.287
     - 41.155
     - 141.263
     - 169.332
   * - 6.0
     - 150 MHz
     - 35.911
     - 5.661 (session)
     - 11.126
     - 41.377
     - 149.781
     - 171.645

In release 2.1 and in release 6.0 the partition and block figures at
sign-off, and the top's own 9.566 and 6.137 mW, are sign-off's. The two
SRAM columns of release 2.1 and its two per-access figures are recomputed.
Release 2.1's SRAMs cost less per access than release 4.0's because its
clock is 136 MHz. The only pins that cost it more are the data pins of
``u_mem_tap``'s read port B (0.042 mW), which follow the tap writes on port
A in release 2.1 and are held at zero in release 4.0.

Taken per access, release 2.1 sets budgets of 45.445 mW for the partition
and 191.347 mW for the block (45.4 and 191.3 mW when rounded down to 0.1 mW,
as the locked goals are):

.. list-table::
   :header-rows: 1

   * - level
     - budget per access (release 2.1)
     - release 6.0 per access
     - margin
     - met
   * - ``imc_chan``, each partition
     - 45.445 mW
     - 41.377 mW
     - 4.068 mW (9.0%)
     - yes
   * - ``imc_top``, the whole block
     - 191.347 mW
     - 171.645 mW
     - 19.702 mW (10.3%)
     - yes

Release 6.0 meets both budgets when release 2.1 is counted the same way.
Its per-access figures lie above the locked goals of 39.0 and 165.8 mW,
but those goals rest on sign-off's reading of release 2.1, which charged
its macros 6.37 mW less per partition than their accesses cost. No miss is
therefore open on this basis.

- The release 2.1 figures rest on its recorded sign-off figures and its RTL
  activity, not on a session of its layout, and assume that its gate-level
  SRAM pins carried the RTL's activity, as the release 6.0 pins do within
  1% of their transitions.
- ``make sram-power-period-bad`` gives release 2.1's partition a recorded
  period of 6.667 ns, so that its figures no longer belong to the 7.35 ns
  dump. The analysis must stop on the period, as it does.
