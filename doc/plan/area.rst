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
     - 51,946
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
     - 45,000
   * - ``nlms``
     - the complex product takes three multipliers, with the conjugate of the
       filter folded into the operand's sign, and the real and imaginary
       sums are registered in place of four products
     - 18,000
   * - ``nlms``, ``nrg``
     - the reference power P is the sum of four squares that ``nrg`` has
       already formed, stored in ``u_mem_tap`` beside the taps at the
       sample's delay-line position, so the canceller's squarers go
     - 9,000
   * - ``nlms``
     - the port-B write data register of ``u_mem_tap``, which one lane never
       writes, goes
     - 2,000
   * - ``fft16``
     - the operand and sum-and-difference stages merge, so a butterfly is
       written back one cycle earlier
     - 7,000
   * - synthesis
     - registers that are constant or equal from reset on may go, as
       synthesis finds them (68 flops in release 1.1)
     - 10,000

The sum is about 91,000 um2, 15% of release 1.1. Three smaller changes are
held in reserve: one canceller tap register set in place of two, with the
update reading its tap again from ``u_mem_tap`` into one landing register
(about 8,000 um2); errors of subbands 4 to 7 written straight into the
inverse working set once their positions have drained, which halves the
error buffer (about 6,500 um2); and the third sample register of
``chan_seq`` (about 2,000 um2). With them the estimate is about 107,000 um2,
17%, so the 20% rests on the measured results being better than these
estimates. The area figure that counts is the flat synthesis with scan flops,
before repair, measured as for release 1.1.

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
factor registers are shared.

Reference power from the energy unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nrg`` squares each negative bin X_(15-k) of block f - 1 as the last FFT stage
forms it, and the FFT writes the same 16-bit values into ``u_mem_ref`` as the
newest delay-line entry of subband k. The square Re^2 + Im^2 is at most
2^31, so it fits one 32-bit word. It is written into ``u_mem_tap`` at the
delay-line position of its sample, and the canceller adds the four stored
squares of slot k + 1 in slot k, exactly as it now adds the four squares it
forms. The clear after reset zeroes both memories, so squares and samples
agree from the first frame. The requirements give ``u_mem_tap`` the taps
with their per-subband power, which this fills in. The change needs free
cycles of ``u_mem_tap``'s port B, and the port table in the channel section
is amended with it.

Geometry
~~~~~~~~

The partition keeps its arrangement (two SRAMs on the north edge at the
corners, pins facing south, two side by side in the middle of the south edge,
pins facing north) and its aspect of 5.45, which the top's column needs for a
die of about 1.4:1. At the target of 499,000 um2 the core is

   499,000 / 0.53 + 419,060 = 1,360,570 um2, 2,723 x 500 um

and the die 2,733 x 507 um (1.386 mm2). The north and south SRAMs then
overlap by about 80 um in x at each end of the south pair, with a logic band
of about 200 um between them, so the south pair (1,425.7 um with its
keep-outs) still fits and every SRAM pin faces the logic.

The top stacks four such partitions with three 40 um channels, 2,148 um plus
its margins, and the top column keeps its width from the top's cell area at
56%. The die comes to about 3,010 x 2,170 um (1.39:1, 6.5 mm2). Both
outlines are derived by the floorplan scripts from the measured areas, and
the configurations carry the die areas of the release as goals.

The clock trunks keep their structure: in the partition a Metal4/Metal5
trunk at double width and spacing runs west along the middle of the logic
band, with two repeaters, and is 8% shorter; in the top the H-tree's branches
to the partition pins shorten with the column. The power grid keeps its
straps (Metal5 over the SRAMs at 20 um pitch, TopMetal1 at 75.6 um in the
partition, TopMetal2 at 75.6 um over the die). The partition's static drop
was 0.051% in release 1.1, far inside its 2.0% share, and the top's 0.165%
inside its 1.0%; a smaller die shortens every path from the feed points, so
both shares hold.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes, about 1% of their
cells, spread evenly over the rows after global placement, inputs tied,
named ``spare_*``. Groups of 16 follow the gates that the release 1.1 ECO's
cones used (217 two-input NANDs, 82 inverters and 72 NORs of its 778 cells):
five ``sg13g2_nand2_1``, two ``sg13g2_inv_1``, two ``sg13g2_nor2_1``, one
each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``,
``sg13g2_xnor2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_2``, and one
``sg13g2_sdfrbpq_1``, which is clocked and stitched into a scan chain so
that the design stays full scan. The floorplan check counts them.

Register names
~~~~~~~~~~~~~~

Register instances in every netlist carry the RTL's names without the cell
type that synthesis appends, so the scan chain report, the hand-off netlists
and a later change list read as the RTL does.
