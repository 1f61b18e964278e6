Area recovery (release 2.0)
---------------------------

Release 1.1 met every timing and layout target, but its partition holds
41,356 cells and 623,967 um2 of standard cells with scan flops before repair,
twice the planning estimate, and the die is 7.47 mm2. Release 2.0 takes at
least 20% of the partition's standard-cell area out (to 499,000 um2 or less)
without changing what any port or register shows, shrinks both outlines with
it, and adds spare cells for metal-only changes.

Where the area is
~~~~~~~~~~~~~~~~~

``make breakdown`` synthesizes the partition with its units kept apart and
counts the final layout's cells by origin. Run 19 gives, for the release 1.1
RTL and layout:

.. list-table:: Partition area by unit, release 1.1 (run 19)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - flop area (um2)
     - logic area (um2)
     - with scan flops (um2)
   * - ``fft16``
     - 14,795
     - 2,025
     - 99,202
     - 122,392
     - 250,988
   * - ``nlms``
     - 13,817
     - 1,197
     - 58,640
     - 119,498
     - 195,513
   * - ``hbrot``
     - 5,887
     - 176
     - 8,622
     - 54,442
     - 65,619
   * - ``pfb_mac``
     - 3,234
     - 144
     - 7,054
     - 29,304
     - 38,448
   * - ``nrg``
     - 1,603
     - 170
     - 8,328
     - 13,764
     - 24,560
   * - ``chan_seq``, ``nlms_recip``, ``chan_odly``, ``sfb``, ``afb``, glue
     - 2,232
     - 568
     - 27,826
     - 14,877
     - 50,946
   * - total
     - 41,568
     - 4,280
     - 209,672
     - 354,277
     - 626,074

Flops with their scan multiplexers are 43% of the area. The logic splits as
follows. Multiplier areas are estimates from synthesizing one operator of
the same widths alone at 7.35 ns (a 21 x 17 product 13,300 um2, 24 x 16
14,000 um2, two 16-bit squarers and their sum 9,200 um2).

- Multipliers, about 170,000 um2: three in ``hbrot`` and three in ``fft16``
  (one complex product each), four and a squarer pair in ``nlms``, two in
  ``pfb_mac`` and a squarer pair in ``nrg``.
- Read and write multiplexing of storage held in flops, about 95,000 um2 by
  difference: the FFT's two working sets of 16 complex 20-bit words and its
  error buffer, read through 32-to-1 multiplexers, and the canceller's two
  prefetch register sets, read through 8-to-1 multiplexers.
- Adders, rounding, saturation and control make up the rest.

Repair added 8,329 cells and 70,102 um2 to the final layout (rebuffering
47,913 um2, hold buffers 10,264 um2, the clock tree 10,348 um2, port buffers
1,577 um2), and resizing 13,860 um2 more.

Changes
~~~~~~~

Every change below keeps each value at every port and register of the
partition's interface bit-exact and in the same cycle. The products are
exact integers before any rounding, so a different way of forming the same
product changes nothing downstream. Latency stays 1,024 cycles, the sample
interval 12 cycles, the normalized error is ready within 4 cycles of a
subband's last filter product, ``NLMS_LANES`` stays 1, and the four SRAMs keep
their instances, words and widths.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - expected saving (um2, with scan)
   * - ``hbrot``, ``fft16``
     - one complex multiplier and one set of product registers serve both
       units; products by the trivial factors -1 and -j are formed by shift
       and negation; the butterfly order within FFT stages 0 and 1 is chosen
       so that no two other products fall in one cycle
     - 42,000
   * - ``nlms``
     - the complex product takes three multipliers (25 x 16 and two
       24 x 17): the filter loads conj(w), the pre-adds are registered with
       the operands, and three 40-bit product registers replace four
     - 14,500
   * - ``nlms``
     - the port-B write data pins of ``u_mem_tap``, which one lane never
       writes, are driven from the port-A register
     - 2,000
   * - ``nlms``
     - one tap register set in place of two: each tap of the next slot lands
       in its register in the cycle after the update has read it, and one
       desired-sample register in place of two
     - 10,000
   * - ``fft16``
     - errors of subbands 4 to 7 are written into inverse working-set
       positions 4 to 7 after they have drained, so the error buffer keeps
       four words
     - 8,000

The sum is about 77,000 um2, 12% of release 1.1 on the flat basis
(623,967 um2), against the 124,967 um2 that 20% needs. No change that this
plan can show to be exact closes the gap: the two FFT working sets and the
error buffer (1,536 flops) are the largest block, and the frame schedule keeps
them live together (at phase 50 the forward set holds 16 words, the inverse
set 10 and the error buffer 4). The figure that counts is the flat synthesis
with scan flops, before repair, as for release 1.1. What the measured results
give, and the attempts behind them, go into the run records, and a missed
target stays listed with its best figure.

Four candidates were dropped or changed after the review:

- Merging the FFT's operand and sum-and-difference stages as planned moves
  every butterfly's product one cycle earlier, onto the rotator's phases
  (forward stage 0 at 31 + 3i meets the rotation of branch i + 9), and moves
  ``nrg_valid`` and the saturation flag one cycle earlier at the ports. It is
  kept only in a form that moves no phase: the butterfly's decode is
  registered in its issue cycle c, the working set is read straight into the
  sum and difference registers in c + 1, and the product (c + 2) and the
  write-back (end of c + 3) stay. The spectrum pair gets 16-bit registers of
  its own.
- Storing the squares that ``nrg`` forms in ``u_mem_tap`` needs port cycles
  that slot 6 uses for the tap prefetch (phases 76 and 77), and a read of the
  oldest square before it is overwritten. A version with a holding register
  and the oldest square read first passed the twelve runs and saved about
  5,000 um2 net (run 20). It is not taken, because it changes the tap
  memory's contents and port table and ties the canceller to the order in
  which the last FFT stage forms the bins.
- The third sample register of ``chan_seq`` is not redundant: an off-grid
  ``rx_valid`` in either of the two cycles after a grid sample would
  overwrite that sample, and the ``offgrid`` run fails without it.
- Letting synthesis remove constant and equal registers saves 68 flops
  (about 4,300 um2), and the sign-off comparison of the RTL could then no
  longer pair them.

Shared complex multiplier
~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator multiplies a branch sum in phase 4 + 3b and an inverse output
in phase 36 + 3m. An FFT butterfly issued in cycle c multiplies in cycle
c + 2. Only FFT stages 0 and 1 use twiddles other than T0 = -1 and T4 = -j,
and only rotator factors other than R0 = -1 and R8 = -j need the multiplier,
so 20 butterflies and 28 rotations a frame use it, against 96 cycles.

With the butterflies in natural order, non-trivial uses meet in phases 7 and
10 (inverse stages 0 and 1 against forward rotations) and 57 (forward stage 1
against the rotation of inverse output 7). The order within a stage is free
(see the FFT engine in the arithmetic section), so each stage takes an order
in which a trivial butterfly falls on those phases. A script checks the
chosen orders: no two non-trivial products in one cycle, every butterfly
reads results written at least one cycle before, the forward pass ends by
phase 78, and the inverse outputs are written before they drain.

The operands reach the multiplier through a two-way selection by phase, so
the multiplier path grows by one multiplexer. The product registers and the
factor registers are shared. Trivial products of the FFT fall on cycles with
rotations (stages 2 and 3 in 16 to 31 and 62 to 77), so they keep a 22-bit
register of their own. The rotator's factors -1 and -j still go through the
multiplier, which is free in those phases, so no FFT product may fall in
any of the 32 rotation phases.

Geometry
~~~~~~~~

The partition keeps its arrangement (two SRAMs on the north edge at the
corners, pins facing south, two side by side in the middle of the south edge,
pins facing north). Its core becomes 5.6 times as wide as high, against 5.45,
because the top column narrows with the die height. At the target of
499,000 um2 the core is

   499,000 / 0.53 + 419,060 = 1,360,570 um2, 2,760 x 493 um

and the die 2,770 x 500 um (1.385 mm2). The logic band between the north and
south keep-outs is about 200 um high, the south pair (1,425.7 um with its
keep-outs) fits between the north SRAMs' keep-outs in x, and every SRAM pin
faces the logic.

The top stacks four such partitions with three 40 um channels, 2,120 um plus
its margins. The top column takes the top's cell area at 56%, about 150 um
at the release 1.1 top's area (136.64 x 2,328.48 um today). The die comes to
about 3,000 x 2,145 um (1.40:1, 6.4 mm2). At 600,000 um2 in the partition the
core is 2,926 x 523 um and the die about 3,160 x 2,250 um, still 1.40:1,
because the top column is narrow and both sides scale together. Both
outlines are derived by the floorplan scripts from the measured areas, and
the configurations carry the release's die areas as goals.

The clock trunks keep their structure: in the partition a Metal4/Metal5
trunk at double width and spacing runs west along the middle of the logic
band, with its repeaters as the floorplan section gives them, and is about
7% shorter; in the top the H-tree's branches
to the partition pins shorten with the column. The power grid keeps its
straps (Metal5 over the SRAMs at 20 um pitch, TopMetal1 at 75.6 um in the
partition, TopMetal2 at 75.6 um over the die). The partition's static drop
was 0.051% in release 1.1, far inside its 2.0% share, and the top's 0.165%
inside its 1.0%; a smaller die shortens every path from the feed points, so
both shares hold.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes, 1% of the level's
cells after synthesis rounded up to whole groups (at least 0.8%, which the
floorplan check holds), fixed on a regular grid of places over the free rows
before the first global placement, so that the scan stitch after it takes
their flops in, inputs tied low within the group, named ``spare_*``. Groups of 16 follow the gates that the release 1.1 ECO's
cones used (217 two-input NANDs, 82 inverters and 72 NORs of its 778 cells):
five ``sg13g2_nand2_1``, two ``sg13g2_inv_1``, two ``sg13g2_nor2_1``, one
each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``,
``sg13g2_xnor2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_2``, and one
``sg13g2_sdfrbpq_1``, which is clocked and stitched into a scan chain so
that the design stays full scan (the top's spare flops alternate between
``clk`` and ``bus_clk`` by group, each in its own clock's chain). The floorplan check counts them by kind, and fails below
0.8% or on an input that is not tied. CI runs it at global placement of the
partition, after the spares are in.

Register names
~~~~~~~~~~~~~~

Register instances in every netlist carry the RTL's names without the cell
type that synthesis appends, so the scan chain report, the hand-off netlists
and a later change list read as the RTL does.

Result
~~~~~~

The three attempts of run 20 took the flat synthesis with scan flops from
623,726 to 537,917 um2, and the floorplan measured 538,115 um2 against
623,967 in release 1.1 (run 23), 13.8% less. The 20% target is missed by
about 39,000 um2 and stays in the pending list with its cause. The outlines
follow the plan: the partition is 2,844.00 x 514.08 um (1.462 mm2) and the
die 3,071.52 x 2,199.96 um (1.40:1, 6.757 mm2). The final cell area of the
partition, repair included, fell from 707,248 to 622,415 um2, and the
partition's wire length from 2.435 to 2.149 m.
