Release 7.0: the two-lane derivative
------------------------------------

Release 7.0 is a derivative for SoCs that ask for eight taps per subband.
The partition takes ``NLMS_LANES`` = 2, the upper end of the lane count
that the requirements accept, so a second complex MAC lane takes taps 4 to
7 in the same cycles as the first lane takes taps 0 to 3. The normalization
power P sums eight delay-line samples, and the accumulators are one bit
wider. ``u_mem_ref`` and ``u_mem_tap`` go back to the two-port macro (the
``two_lanes`` branch of ``imc_chan``), because a slot's tap and delay-line
traffic at two lanes does not fit one port. ``u_mem_ana`` stays single-port
and ``u_mem_syn`` two-port, so each partition holds one single-port and
three two-port macros, and the block 16 SRAMs (4 single-port, 12 two-port).
``ID`` reads 0x494D4304, so that software can tell the two-lane part from
every earlier release.

Everything else is release 6.0's, with ECO 3 in the RTL: 150 MHz (6.667 ns)
with the aged and fresh corners, ports and pin edges, the register map but
``ID``, the 1,024-cycle latency, the 12-cycle sample interval, the 4-cycle
error budget, full scan, clock gating, the trunk rule, the IR shares (2.0%
partition, 1.0% top), spare cells of about 1% at both levels, the crossing
allowance given to the SoC (``bus_clk`` at most 0.270 ns late and 0.234 ns
early), the power goals (39.0 mW per partition and 165.8 mW for the block)
and the level, instance, clock, mode and port names. The SoC's power
envelope for the canceller does not grow with the lane count, so the second
lane must be paid for inside it.

The die goes back to the requirements' rectangle about 1.4:1 wide, with the
partitions in a column, the top column on the east, 53% and 56% starting
utilization and channels of 60 um at most. Release 6.0's pending row
``outline`` therefore closes with this release once its layouts measure the
outline. Releases 5.1 and 6.0 stay the one-lane products, rebuilt from their
own commits.

The figures below are a plan unless a run is named. They come from
synthesis of the release 7.0 RTL at 96a6cbe (``make breakdown`` and the
floorplan's own count), from release 6.0's breakdown at 1f5d0b1, from the
partition floorplanned and placed by the flow at 8df785d, from synthesis of
the canceller's timing change at 07ab9ab (run 55), from the top's first
placements and global routes on the partition laid out at 71b8896 (which
carries 07ab9ab's canceller), and from ``scripts/unit_density.tcl``,
``scripts/wire_delay.tcl`` and ``scripts/column_crossings.tcl``. The
commands are listed under Measurements.

Cells and area
~~~~~~~~~~~~~~

``make breakdown`` synthesizes the partition with its units kept apart.
Release 6.0 was run again at 1f5d0b1 in a checkout of its own, and release
7.0 at 96a6cbe. Areas with scan flops count every flop as
``sg13g2_sdfrbpq_1``.

.. list-table:: Partition by unit, ``make breakdown`` (um2)
   :header-rows: 1

   * - unit
     - cells, 6.0
     - cells, 7.0
     - flops, 6.0
     - flops, 7.0
     - logic, 6.0
     - logic, 7.0
     - with scan flops, 6.0
     - with scan flops, 7.0
     - change
   * - ``nlms``
     - 13,069
     - 24,441
     - 1,326
     - 1,998
     - 111,561
     - 213,157
     - 195,767
     - 340,038
     - +144,271
   * - ``fft16``
     - 10,185
     - 10,223
     - 1,748
     - 1,748
     - 79,752
     - 79,809
     - 190,757
     - 190,814
     - +57
   * - ``hbrot``
     - 6,425
     - 6,199
     - 177
     - 177
     - 59,841
     - 58,113
     - 71,082
     - 69,353
     - -1,729
   * - ``pfb_mac``
     - 3,676
     - 3,458
     - 144
     - 144
     - 34,464
     - 31,718
     - 43,609
     - 40,862
     - -2,747
   * - ``nrg``
     - 1,657
     - 1,667
     - 170
     - 170
     - 14,444
     - 14,503
     - 25,240
     - 25,299
     - +59
   * - ``chan_seq``, ``sfb``, ``chan_odly``, ``nlms_recip``, ``afb``, glue
     - 2,433
     - 2,464
     - 728
     - 728
     - 15,894
     - 16,247
     - 62,123
     - 62,478
     - +355
   * - total
     - 37,445
     - 48,452
     - 4,293
     - 4,965
     - 315,955
     - 413,546
     - 588,578
     - 728,843
     - +140,265

The flat synthesis of the flow gives 36,759 cells in release 6.0 and 47,949
cells with 4,961 registers at 96a6cbe. The floorplan counts 580,965 and
723,243 um2 of standard cells with scan flops, 24.5% more.

The canceller takes the whole growth. The other units move by -4,006 um2
together, within the spread of synthesis between runs. Against the
outline estimate of the design review (DR-91), 675,000 to 695,000 um2, the
floorplan's 723,243 um2 is 28,000 to 48,000 um2 over, and the two parts of
the canceller's growth miss in opposite directions:

- Flops: the estimate added 953 scan flops (59,600 um2). The canceller has
  672 more (42,700 um2 with scan), because the single-port holding
  registers that leave (``g_ref_held``, ``g_tap_held``) offset part of the
  second lane's sample, tap and lane registers.
- Logic: the estimate added three multipliers (about 40,000 um2), a squarer
  pair (9,200 um2) and adders. The canceller's logic grows by 101,600 um2,
  twice that. By cell type, the largest increases are ``sg13g2_a22oi_1``
  (+16,200 um2), ``sg13g2_o21ai_1`` (+12,400 um2) and the XOR and XNOR cells
  (+17,000 um2). The AND-OR cells point to the selection of each lane's
  operands from sample and tap sets that hold 1,024 bits against 384, and
  the estimate counted neither that selection nor the lane's own update
  shifter and rounding. The breakdown does not separate these parts, so
  this split is our reading and not a measurement.

The canceller's timing change (07ab9ab, run 55) adds 143 registers (the two
carry words, the squarers' samples and the operand pick) and brings the
flat synthesis to 48,844 cells with 5,104 registers. Summed from its cell
report with every flop as ``sg13g2_sdfrbpq_1``, and with the 241 um2 that
the floorplan counts beyond that sum at 96a6cbe, this is about 741,360 um2
of cells. The floorplan was not run on 07ab9ab.

Outline
~~~~~~~

Partition rows and channels
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAMs and their keep-outs are counted as ``flow/floorplan_chan.tcl``
counts them. Each macro stands on an edge of the core, so its 10 um
keep-out counts on one long and one short side:

- single-port ``u_mem_ana``: (416.64 + 10) x (118.78 + 10) = 54,943 um2
- two-port ``u_mem_ref``, ``u_mem_tap``, ``u_mem_syn``: 3 x (702.83 + 10)
  x (136.97 + 10) = 314,294 um2
- together 369,237 um2, against 269,593 um2 in release 6.0

At 53% the core at 96a6cbe is 723,243 / 0.53 + 369,237 = 1,733,846 um2.

The top's TopMetal2 straps alternate VDD and VSS every 37.8 um and must
cross all four partitions alike, so the repeat (the partition die with one
row of margin above and below the core, plus one channel) must be a whole
number of 10 rows of 3.78 um. With the 7-row channels of earlier releases
the core rows must end in 1, and no such pair lands the top in the middle
of the band of width over height 1.35 to 1.45. Die rows and channel rows
are therefore chosen together. The table takes each pair whose repeat is
604.8 um (16 half strap pitches) and works the top out by the flow's own
formulas:

- partition core width: core area over core height, in whole sites of
  0.48 um
- partition die: the core with 4 sites (1.92 um) on each side and 1 row
  (3.78 um) above and below
- top core height: 4 partition dies and 3 channels, in whole rows
- top column: 187,674 um2 of top logic (release 6.0's, with its 404 port
  buffers and 939 tie cells) / 0.56 / top core height
- top core width: the 20.16 um repeater strip, the partition die, the gap
  (40 um in the first plan, 60 um in the flow, see Column routing) and the
  column, in whole sites
- top die: 21 sites (10.08 um) of margin on each side and 3 rows
  (11.34 um) above and below

.. list-table:: Row pairs at 96a6cbe (723,243 um2 of cells), repeat 604.8 um
   :header-rows: 1

   * - core rows
     - channel rows
     - channel
     - partition die
     - top die, 40 um gap
     - top width over height, 40 um gap
     - top width over height, 60 um gap
   * - 151
     - 7
     - 26.46 um
     - 3,041.76 x 578.34 um
     - 3,262.56 x 2,415.42 um
     - 1.351
     - 1.359
   * - 150
     - 8
     - 30.24 um
     - 3,061.92 x 574.56 um
     - 3,282.72 x 2,411.64 um
     - 1.361
     - 1.370
   * - 149
     - 9
     - 34.02 um
     - 3,082.56 x 570.78 um
     - 3,303.84 x 2,407.86 um
     - 1.372
     - 1.380
   * - 148
     - 10
     - 37.80 um
     - 3,103.20 x 567.00 um
     - 3,324.48 x 2,404.08 um
     - 1.383
     - 1.391
   * - 147
     - 11
     - 41.58 um
     - 3,124.32 x 563.22 um
     - 3,345.60 x 2,400.30 um
     - 1.394
     - 1.402
   * - 146
     - 12
     - 45.36 um
     - 3,145.92 x 559.44 um
     - 3,367.68 x 2,396.52 um
     - 1.405
     - 1.414
   * - 145
     - 13
     - 49.14 um
     - 3,167.52 x 555.66 um
     - 3,389.28 x 2,392.74 um
     - 1.416
     - 1.425
   * - 144
     - 14
     - 52.92 um
     - 3,189.60 x 551.88 um
     - 3,411.84 x 2,388.96 um
     - 1.428
     - 1.437
   * - 143
     - 15
     - 56.70 um
     - 3,211.68 x 548.10 um
     - 3,433.92 x 2,385.18 um
     - 1.440
     - 1.448

The 60 um gap adds 20.16 um to every top and about 0.008 to its aspect.
Fewer channel rows (5 and 6) give 1.33 and 1.34 with the 40 um gap, outside
the band. A repeat of 567.0 um (15 half pitches) gives 1.52 or more, and
642.6 um gives 1.27 or less. With 7-row channels the top is 1.351, on the
edge of the band. The example of the design review (a 145-row die with
15-row channels) lands at 1.440, and at 1.448 with the 60 um gap, because
the cells came out larger than estimated.

The flow takes 147 core rows and 11-row channels (``core_aspect`` 5.65 and
``channel_rows`` 11 in ``flow/imc_chan.tcl``, ``channel`` 41.58 um in
``flow/imc_top.tcl``). The floorplan rounds sqrt(1,733,846 / 5.65) / 3.78 =
146.6 to 147 rows, which repeats on the grid. With the first plan's 40 um
gap, 11 and 12 channel rows both land within 0.006 of 1.40, and 11 rows
gives the smaller die (40,000 um2 less) and the shorter channel. The
choice stands with the 60 um gap (1.402 against 1.414 at 96a6cbe). The
floorplan at 8df785d reports:

.. code-block:: text

   core of 147 rows (147 planned), repeat 604.80 um
   cell area 723243 um2, keep-outs 369237 um2, core 3120.48 x 555.66 um, utilization 0.530

A 1,000 um2 change in cells moves the partition die by about 1,910 um2
(3.4 um of width) and the top die by about 8,150 um2, and a 10% change in
the top's logic moves its column by 14 um. Neither moves the aspect by
more than 0.01.

Partition and top outlines
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Partition outline
   :header-rows: 1

   * - figure
     - release 6.0
     - release 7.0, 96a6cbe (floorplan at 8df785d)
     - release 7.0, 07ab9ab (computed)
   * - cells after synthesis
     - 36,759
     - 47,949
     - 48,844
   * - standard-cell area with scan flops
     - 580,965 um2
     - 723,243 um2
     - about 741,360 um2
   * - core at 53%: cells / 0.53 + keep-outs
     - 1,365,753 um2
     - 1,733,846 um2
     - 1,768,029 um2
   * - core
     - 1,891.68 x 721.98 um (191 rows)
     - 3,120.48 x 555.66 um (147 rows)
     - 3,181.92 x 555.66 um (147 rows)
   * - die
     - 1,895.52 x 729.54 um = 1.3829e6 um2
     - 3,124.32 x 563.22 um = 1.7597e6 um2
     - 3,185.76 x 563.22 um = 1.7943e6 um2
   * - die width over height
     - 2.60
     - 5.55
     - 5.66
   * - logic band between the north macros and the south pair, with keep-outs
     - 575.0 um beside ``u_mem_syn``
     - 261.7 um
     - 261.7 um

At 07ab9ab the floorplan plans 148 rows (sqrt(1,768,029 / 5.65) / 3.78 =
147.99), which does not repeat on the grid with 11-row channels, so it
takes 147 rows again and the die widens by 61.4 um.

.. list-table:: Top outline, by the formulas of ``flow/floorplan_top.tcl``
   :header-rows: 1

   * - figure
     - release 6.0
     - release 7.0, 96a6cbe, 40 um gap (first plan)
     - release 7.0, 07ab9ab, 40 um gap
     - release 7.0, 07ab9ab, 60 um gap (the flow)
   * - core height: 4 partitions and 3 channels
     - 2,997.54 um (793 rows)
     - 4 x 563.22 + 3 x 41.58 = 2,377.62 um (629 rows)
     - the same
     - the same
   * - top column at 56%: 187,674 / 0.56 / core height
     - 111.80 um
     - 140.95 um
     - 140.95 um
     - 140.95 um
   * - core width: 20.16 + partition + gap + column, in whole sites
     - 2,087.52 um (gap 60 um)
     - 3,325.44 um
     - 3,386.88 um
     - 20.16 + 3,185.76 + 60 + 140.95 = 3,406.87, so 3,407.04 um
   * - die: core and 10.08 um each side, 11.34 um above and below
     - 2,107.68 x 3,020.22 um = 6.366e6 um2
     - 3,345.60 x 2,400.30 um = 8.030e6 um2
     - 3,407.04 x 2,400.30 um = 8.178e6 um2
     - 3,427.20 x 2,400.30 um = 8.226e6 um2
   * - width over height
     - 0.698
     - 1.394
     - 1.419
     - 1.428

The flow's floorplan of the top on the partition laid out at 71b8896
(07ab9ab's canceller) reports the last column:

.. code-block:: text

   top logic 187683 um2 in a column 141.0 um wide; die 3427.2 x 2400.3 um (1.43:1)

The first plan kept release 5.1's 40 um gap, which keeps the AXI slave and
the broadcasts nearer the partitions. The top's first placements then
failed global routing at the column (Column routing, below), and the flow
now takes release 6.0's 60 um gap, the largest channel that the
requirements allow, for 50 more upright tracks. The top is 1.428:1 wide,
0.022 inside the upper edge of the band. At 96a6cbe the same gap gives
3,365.76 um (1.402:1).

Die goals
^^^^^^^^^

The goals are set on the RTL that the release will carry, not on 96a6cbe.
Goals on 96a6cbe's outline (about 1.76e6 and 8.08e6 um2) would be missed by
07ab9ab's outline by 34,300 and 97,900 um2. Each goal keeps an allowance
above the outline, which must cover a synthesis of the same RTL coming out
larger. The units whose RTL did not change moved by -4,006 um2 of cells
between the two breakdowns above, so we take that as the measured spread
and allow about twice it, 8,000 um2 of cells. A 1,000 um2 change in cells
moves the partition die by about 1,910 um2 and the top die by about
8,150 um2.

- ``imc_chan``: at most 1.81e6 um2. 07ab9ab's outline is 1.7943e6 um2, and
  8,000 um2 of cells take it to about 1.8097e6 um2. The allowance is
  15,700 um2 of die (0.87%), 27.9 um of width.
- ``imc_top``: at most 8.30e6 um2. 07ab9ab's outline with the 60 um gap is
  8.2263e6 um2. With the partition at its own goal (3,213.60 um wide) the
  top is 3,455.04 x 2,400.30 um = 8.2931e6 um2 and 1.439:1, still inside
  the band, and the rest allows about 3,800 um2 more top logic (2%), whose
  RTL changes only in ``ID``.

The previous proposal (1.80e6 and 8.21e6 um2, on the 40 um gap) kept about
3,000 um2 of cells, less than the spread itself.

The goals join the limits at RTL freeze, on the floorplan of the RTL that is
released, after the power attempts below. The data isolation of the
canceller's read data adds about 9,300 um2 of cells. With it the outline
becomes about 1.8121e6 and 8.3024e6 um2 (1.441:1), above both proposed
goals, so the goals are then proposed again from that floorplan. An
allowance of twice the spread on that outline would take the top to 1.452:1,
outside the band, so it is then held to one spread (about 4,000 um2 of
cells, 1.447:1).

Against releases 5.1 and 6.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The release 7.0 column holds the partition floorplanned at 8df785d for
96a6cbe, with the outline of 07ab9ab in brackets where it differs, and the
top of 07ab9ab with the 60 um gap.

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.1 (run 49)
     - release 6.0 (run 53)
     - release 7.0, plan
   * - partition die
     - 2,758.08 x 502.74 um = 1.3866e6 um2
     - 1,895.52 x 729.54 um = 1.3829e6 um2
     - 3,124.32 x 563.22 um = 1.7597e6 um2 (3,185.76 um wide, 1.7943e6 um2)
   * - partition core
     - 2,754.24 x 495.18 um, 131 rows
     - 1,891.68 x 721.98 um, 191 rows
     - 3,120.48 x 555.66 um, 147 rows (3,181.92 um wide)
   * - block die
     - 2,999.04 x 2,113.02 um = 6.337e6 um2
     - 2,107.68 x 3,020.22 um = 6.366e6 um2
     - 3,427.20 x 2,400.30 um = 8.226e6 um2
   * - block width over height
     - 1.419
     - 0.698
     - 1.428
   * - die goals, partition and block
     - 1.39e6 and 6.45e6 um2
     - 1.39e6 and 6.45e6 um2
     - 1.81e6 and 8.30e6 um2, proposed
   * - repeat on the strap grid
     - 529.2 um, 14 half pitches
     - 756.0 um, 20 half pitches
     - 604.8 um, 16 half pitches
   * - channels, gap to the top column
     - 26.46 um, 40 um
     - 26.46 um, 60 um
     - 41.58 um, 60 um
   * - top column
     - 160.3 um
     - 111.8 um
     - 141.1 um
   * - utilization at the floorplan, partition and top logic
     - 53% and 56%
     - 53% and 56%
     - 53% and 56%
   * - SRAMs in a partition
     - 3 single-port, 1 two-port
     - 3 single-port, 1 two-port
     - 1 single-port, 3 two-port
   * - SRAM share of the partition die and of the block die
     - 17.65% and 15.4%
     - 17.7% and 15.4%
     - 19.2% (18.9%) and 16.4%

The SRAM share takes 49,489 um2 for the single-port macro and 96,267 um2
for the two-port one, 338,288 um2 a partition.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Macros
^^^^^^

The arrangement stays that of releases 5.1 and 6.0: ``u_mem_ana`` in the
north-west corner, where the samples enter, ``u_mem_syn`` in the north-east
corner, where the outputs leave, both R0 with their pins south, and
``u_mem_ref`` and ``u_mem_tap`` side by side on the south edge, MX with
their pins north. The pair is now 1,405.66 um wide, 45% of the core. Both
south macros are read only by the canceller, and at two lanes each feeds
it 64 read data pins, into 544 (``u_mem_ref``) and 512 (``u_mem_tap``)
registers, against 32 pins into 288 and 128 at one lane.

The first placement at two lanes kept release 6.0's rule and put the pair
in the south-east corner (``u_mem_tap`` outermost). The density by unit of
that placement (``scripts/unit_density.tcl`` on stage ``5_place``):

.. code-block:: text

   macro two_lanes.u_mem_tap.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist    (2419.57, 3.78) to (3122.40, 140.75) MX
   (u_mem_ref at (1716.74, 3.78) to (2419.57, 140.75) MX, abutting u_mem_tap on the west)
   unit                 cells    area um2  share          centroid               box of 80% of the cells
   u_nlms               27147      370272  45.8% ( 2062.5,  314.6) ( 1396.3,  107.7) to ( 2926.3,  516.0)
   u_fft16              13702      217639  26.9% (  733.8,  246.1) (  389.5,   43.5) to ( 1057.4,  481.9)
   u_hbrot               6143       67859   8.4% (  251.0,  212.8) (  102.2,   35.9) to (  359.8,  402.6)
   map of 24 x 6 bins of 130.0 x 92.6 um, north at the top: a u_nlms, b u_fft16, c u_hbrot, d u_mac, e u_seq, f u_nrg, g u_odly
     ###bBBDDDDaAaAAAAAa#####
     eccBBBBBDDAAAAAAAAaaaaag
     ECCBBBBBBJAAAAAAAAAAAaAA
     ECcBBBBBBBAAAAAAAAAAAAAa
     ECCBBBBBFFAAAaaaaaaaaaaa
     eCCBBBBBFFfAa###########

The canceller now holds 46% of the cells and spreads over half the core
(x = 1,396 to 2,926 um), east of the FFT engine. Its centroid lies at
0.66 of the core width. The pair's centre (x = 2,419.57 um) lies inside
its 80% box, so release 6.0's rule passes, but ``u_mem_tap`` reaches the
east edge, 360 to 1,060 um east of the centroid. Its reads were the
longest of the partition (mean 797 um, longest 1,445 um), and the flow's
placement timing at the aged slow corner ended its worst paths there
(``two_lanes.u_mem_tap.u_sram`` to ``u_nlms.g_set[*].g_group[*].g_pair.tap_high[30]``).

The floorplan at 8df785d therefore centres the pair on the canceller's
centroid of the first placement (``sram_pair_centre`` 0.66 of the core
width in ``flow/imc_chan.tcl``): ``u_mem_ref`` at x = 1,358.40 to
2,061.23 um and ``u_mem_tap`` at 2,061.23 to 2,764.06 um, both MX, with
``u_mem_ref`` still on the side of the FFT that writes it. The south-east
corner (358 um) is left to the canceller's logic and the east pins.

.. list-table:: The two placements at two lanes (flow at 8df785d, stage ``5_place``)
   :header-rows: 1

   * - figure
     - pair in the south-east corner
     - pair centred under the canceller
   * - ``u_nlms`` centroid, x
     - 2,062.5 um
     - 2,186.5 um
   * - ``u_nlms`` 80% box, x
     - 1,396.3 to 2,926.3 um
     - 1,431.8 to 3,005.5 um
   * - pair centre, x
     - 2,419.57 um
     - 2,061.23 um
   * - ``u_mem_ref`` read data to 544 registers, mean and longest
     - 516 and 1,025 um
     - 689 and 1,241 um
   * - ``u_mem_tap`` read data to 512 registers, mean and longest
     - 797 and 1,445 um
     - 397 and 932 um
   * - both south macros, summed read wire (mean x registers)
     - 688,800 um
     - 578,100 um
   * - ``u_mem_ana`` read data, mean and longest
     - 657 and 970 um
     - 615 and 771 um
   * - ``u_mem_syn`` read data, mean and longest
     - 432 and 1,055 um
     - 255 and 1,246 um
   * - worst setup and total, ``func_aged`` slow corner, flow's placement
     - -0.225 ns, -35.6 ns
     - -0.157 ns, -19.9 ns
   * - worst paths
     - ``u_mem_tap`` into ``tap_high``
     - ``u_mem_ref`` into ``smp_low``

These are Manhattan distances on the placed database before the clock tree,
on the RTL of 96a6cbe. Centring takes 16% off the summed read wire of the
pair and 204 um off its longest read, and halves the total negative slack
of the placement. The read of ``u_mem_ref`` grows, since its west end now
stands under the FFT, and it carries the worst paths. The canceller's
centroid moved 124 um east after the pair moved, so the pair's centre now
lies 125 um west of it. A second placement with the pair at 0.70 of the
width was not run.

The rule for the placed partition stays release 6.0's: the pair's centre
lies inside the canceller's 80% box in x. Both placements meet it.

Pins
^^^^

``rx_i``, ``rx_q`` and ``rx_valid`` (33 pins) stay on the west edge below the
keep-out of ``u_mem_ana`` (y = 3.78 to 430.66 um), and ``rx_valid`` within
20 um of the partition's mid-height (y = 261.61 to 301.61 um). Every other
signal pin (138) stays on the east edge below the keep-out of ``u_mem_syn``.
The pair no longer reaches the east edge, so the east pins may now use the
whole edge down to the core's south edge (y = 3.78 to 412.47 um). At two
tracks of 0.42 um on Metal3 the 138 pins need 116 um of the 409 um.
``clk`` stays on Metal5 at mid-height of the east edge (y = 281.61 um),
where the trunk starts.

Clock trunk
^^^^^^^^^^^

The trunk still runs west from ``clk`` along the middle of the band to the
core's centre (x = 1,562.16 um), where the tree builder's balanced tree
begins. The run is 1,560 um (1,591 um at 07ab9ab), against 946 um in
release 6.0 and 1,377 um in release 5.1. From the centre the band's west
and east ends also lie 1,560 um away and its north and south ends 278 um,
so the farthest sink is 1,838 um from the centre, against 1,307 um in
release 6.0 and 1,625 um in release 5.1.

We timed a ``sg13g2_buf_16`` driving each length of trunk wire on Metal4 at
double width, at the aged slow corner with max RC (``scripts/wire_delay.tcl``
with ``TRUNK_CASES``). The last two rows model the path to the farthest
sink as trunk stages all the way, the spine and then the balanced tree's
branch in equal segments:

.. list-table:: Partition trunk stages, estimate
   :header-rows: 1

   * - stage
     - delay
     - worst slew
   * - spine with two repeaters, 3 x 520 um and 278 um on
     - 0.677 ns
     - 0.067 ns
   * - spine with one repeater, 2 x 780 um and 278 um on
     - 0.578 ns
     - 0.091 ns
   * - spine with three repeaters, 4 x 390 um and 278 um on
     - 0.783 ns
     - 0.057 ns
   * - 278 um, to the north or south end of the band
     - 0.172 ns
     - 0.049 ns
   * - farthest sink, release 7.0: 6 x 520 um and 278 um
     - 1.182 ns
     - 0.067 ns
   * - farthest sink, release 6.0: 4 x 473 um and 361 um
     - 0.829 ns
     - 0.063 ns
   * - farthest sink, release 5.1: 6 x 459 um and 248 um
     - 1.135 ns
     - 0.062 ns

The flow uses two repeaters (``trunk_repeaters`` 2), which keeps each
segment at 520 um and the slew at 0.067 ns, near release 5.1's 0.062 ns.
One repeater would take 0.10 ns out of the insertion at a slew of 0.091 ns,
still far below the leaves' 0.20 ns, and is the option if the partition's
insertion must come down.

Release 5.1 measured 1.542 to 1.834 ns from the partition's ``clk`` pin to
its registers and release 6.0 1.453 to 1.636 ns (``make measure``, slow
corner, nominal RC, no derates). Their latest sinks lie 0.70 and 0.81 ns
beyond the farthest-sink rows above. Adding the same to 1.182 ns, we expect
release 7.0's latest register at about 1.88 to 1.99 ns, 0.05 to 0.16 ns
later than release 5.1's. This is an estimate that mixes the aged slow
corner with max RC and the measured nominal figures, and the release run
measures it.

Top floorplan
~~~~~~~~~~~~~

The top is release 5.1's landscape form on the larger die. The positions
below are those of 07ab9ab's partition with the 60 um gap, as the flow
places them.

.. list-table:: Positions in the top (um, origin at the die's south-west corner)
   :header-rows: 1

   * - object
     - x
     - y
   * - partitions, all R0
     - 30.24 to 3,216.00
     - ``u_chan0`` 1,825.74, ``u_chan1`` 1,220.94, ``u_chan2`` 616.14, ``u_chan3`` 11.34
   * - partition ``clk`` pins
     - 3,216.00
     - 2,107.35, 1,502.55, 897.75, 292.95
   * - channels, 41.58 um
     - 30.24 to 3,216.00
     - from 1,784.16, 1,179.36 and 574.56
   * - gap
     - 3,216.00 to 3,276.00
     -
   * - top column
     - 3,276.00 to 3,417.12
     -
   * - mid-height fence at density 0.30
     - 3,276.00 to 3,392.12
     - 748.44 to 1,655.64
   * - die mid-height
     -
     - 1,200.15, inside the channel between partitions 1 and 2

Top pins
^^^^^^^^

The pins keep the edges of release 5.1, as ``flow/floorplan_top.tcl``
places them:

- ``rxN_i`` and ``rxN_q`` on the west edge level with partition N, and
  ``rx_valid`` within 20 um of mid-height on the west edge.
- ``outN_*`` on the east edge level with partition N.
- ``clk`` and ``bus_clk`` side by side on the east edge within 10 um of
  mid-height, on Metal5, each midway between two rails.
- ``s_axi_*``, ``chirp_start`` and ``bus_rst_n`` (108 pins) on the north edge
  over the gap and the column (x = 3,216.00 to 3,417.12 um), 209 places at
  two Metal4 tracks, 52% full.
- ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in*`` and ``scan_out*`` (39
  pins) on the south edge over the column.

H-tree
^^^^^^

``flow/trunk_imc_top.tcl`` places the root 20 um inside the column
(``trunk_inset``) at mid-height, (3,296.00, 1,200.15) um, 131.2 um west of
the ``clk`` pin. The two branches stand at the same x, level with the
channels between partitions 0 and 1 and between 2 and 3, 604.8 um above
and below the root. Each branch drives two leaf buffers, which stand in the
middle of the gap, half the gap (30 um) east of their partitions' ``clk``
pins at x = 3,246.00 um. A leaf is 352.4 um from its branch (302.4 um in y
and 50 um in x). With the first plan's 40 um gap the script would have put
the leaves 20 um east of the pins and 342.4 um from the branches, not the
30 and 332.4 um of the first plan. The total wire past a branch
is then the same, so the delay was not affected.

.. list-table:: H-tree stages, ``sg13g2_buf_16`` on Metal4 at double width, aged slow corner, max RC, estimate
   :header-rows: 1

   * - stage
     - release 5.1
     - release 6.0
     - release 7.0
   * - pin to root
     - 150 um
     - 100 um
     - 131 um
   * - root to branch, slew at the branch
     - 529 um, 0.067 ns
     - 756 um, 0.088 ns
     - 605 um, 0.073 ns
   * - branch to leaf, slew at the leaf
     - 305 um, 0.050 ns
     - 428 um, 0.059 ns
     - 352 um, 0.053 ns
   * - leaf to partition pin
     - 30 um
     - 30 um
     - 30 um
   * - root input to partition pin
     - 0.595 ns
     - 0.634 ns
     - 0.608 ns
   * - measured at the partition ``clk`` pins (``make measure``, slow corner, nominal RC)
     - 0.653 to 0.655 ns (run 49)
     - 0.887 to 0.899 ns (run 53)
     -

The estimate sits between releases 5.1 and 6.0. Release 5.1's layout came
in 10% over its estimate and release 6.0's 40 to 42% over, for reasons that the
estimate does not model. We therefore expect 0.608 x 1.10 to
0.608 x 1.42, about 0.67 to 0.86 ns, at the partition pins, and the
release run measures it. The top's registers are
balanced to that plus the partition's insertion, as before.

Column routing
^^^^^^^^^^^^^^

In release 6.0 the mid-height fence (density 0.45) and the first placement
density (0.58) were found by trial at global route, and no model of the
column's capacity backed them. For release 7.0 the fence density and the gap
are chosen from a count of the nets that cross the column against its
vertical tracks.

Across any height of the top, the partitions block every routing layer, so
a net with pins north and south of a horizontal cut crosses it in the
20.16 um strip on the west, or in the gap and the column on the east.
``scripts/column_crossings.tcl`` counts, on a placed DEF, the nets that
cross each cut east of the partitions. A net's span runs between the
lowest and highest of its cells in the gap and column and of the partition
pins it reaches. Nets to the partitions' west pins (``rx_valid``) are
counted too, a few more than cross the column. The supply at the cut is the
vertical tracks of the gap and column on Metal2 and Metal4, after the global
router's layer adjustments in ``flow/imc_top.tcl`` (``Metal2 0.65`` and
``Metal4-TopMetal1 0.15``, the share of each layer's tracks that the router
withholds):

.. list-table:: Vertical tracks across a horizontal cut in the gap and the column
   :header-rows: 1

   * - layer
     - pitch
     - share left to the router
     - release 6.0, 171.84 um
     - release 7.0, 40 um gap, 180.96 um
     - release 7.0, 60 um gap, 201.12 um
   * - Metal2
     - 0.48 um
     - 0.35
     - 125
     - 132
     - 146
   * - Metal4
     - 0.48 um
     - 0.85
     - 303
     - 320
     - 356
   * - Metal2 and Metal4
     -
     -
     - 428
     - 452
     - 502

TopMetal1 adds about 63 to 75 tracks on the same basis, less its power
straps, and the script leaves it out.

Release 6.0's top (stage ``4_gplace`` of run 54's clean build, whose
layouts are run 53's) gives the scale. In rows of 3.78 um its count peaks
at the ends of the mid-height fence, 593 nets at y = 1,918.3 um, just
above the fence's north end (1,916.46 um), and 562 at y = 1,109.4 um, just
above its south end (1,107.54 um), against 412 to 434 around mid-height.
About 100 um beyond either end it is below 500 again. In rows of 75.6 um:

.. code-block:: text

   column and gap 171.84 um wide from x = 1925.76; upright tracks 428 (Metal2 125, Metal4 303)
        y um   nets  share of tracks
      1031.9    414  0.966
      1107.5    562  1.312
      1183.1    491  1.146
      1485.5    430  1.004
      1863.5    535  1.249
      1939.1    574  1.340
      2014.7    467  1.090
   peak 593 nets at y = 1918.3 um, 1.384 of the upright tracks

The peak is 1.38 times the adjusted supply, and that top routed and signed
off. The count is therefore no bound on the router's demand at the cut,
since crossings also take TopMetal1, the die's margins and the share of
Metal2 that the adjustment withholds from global routing only. It does
show where the column is tight: at the fence's ends, where the nets between
the fence's members and the rest of the column leave it.

The rule takes release 6.0 as the measure. On the top's first placement the
highest share at any row of 3.78 um must stay at or below 1.38 of the
upright tracks, 693 nets on the 502 tracks of the 60 um gap. If a row at
the fence's ends exceeds it, the fence is made taller at a lower density,
which spreads the same nets over more rows. Where the peak lies outside the
fence, the first placement density is lowered instead.

We counted the top's first placement on the partition laid out at 71b8896,
with 11-row channels, and ran each variant to global routing
(``flow/route_global.tcl``) in a folder of its own, with the flow's scripts
and one setting changed:

.. list-table:: Top's first placement (``4_gplace``), busiest row of 3.78 um, and global route
   :header-rows: 1

   * - variant
     - gap
     - fence density and box
     - peak nets (share of tracks)
     - global route
   * - first plan
     - 40 um
     - 0.45, 116.0 x 604.8 um from y = 899.6 um
     - 1,372 at y = 901.5 um (3.03 of 452)
     - failed: 1,541 nets must cross y = 619 to 1,037 um on 944 tracks
   * - lower fence density
     - 40 um
     - 0.35, 116.0 x 778.7 um from y = 812.7 um
     - 1,347 at y = 383.7 um (2.98 of 452)
     - failed: 1,579 nets across y = 432 to 1,166 um on 1,052 tracks
   * - wider gap
     - 60 um
     - 0.35, 116.1 x 774.9 um from y = 812.7 um
     - 1,178 at y = 814.6 um (2.35 of 502)
     - failed: 1,561 nets across y = 432 to 1,037 um on 1,138 tracks
   * - wider gap, lower density (chosen)
     - 60 um
     - 0.30, 116.1 x 907.2 um from y = 748.4 um
     - 645 at y = 1,657.5 um (1.29 of 502)
     - routed: 7,803 gcell edges over the adjusted capacity by 14,659
       tracks, all with free tracks left

The failures are the global router's GRT-0116, and the routed variant's
overflow is its GRT-9010 summary. Release 6.0's clean top gives 10,193
edges and 21,784 tracks in the same summary.

Earlier trials on the first floorplan's narrower partition (96a6cbe, 40 um
gap) routed globally with peaks of 1.65 (fence 0.35) and 1.79 (fence 0.45),
but neither was detailed-routed. A fence at 0.28 put the peak south of the
fence at 2.73, and a first placement density of 0.50 or 0.66 gave 2.45 and
2.85. At y = 805 um in that placement, 253 of the 807 crossing nets were
repair buffers of the timing-driven placement, 117 were driven by
``u_coef_bank`` and 98 by ``u_ifd``.

The peak always lies at or just beyond one end of the mid-height fence,
and it moves by a factor of two between placements that differ in one
setting. Every placement above about 2.3 of the tracks failed global
routing, and the chosen one lies at 1.29, inside the rule. The flow
therefore takes the 60 um gap and the fence at 0.30 (``column_gap`` and
``fence_density`` in ``flow/imc_top.tcl``). The first placement density
stays 0.58. Shares between 1.38 and 2.3 are not known to route in detail,
so the rule stays at release 6.0's 1.38, and the release run counts the
crossings again on its own first placement.

The fence's members are found as in release 6.0, 504 cells of 31,491 um2.
At 0.30 in the 116.12 um of the column west of the clock pins' keep-out,
they need 904.0 um, so the fence takes 240 rows (907.2 um), y = 748.44 to
1,655.64 um. The flow reports:

.. code-block:: text

   mid-height fence: 504 cells (59 launching, 99 bank registers), 31491 um2, 116.1 x 907.2 um from 748.4 um

Gated fences
^^^^^^^^^^^^

In release 6.0 a gated leaf of the coefficient store ran 950 um and skewed
two neighbouring flops by 0.42 ns, which only the hold repair closed. Each
clock gate of ``u_coef_bank`` is therefore held with its registers in a
fence of its own for the second global placement (``flow/gated_groups.tcl``,
``gated_density`` 0.5):

- A gate whose registers the floorplan already fenced joins that fence.
- Each other gate's box holds the cell area of the gate and its registers
  at 0.5. Its widest side is the column's width (x = 3,276.00 to
  3,417.12 um, the partitions' east edge plus ``column_gap`` to the core's
  east edge), and its height is the whole rows that the area needs at that
  width. A smaller group gets a box as near square as whole rows allow.
- The box is centred on its registers' centroid from the first placement,
  then held inside the column in x and inside the core in y.
- A box that overlaps a fence of the floorplan (the mid-height fence) moves
  off it to the nearer end, north of 1,655.64 um or south of 748.44 um.
- Boxes that then overlap are joined into one group and boxed again, until
  none overlap. The joining sees the moved boxes, so two fences cannot
  overlap after a move.

The top's second global placement at c176de0 reports:

.. code-block:: text

   gated groups: 6 fences for the registers of u_coef_bank, longest side 166.3 um; 2 gates joined a floorplan fence

The script does not check a box against the 25 um hard blockage at the
clock pins, does not check a moved box against the core's north and south
edges again, and does not stop when a group cannot fit in the column. The
box's width rounds up to whole sites, so it can pass the column's west
edge by less than one site. The floorplan check does not yet test that
every gated region lies inside the column.

Port budgets
~~~~~~~~~~~~

The partition's budgets (``constraints/imc_chan.sdc``, PORT BUDGETS) are
derived again from the landscape top's distances, with
``scripts/wire_delay.tcl`` as in release 6.0 (``sg13g2_buf_8`` every
300 um at the aged slow corner with max RC, and the register's own
0.351 ns taken off).

``rx_valid`` runs from the top's pin at mid-height of the west edge
(y = 1,180.15 to 1,220.15 um) to the west pins of partitions 0 and 3,
867 to 947 um in y and 30 um in x, 0.90 to 0.98 mm. The top side is the
SoC's 2.9 ns, the port buffer (0.1 ns), 0.885 ns of repeated wire (1.236 ns
for 1.0 mm less the register) and 0.1 ns for the branch loads, 3.99 ns in
all. The budget stays 4.3 ns, which keeps 0.31 ns for the skew between the
top's clock and the partition's (0.2 ns in release 6.0). The path inside
the partition, through its port buffer to ``u_seq.u_cg_sample0``, does not
change with the lanes. The top's own path from the same pin to
``frame_ctrl`` in the fence runs 3.28 mm to the fence's west edge and up to
3.85 mm to its far corners (x = 3,392.12 um, 455 um off mid-height),
against 2.05 mm in release 6.0 and 2.9 mm in release 5.1. Extrapolated
from 2.426 ns at 2.9 mm at 0.628 ns a mm (the slope between the 2.0 and
2.9 mm rows), it takes about 2.67 to 3.02 ns of the 3.547 ns that the
block keeps after the SoC's 2.9 ns. Flat timing checks it.

In the shift modes the scan pins stand on the south edge over the column
and partition 0's highest east pin at (3,216.00, 2,238.21) um, 2.30 to
2.44 mm away. Between the table's 2.0 and 2.9 mm rows, 2.44 mm takes about
2.14 ns, so the top side is 10 ns, the port buffer and 1.79 ns of wire,
about 11.9 ns. The budget stays 13.0 ns and keeps 1.1 ns. Release 5.1's
12.0 ns would keep 0.1 ns.

.. list-table:: Partition port budgets of release 7.0
   :header-rows: 1

   * - ports
     - modes
     - longest top wire
     - top side, estimate
     - budget (max)
     - release 6.0
   * - ``rx_valid``
     - ``func``, ``func_aged``
     - 0.98 mm
     - 3.99 ns
     - 4.3 ns
     - 4.3 ns (1.20 mm)
   * - every port
     - ``shift``, ``shift_aged``
     - 2.44 mm
     - 11.9 ns
     - 13.0 ns
     - 13.0 ns (3.03 mm)

The other budgets stay as release 6.0 has them. The broadcasts leave the
fence, and with the fence 907 um tall their longest run, from its
north-east corner to partition 3's lowest east pin, is about 1.82 mm
against 1.92 mm in release 6.0.

Power
~~~~~

Release 6.0 reads 35.91 mW per partition and 149.78 mW for the block (run
53), 3.09 and 16.02 mW under the goals. ``make power-breakdown`` on run 53's
sign-off gives the canceller 9.914 mW of the partition: flop clock 2.346,
flop data 1.838, clock gates 0.136, clock tree 1.089, repair 0.709 and other
logic 3.797 mW.

The second lane adds to these, in the workload:

- SRAMs: about 4,400 more reads of each south macro and 3,040 more tap
  writes. Charged per access at the single-port views' 26.006 pJ a read and
  33.450 pJ a write over the workload's 13,409 cycles, that is
  (8,800 x 26.006 + 3,040 x 33.450) pJ / 89.40 us = 3.70 mW. Sign-off's
  timer weighs a two-port macro's read and write ports by the square of
  their enable duty and reads about 1.5 to 1.8 mW of it.
- The canceller's logic and registers, estimated two ways. Counting the
  added parts (three multipliers, a squarer pair and about 313 lane
  registers) gives about 3 mW. Scaling the canceller's flop and clock
  classes by its flop count (+672, 51%) and its repair and logic classes by
  its logic area (+101,600 um2, 91%) gives 6.85 mW: flop clock 1.19, flop
  data 0.93, clock gates and tree 0.62, repair 0.65 and other logic
  3.46 mW.
- The 143 registers of 07ab9ab, at most 0.45 mW if they cost what the
  canceller's registers cost on average.

.. list-table:: Power at the workload, 150 MHz, typical corner (mW), estimate before layout
   :header-rows: 1

   * - figure
     - release 6.0 (run 53)
     - added by the second lane
     - release 7.0, estimate
     - goal
   * - partition: clock tree and gates
     - 4.020
     - 0.37 to 0.62
     - 4.4 to 4.6
     -
   * - partition: registers
     - 11.454
     - 1.27 to 2.57
     - 12.7 to 14.0
     -
   * - partition: logic
     - 14.730
     - 1.36 to 4.11
     - 16.1 to 18.8
     -
   * - partition: SRAMs
     - 5.707
     - 1.5 to 1.8
     - 7.2 to 7.5
     -
   * - partition, each
     - 35.911
     - 4.5 to 9.1
     - 40.4 to 45.0
     - 39.0
   * - top's own cells
     - 6.136
     - none
     - 4.3 to 6.1
     -
   * - whole block
     - 149.781
     -
     - 165.9 to 186.2
     - 165.8
   * - partition with the SRAMs charged per access
     - 41.377
     - 6.7 to 11.0
     - 48.1 to 52.4
     - 45.4 (release 2.1 counted the same way)
   * - block with the SRAMs charged per access
     - 171.645
     -
     - 197 to 216
     - 191.3

The low end splits the 3 mW of the first estimate as 0.37 mW of clock,
1.27 mW of registers and 1.36 mW of logic, in the proportions of the
canceller's classes in run 53. The block takes four partitions and the top's own
cells, 4.3 mW in the low case (release 5.1's landscape top) and 6.1 mW in
the high one.

At either end the partition is over its goal, by 1.4 to 6.0 mW, and so is
the block, by 0.1 mW at the low end with the smaller top. Charged per
access, the estimate also misses release 2.1's per-access budgets: the
partition's 48.1 to 52.4 mW is 2.7 to 7.0 mW over 45.4 mW, and the block's
197 to 216 mW is 5.7 to 24.7 mW over 191.3 mW. This miss is larger than
the one on sign-off's figure, because the added SRAM accesses cost 3.70 mW
per access and only 1.5 to 1.8 mW as sign-off reads them.

The two measures in the canceller that the review proposed are already in
the RTL of 96a6cbe, so the figures above include them:

- The second lane's sample and tap sets (``smp_high``, ``tap_low``,
  ``tap_high``) load on their group's landing gate (``u_cg_land``), so
  they are clocked only in the cycles that load them.
- Both lanes' operands load on one gate (``u_cg_operand``) only for
  products that are used, every filter product and the error and update
  products of a frame that adapts, and hold otherwise.
- The landscape top helps the block only. Its own cells drew about 4.3 mW in
  release 5.1 against 6.14 mW in the portrait release 6.0, most of the
  difference in the clock tree and repair of the 3 mm column.

Power closure
^^^^^^^^^^^^^

The first full pass of this release (both levels laid out and signed off)
measures the power on the layout, and sign-off's figure is the one held to
39.0 and 165.8 mW. ``make sram-power`` then gives the per-access figures
from the same sign-off folders, since ``scripts/power_activity.py`` and
``scripts/sram_power.py`` now handle two lanes (the checks section). The
three attempts below belong to the closure that follows that pass. None has
been made, and every saving is an estimate:

.. list-table:: Attempts at the partition's power, in the order they are made
   :header-rows: 1

   * - attempt
     - estimated saving, partition
     - basis
     - cost
   * - 1. The flow's repair aim ``AIM=power`` (REPAIR AIM in
       ``flow/imc_chan.tcl``)
     - 0.73 mW
     - runs 43 and 44, measured at sign-off on release 4.0's RTL
     - 0.33 ns of ``func_aged`` setup slack in those runs
   * - 2. Read data kept off the D pins of the prefetch registers that do
       not load
     - 0.8 to 1.0 mW
     - 0.041 pJ a D toggle (the power section), 18,700 reads of the four
       south ports in the workload
     - about 1,024 AND gates (9,300 um2) and one gate on the SRAM read path
   * - 3. Clock gates for the canceller's free-running registers that
       mostly hold, first ``tap_b_word``
     - 0.19 to 0.41 mW
     - ``make power-activity`` on 96a6cbe's RTL: 28.4 and 62.5 unchanged
       edges a cycle at 0.044 pJ
     - one gate cell a word

Attempt 1 gives back the margin that release 3.0's aim keeps for the SRAM
and MAC paths. The placed partition at 96a6cbe was at -0.157 ns, so it is
made only if the routed partition of the first pass keeps more than
0.33 ns in ``func_aged``.

Attempt 2 changes the RTL. Each south port's read data reaches the D pins
of all eight landing groups (two sets of four), and ``u_mem_ref`` port A
also ``desired``, while only one group loads. A toggle costs 0.041 pJ at
every D pin even with the clock gated, so 134 reads a frame with 16 bits
changing and 8 or 9 pins a bit give about 18,000 toggles, 740 pJ in a
640 ns frame, 1.16 mW. An AND gate per read data bit and group, enabled by
that group's landing enable (``land_group[group]`` and ``land_set``, both
registers), keeps the bus off the other seven groups. The Liberty gives the
AND gate's inputs no internal power, so the bus now costs the gate's pin
charge alone. The saving is less than 1.16 mW, because the loading group's
D pins now go from zero to the word and back at each read, and the gates'
own outputs switch. The function at the ports and of every register is
unchanged, since a register whose clock is gated ignores its D pin and the
loading register takes the same word in the same cycle. The testbench and
``make trace-release`` cover it. The gate lies on the SRAM read path, the
tightest path of the partition, so the attempt is made only if the read
paths keep at least one AND gate's delay of margin after the clock advance
in the first pass. Isolating per set instead of per group takes 256 gates
and saves about half.

Attempt 3 gates registers that load through a hold mux on the free-running
clock. ``tap_b_word``, port B's write word, takes 32 edges a cycle, and
88.8% of them leave it as it was. A gate on ``wr_go`` saves 28.4 edges a
cycle at 0.044 pJ, about 0.19 mW. The canceller's 71 free-running flops
hold at 62.5 edges a cycle in all, so gating the others too saves at most
0.41 mW.

The three together save about 1.7 to 2.1 mW on these estimates. That covers
the low end of the sign-off miss (1.4 mW) but not the high end, and not the
low end of the per-access miss (2.7 mW). Each attempt is powered with
``make power-place`` on the placed partition before it is routed, and each
gets a run record with the figure before and after. A goal that the first
pass misses stands in ``signoff/pending`` with its figure, and so do the
per-access figures of ``make sram-power`` under a key of their own while
they miss 45.4 and 191.3 mW. The release goes on with a miss only after
all three attempts have missed it, and the row then gives the best figure
and its cause.

One trunk repeater instead of two is not counted as an attempt. It removes
one ``sg13g2_buf_16``, about 0.08 pJ of internal energy a transition and
17 fF of input at the typical corner, 0.03 mW at 150 MHz. It stays the
option for the partition's insertion delay (Clock trunk, above).

``make power-activity`` follows the restructured canceller since ea1154a
(the filter sum's carry-save rows and the held squares), so attempts 2 and
3 can take its counts.

The first full pass (run 56) measured far more than the estimate: 47.37 mW
for the partition and 194.95 mW for the block on sign-off's figure, 8.37
and 29.15 mW over the goals. The canceller draws 19.27 mW against 9.91 mW
in release 6.0, more in every class (flop clock 3.93, flop data 3.64, clock
tree 1.89, repair 2.36, other logic 7.34 mW), and the reference and tap
memories 4.45 against 2.75 mW. The three attempts above cannot close that,
so the closure must look first at where the canceller's 9.35 mW went,
beginning with its repair buffers, which grew 3.3 times, and its other
logic, 1.9 times, against 1.7 times for its flops' clock power.

Canceller at two lanes
~~~~~~~~~~~~~~~~~~~~~~

The filter sum takes five operands a cycle at two lanes against three.
Run 55 synthesized the canceller alone (``make nlms-timing``) and the
partition before and after the timing change of 07ab9ab. At 6.667 ns the
lone unit meets the period by synthesis's estimate of the layout in both
states (0.04 and 0.06 ns to spare), because synthesis buys the time with
larger cells. At 5.5 ns, where it can no longer do so, the filter sum went
from -0.58 to +0.26 ns and the error turn from -0.53 to -0.07 ns. The lane
multipliers (-0.67 to -0.70 ns) and the squares (-0.73 ns) are now the
unit's deepest paths, and neither was restructured. At 6.667 ns the
partition's synthesis keeps +0.12 ns by its own estimate, with its latest
path no longer in the canceller but in the rotator. The change keeps the
4-cycle error budget (ne is in the product registers in cycle 7), and the
unit test's error-budget assertion held at both lane counts. At global
placement before repair the canceller's worst path went from -0.863 to
-0.813 ns, but unbuffered nets of high fanout decide these figures, so
they do not rank the paths. The partition was not repaired or routed on
07ab9ab.

The canceller's unit test (772ee25) gains a near-zero and rising stretch
of 26 frames at two lanes and checks that each lane passes an update
product through its shifter at every shift from -6 to 43. Its failing case
``make nlms-shift-bad`` masks shift -6. Four hand-made lane 1 mutants
(4d7e50b, ``make nlms-mutants``) are all caught, the left shift only by the
stretch. The canceller section of this specification describes the
carry-save sum, the operand pick and the error budget at two lanes.

The testbench runs at two lanes on cases written by the model with eight
taps a subband (09f59fc, all 12 runs pass). The case generator stops unless
the workload writes nonzero words to taps 4 to 7 on every channel (763 to
767 per channel in the workload), and the workload run counts the nonzero
writes on port B of each partition's ``u_mem_tap`` (731 to 759 a tap,
55c173d).

Depth at four and eight taps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make depth-taps`` writes the model's depth (dB, lower is deeper) at four
and eight taps into the table below, on the convergence study's input and
on the four channels of the workload case drawn again without its bursts.
Eight taps are shallower everywhere, so no gain is claimed.

.. include:: depth_taps.rst

Against release 6.0
^^^^^^^^^^^^^^^^^^^

``make trace-release`` runs the testbench's 12 runs on the release 7.0 RTL
and on release 6.0's (1f5d0b1, one lane), both on the two-lane cases, and
compares every pin and bus-readable register at every edge. Up to the first
frame that adapts both compute the same function, because taps that were
never updated are zero. The allowed differences
(``tests/trace/release_6_0_allowed.txt``) are ``ID`` and its read data in
every run, and from the first edge with the adapt flag high the partition
outputs and output pins of every run, ``sts_sat`` of the channels whose
saturation follows the taps differently, and ``EVENTS`` in ``reset_clk``,
whose ``SAT`` bit only release 6.0 sets. The release side's verdict is not
judged, since a one-lane RTL cannot meet the eight-tap outputs or the new
``ID``. All 12 runs pass on the RTL of 96a6cbe, and every other signal is
equal at every edge. The first difference other than ``ID`` comes at least
587 edges after the adapt flag first rises. The checks section gives the
method and the failing case.

Measurements
~~~~~~~~~~~~

The figures above that come from neither a run record nor the arithmetic
were made with these commands, with ``KIT_LEFS`` set to the Makefile's list
of the kit's LEF files:

.. code-block:: text

   make THREADS=4 breakdown                      # at 96a6cbe, and in a checkout of 1f5d0b1
   make THREADS=4 synth-chan                     # at 96a6cbe, and in a checkout of 07ab9ab
   PLACED_DEF=build/imc_chan/5_place.def MAP_SIZE="24 6" \
     openroad -no_splash -exit scripts/unit_density.tcl
   OUT=build/wire openroad -no_splash -exit scripts/wire_delay.tcl
   OUT=build/wire_trunk TRUNK_CASES="htree_landscape_70 {131.2 604.8 352.4 30} \
     htree_landscape_70_gap40 {131 604.8 342.4 20} \
     htree_portrait {100 756 428 30} htree_landscape {150 529.2 305 30} \
     spine_two_repeaters_70 {520 520 520 278} spine_one_repeater_70 {780 780 278} \
     spine_three_repeaters_70 {390 390 390 390 278} \
     far_sink_70 {520 520 520 520 520 520 278} far_sink_60 {473 473 473 473 361} \
     far_sink_51 {459 459 459 459 459 459 248} band_278 {278} band_361 {361}" \
     openroad -no_splash -exit scripts/wire_delay.tcl

The column's crossing count of release 6.0 was read from run 54's build
of 1f5d0b1, with the release 6.0 partition's LEF view added to
``KIT_LEFS``:

.. code-block:: text

   PLACED_DEF=build/imc_top/4_gplace.def UPRIGHT_LAYERS="Metal2 0.48 0.65 Metal4 0.48 0.15" \
     openroad -no_splash -exit scripts/column_crossings.tcl               # rows of 75.6 um
   CUT_STEP=3.78 PLACED_DEF=... openroad -no_splash -exit scripts/column_crossings.tcl

Release 7.0's tops were counted the same way at stage ``4_gplace``, with
the release 7.0 partition's LEF view in ``KIT_LEFS`` and ``CUT_STEP=3.78``,
and each variant was then run through ``flow/route_global.tcl``.

The density runs read the partition placed by the flow at 8df785d on the
RTL of 96a6cbe, once with the pair in the south-east corner and once
centred. The cell type figures of the canceller compare the ``nlms``
sections of the two breakdowns' ``units.rpt``. The outline rows were worked
out from the floorplan scripts' formulas and the cell areas above, and only
the row of 147 core rows and 11-row channels was floorplanned by the flow.

Integration notes
~~~~~~~~~~~~~~~~~

The integration notes end at release 6.0, and an SoC team that kept release
6.0's figures would balance its interface registers to the wrong clock
insertion. The release writes a release 7.0 section of
``doc/integration.rst`` with the closure's figures, measured on the
released layouts, which lists for the SoC what changes against release 6.0:

- the outline, landscape again, and every pin position
- clock insertion from the ``clk`` pin to the top's registers and to the
  partitions' registers (``make measure``). Release 6.0 gives 2.284 to
  2.424 ns, and this plan expects 2.55 to 2.85 ns (0.67 to 0.86 ns to the
  partition pins and 1.88 to 1.99 ns inside), 0.27 to 0.43 ns later.
- the margins against the crossing allowance of 0.270 ns late and 0.234 ns
  early, from flat timing
- power of both levels on sign-off's figure and per access, with any goal
  that stays missed and its cause
- the supply feed points of the new straps (``make power-feed``, a new
  ``signoff/imc_top.feed.toml``)
- the scan chain lengths, since a partition holds 5,104 registers against
  4,293, so release 6.0's patterns do not fit
- ``ID`` 0x494D4304

What this plan leaves to the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline and the die goals rest on 07ab9ab's cell area, computed from
  its synthesis and floorplanned by the flow at 71b8896. The goals join the
  limits at RTL freeze, on the floorplan of the released RTL.
- The column's crossing count on the release run's own first placement,
  against the rule of 1.38 of the upright tracks. The chosen fence and gap
  were routed globally only, not in detail.
- The partition's power at two lanes is over its goal on this estimate.
  The first full pass measures it at sign-off on the layouts, and the three
  attempts of Power closure follow. ``make sram-power`` gives the
  per-access figures from the same sign-off folders.
- Clock insertion at both levels, the port budgets' margins and the read
  wires after the clock advance are estimates here. The release run
  measures them and sets them beside release 6.0's.
- The release 7.0 section of the integration notes.
