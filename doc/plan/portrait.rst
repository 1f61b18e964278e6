Release 6.0: the portrait derivative
------------------------------------

Release 6.0 is the same block in a die about 1.4 times as tall as it is
wide, for SoCs whose slot for the canceller is tall rather than wide. The
four partitions still stand in a column with the top logic in a column
beside them. The function is release 5.1's, with ECO 3 written into the
RTL, and ``ID`` reads 0x494D4303. Ports and pin edges, registers, 150 MHz,
the port budgets at the block's pins, the 1,024-cycle latency, the
utilizations, the channel limit, the IR shares and the die and power goals
are those of release 5.1.

The outline is the derivative's own. The requirements fix a die about 1.4:1
wide, and release 5.1 (commit b08cbdc) stays the product at that outline.
Release 6.0 keeps every other target of release 5.1, and only its outline
departs from the requirements.

Every portrait figure below is a plan. It is derived from release 5.1's
measured figures, from synthesis of the release 6.0 RTL (7999715, every flop
counted as the scan flop ``sg13g2_sdfrbpq_1``, as the floorplan counts it),
from the partition placed by the flow at 83c40ec, and from two measurement
scripts, ``scripts/unit_density.tcl`` and ``scripts/wire_delay.tcl``. No
portrait layout had been routed, timed at sign-off or powered when these
figures were made, so they are estimates until a run record replaces them.

Outline
~~~~~~~

The top's TopMetal2 straps alternate VDD and VSS every 37.8 um and must
cross all four partitions alike, so the partition's repeat (its height plus
one channel) is a whole number of half strap pitches. With one margin row on
each side of the core and 7-row channels (26.46 um), a core of N rows repeats
every (N + 9) x 3.78 um, which is on the grid only when N + 9 is a multiple
of ten. Near the wanted 2.6:1 partition that leaves 181, 191 and 201 rows.

.. list-table:: Core rows against the die's height over width (release 6.0 RTL)
   :header-rows: 1

   * - core rows
     - partition die
     - repeat
     - die height over width, 40 um gap
     - die height over width, 60 um gap
   * - 181
     - 2,000.16 x 691.74 um
     - 718.2 um (19 half pitches)
     - 1.305
     - 1.293
   * - 191
     - 1,895.52 x 729.54 um
     - 756.0 um (20 half pitches)
     - 1.446
     - 1.433
   * - 201
     - 1,801.44 x 767.34 um
     - 793.8 um (21 half pitches)
     - 1.595
     - 1.579

181 and 201 rows fall outside the band of 1.35 to 1.45. With 191 rows and
release 5.1's 40 um gap the die is 1.446:1, which top logic 2% smaller would
push out of the band. The gap between the partitions and the top column is
therefore widened to 60 um, the channel limit, and neither utilization
moves. The floorplan at 83c40ec takes the row count nearest a 2.6:1 aspect
that repeats on the strap grid, which is 191 rows.

.. list-table:: Partition outline
   :header-rows: 1

   * - figure
     - release 5.1 (run 43)
     - release 6.0
   * - cells after synthesis
     - 36,668
     - 36,759
   * - standard-cell area with scan flops
     - 579,857 um2
     - 580,965 um2
   * - core at 53%: cells / 0.53 + 269,593 um2 of keep-outs
     - 1,363,663 um2
     - 1,365,753 um2
   * - core
     - 2,754.24 x 495.18 um (131 rows)
     - 1,891.68 x 721.98 um (191 rows)
   * - die, with 4 sites and 1 row of margin
     - 2,758.08 x 502.74 um = 1.3866e6 um2
     - 1,895.52 x 729.54 um = 1.3829e6 um2
   * - width over height
     - 5.49
     - 2.60
   * - logic band beside ``u_mem_syn``
     - 355.8 um
     - 582.6 um

The partition die stays 0.51% under its goal of 1.39e6 um2. That leaves
7,142 um2 of die, a width of 9.8 um, which is about 3,700 um2 more cells at
53%.

.. list-table:: Top outline
   :header-rows: 1

   * - figure
     - release 5.1 (run 46)
     - release 6.0
   * - top logic, with 404 port buffers and 939 tie cells counted
     - 187,667 um2
     - 187,674 um2
   * - core height: 4 partitions and 3 channels of 26.46 um
     - 2,090.34 um (553 rows)
     - 2,997.54 um (793 rows)
   * - top column at 56%
     - 160.3 um
     - 111.80 um
   * - core width: 20.16 um strip, partition, gap, column, in whole sites
     - 2,978.88 um (gap 40 um)
     - 2,087.52 um (gap 60 um)
   * - die, with 21 sites (10.08 um) and 3 rows (11.34 um) of margin
     - 2,999.04 x 2,113.02 um = 6.337e6 um2
     - 2,107.68 x 3,020.22 um = 6.366e6 um2
   * - height over width
     - 0.705
     - 1.433

The top die stays 1.3% under its goal of 6.45e6 um2. The height over width
reaches 1.45 only if the die narrows by 24.8 um, which would take top logic
22% smaller. It reaches 1.35 only if the die widens by 129.5 um, and the
partition's die goal stops the partition long before that.

.. list-table:: Positions in the top (um, origin at the die's south-west corner)
   :header-rows: 1

   * - object
     - x
     - y
   * - partitions, all R0
     - 30.24 to 1,925.76
     - ``u_chan0`` 2,279.34, ``u_chan1`` 1,523.34, ``u_chan2`` 767.34, ``u_chan3`` 11.34
   * - partition ``clk`` pins
     - 1,925.76
     - 2,644.11, 1,888.11, 1,132.11, 376.11
   * - channels, 26.46 um
     - 30.24 to 1,925.76
     - from 2,252.88, 1,496.88 and 740.88
   * - gap
     - 1,925.76 to 1,985.76
     -
   * - top column
     - 1,985.76 to 2,097.60
     -
   * - die mid-height
     -
     - 1,510.11, inside the channel between partitions 1 and 2

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Macros
^^^^^^

The first candidate keeps release 5.1's arrangement: ``u_mem_ana`` in the
north-west corner and ``u_mem_syn`` in the north-east corner, both R0 with
their pins south, and ``u_mem_ref`` and ``u_mem_tap`` side by side in the
middle of the south edge, MX with their pins north. We read the placement
of the units from the placed partitions with ``scripts/unit_density.tcl``.
It names each cell's unit by the prefix of its name, gives an unnamed cell
the unit most frequent among its loads as the power breakdown does, and
reports for each unit its area, centroid and the box that holds 80% of its
cells. For each SRAM it traces every pin through unnamed cells to the units
whose registers it reaches. It is run with ``openroad -no_splash -exit``
on a placed DEF (``PLACED_DEF``, with the kit's LEF files in ``KIT_LEFS``),
since the layout tool's database cannot be read by OpenROAD.

Release 5.1's placed partition (stage ``5_place`` of run 49's build), scaled
to the portrait core (``SCALE_CORE="1891.68 721.98"``):

.. code-block:: text

   database build/imc_chan/5_place.def
   design imc_chan, core 2754.24 x 495.18 um at (1.92, 3.78)
   unit                 cells    area um2  share          centroid               box of 80% of the cells
   u_fft16              13854      218365  33.7% ( 1495.6,  304.7) ( 1045.4,  156.9) to ( 1999.7,  455.5)
   u_nlms               14511      211225  32.6% (  634.1,  222.4) (  146.9,   28.4) to (  889.9,  421.5)
   u_hbrot               5888       64732  10.0% ( 2181.6,  111.9) ( 1934.9,   20.8) to ( 2426.9,  240.0)
   u_mac                 4480       49658   7.7% ( 2463.0,  239.8) ( 2316.5,  153.1) to ( 2673.8,  323.2)
   u_seq                 1125       30774   4.8% (  349.6,  259.0) (   19.9,   73.7) to ( 1813.0,  436.6)
   u_nrg                 1910       27029   4.2% ( 2584.3,   96.1) ( 2296.1,   20.8) to ( 2727.6,  183.3)
   scaled to a core of 1891.68 x 721.98 um, from its south-west corner
   u_fft16            ( 1025.9,  438.7) (  716.7,  223.2) to ( 1372.1,  658.6)
   u_nlms             (  434.2,  318.7) (   99.6,   35.8) to (  609.9,  609.0)
   one_lane.u_mem_ref.u_sram  inputs from: u_nlms 43, u_seq 43, u_fft16 32
                              outputs to: u_nlms 32
                              read data to its registers: 288, mean 624 um, longest 934 um (Manhattan)
   one_lane.u_mem_tap.u_sram  inputs from: u_nlms 43, u_seq 43
                              outputs to: u_nlms 32
                              read data to its registers: 128, mean 930 um, longest 1099 um (Manhattan)
   u_mem_ana.u_sram           inputs from: u_afb 43, u_seq 43
                              outputs to: u_afb 32
                              read data to its registers: 32, mean 65 um, longest 360 um (Manhattan)
   u_mem_syn.u_sram           inputs from: u_seq 54, u_odly 43, u_sfb 10
                              outputs to: u_odly 32, u_sfb 32
                              read data to its registers: 64, mean 71 um, longest 320 um (Manhattan)

The partition placed by the flow at 83c40ec, on the portrait core with the
first candidate:

.. code-block:: text

   database build/imc_chan/5_place.def
   design imc_chan, core 1891.68 x 721.98 um at (1.92, 3.78)
   macro one_lane.u_mem_ref.u_sram  RM_IHPSG13_1P_256x32_c2_bm_bist    (531.36, 3.78) to (948.00, 122.56) MX
   macro one_lane.u_mem_tap.u_sram  RM_IHPSG13_1P_256x32_c2_bm_bist    (948.00, 3.78) to (1364.64, 122.56) MX
   macro u_mem_ana.u_sram           RM_IHPSG13_1P_256x32_c2_bm_bist    (1.92, 606.98) to (418.56, 725.76) R0
   macro u_mem_syn.u_sram           RM_IHPSG13_2P_256x32_c2_bm_bist    (1190.77, 588.79) to (1893.60, 725.76) R0
   unit                 cells    area um2  share          centroid               box of 80% of the cells
   u_fft16              13743      216492  34.0% (  625.4,  386.7) (  288.0,  175.8) to (  939.6,  625.6)
   u_nlms               14399      209587  32.9% ( 1433.5,  237.4) ( 1112.9,   39.7) to ( 1856.2,  440.4)
   u_hbrot               6253       67684  10.6% (  162.9,  241.2) (   25.9,   35.9) to (  279.1,  436.6)
   u_mac                 3518       40962   6.4% ( 1008.0,  636.7) (  792.0,  546.2) to ( 1169.5,  712.5)
   u_seq                 1059       29671   4.7% (  503.8,  480.5) (   25.9,  334.5) to ( 1845.4,  561.3)
   u_nrg                 1885       26672   4.2% ( 1471.7,  499.4) ( 1179.8,  447.9) to ( 1748.4,  542.4)
   map of 16 x 6 bins of 118.2 x 120.3 um, north at the top: a u_fft16, b u_nlms, c u_hbrot, d u_mac, e u_seq, f u_nrg, g u_odly, h u_sfb, i u_afb, j spare, k one_lane.u_mem_ref, l u_mem_syn, m u_mem_ana, n one_lane.u_mem_tap, o u_rst_sync, p (none)
     ###aAaDDDD######
     EeAAAAAADDhfffff
     ECAAAAAAAEBBBBBb
     CCAAAAAAABBBBBBB
     CCAAAAAAbBBBBBBB
     cCBBb######bBBBb
   one_lane.u_mem_ref.u_sram  read data to its registers: 288, mean 766 um, longest 1016 um (Manhattan)
   one_lane.u_mem_tap.u_sram  read data to its registers: 128, mean 240 um, longest 540 um (Manhattan)
   u_mem_ana.u_sram           read data to its registers: 32, mean 634 um, longest 909 um (Manhattan)
   u_mem_syn.u_sram           read data to its registers: 64, mean 93 um, longest 387 um (Manhattan)

The FFT engine and the canceller each hold a third of the cells and stand
side by side across the partition, with the pair of south SRAMs straddling
the line between them. Which of the two goes west is the placer's choice:
release 5.1 put ``u_nlms`` west, the portrait placement puts it east. Both
SRAMs of the pair are read only by ``u_nlms`` (32 read data pins each, into
288 and 128 registers), and their reads are the tightest class of the
partition (the timing section's SRAM read paths). ``u_mem_ref`` also takes
32 write data pins from ``u_fft16``, but its input paths kept 1.40 ns of
slack after the clock advance (run 45).

The density therefore supports one move and keeps the rest:

- ``u_mem_ref`` and ``u_mem_tap`` move to the end of the south edge under
  ``u_nlms``, the south-east corner with the placement at 83c40ec, still
  side by side in MX with their pins north. ``u_mem_tap`` is outermost at
  x = 1,476.96 to 1,893.60 um and ``u_mem_ref`` abuts it on the west at
  1,060.32 to 1,476.96 um, on the side of the FFT that writes it. Both lie
  inside the 80% box of ``u_nlms`` (x = 1,113 to 1,856 um), where in the
  first candidate ``u_mem_ref`` stood 165 um west of it with its read data
  766 um from its registers on average.
- The south-west corner is left to ``u_hbrot`` and the west half of the FFT,
  which have no SRAM, and the south band east of the pair's keep-out is
  free of the middle obstruction that split it in two.
- ``u_mem_ana`` stays in the north-west corner, where the samples enter, and
  ``u_mem_syn`` in the north-east corner, where the outputs leave. The
  synthesis reads land within 93 um on average. The analysis reads land
  634 um away on average, against 65 um in release 5.1, because the
  landing registers of ``u_afb`` follow the MAC to the middle of the north
  edge. The analysis read had +0.279 ns before the clock advance in run 45
  with short wires, so this is the one read to watch at the first
  placement.

Each SRAM still stands on an edge of the core with its keep-out on one long
and one short side, so the keep-out area of the outline (269,593 um2) holds.
After the move, ``scripts/unit_density.tcl`` is run again on the placed
partition. The 80% box of ``u_nlms`` must cover both SRAMs of the pair in x.
If the placer puts ``u_nlms`` west instead, the pair goes to the south-west
corner, mirrored, with ``u_mem_tap`` at the west edge.

Pins
^^^^

``rx_i``, ``rx_q`` and ``rx_valid`` (33 pins) stay on the west edge below
the keep-out of ``u_mem_ana`` (y = 3.78 to 596.98 um), with ``rx_valid``
within 20 um of mid-height, where it is nearest the top's ``rx_valid`` pin
for partitions 0 and 3 alike. Every other signal pin (138) stays on the
east edge between the keep-outs of the pair and of
``u_mem_syn``, y = 132.56 to 578.79 um. Signal pins are on Metal3 at a
minimum distance of two 0.42 um tracks, so the 138 pins need 116 um of the
446 um. ``clk`` stays on Metal5 at mid-height of the east edge,
y = 364.77 um.

Clock trunk
^^^^^^^^^^^

The trunk still enters at ``clk`` and runs west along the middle of the band
to the centre, where the tree builder's balanced tree begins. Its run is
946 um against 1,377 um in release 5.1. From the centre, the band's north and
south ends lie 361 um away against 248 um, and its west and east ends 946 um
against 1,377 um, so the farthest sink is 1,307 um from the centre against
1,625 um.

We timed a ``sg13g2_buf_16`` driving each length of trunk wire on Metal4 at
double width, at the aged slow corner with max RC
(``scripts/wire_delay.tcl`` with ``TRUNK_CASES``):

.. list-table:: Trunk stages, estimate
   :header-rows: 1

   * - stage
     - delay to the next buffer
     - slew there
   * - 361 um, to the north or south end of the band
     - 0.178 ns
     - 0.055 ns
   * - 248 um, the same in release 5.1
     - 0.170 ns
     - 0.047 ns
   * - spine with two repeaters, 3 x 315 um and 361 um on
     - 0.612 ns
     - 0.053 ns
   * - spine with one repeater, 2 x 473 um and 361 um on
     - 0.504 ns
     - 0.063 ns
   * - release 5.1's spine, 3 x 459 um and 248 um on
     - 0.653 ns
     - 0.062 ns

One tree level carries the 361 um to the band's ends in 8 ps more than the
248 um of release 5.1, at a slew of a quarter of the 0.20 ns that the leaves
aim at. No branch north and south is added before the leaf level, since it
would only add a stage of about 0.17 ns of insertion. The spine needs one
repeater instead of two (``trunk_repeaters`` 1 in ``flow/imc_chan.tcl``),
because two segments of 473 um are as long as release 5.1's segments of
459 um (slew 0.062 ns). This takes one
``sg13g2_buf_16`` and about 0.11 ns of insertion out of the trunk. Release
5.1 measured 1.542 to 1.834 ns from the partition's ``clk`` pin to its
registers and 1.100 to 1.311 ns to its SRAM clock pins (run 49,
``make measure``, slow corner, nominal RC, no derates). We expect the
portrait tree at or below these figures, since its farthest sink is 318 um
nearer. The trunk rule, the leaf slew of 0.20 ns and the SRAM clock advance
are unchanged.

Power grid
^^^^^^^^^^

Sign-off feeds the partition along the whole length of its TopMetal1 pins,
so the drop inside the partition is set by the 75.6 um strap pitch, the
Metal1 rails and the via stacks, none of which the outline changes. The
current per area is release 5.1's within 2%. We therefore expect release
5.1's 0.052% (VDD 0.049%, VSS 0.052%, run 46) against the partition's share
of 2.0%, and keep every pitch: Metal1 rails on every row, Metal5 straps of
2.2 um at 20 um over the SRAMs, TopMetal1 straps of 4.0 um at 75.6 um. A
wider TopMetal1 pitch would fit the share, but these straps are the pins
that the top's TopMetal2 grid lands on.

Top floorplan
~~~~~~~~~~~~~

Units in the column
^^^^^^^^^^^^^^^^^^^

The column is 111.8 um wide and 2,997.5 um long, so a unit takes about
560 um of column height for every 35,000 um2 of cells. Release 5.1's top
placement (stage ``5_place`` of run 49's build) gives the units' sizes:
``u_coef_bank`` 99,799 um2 (the coefficient store alone is 768 ``bus_clk``
flops, 48,800 um2), ``u_out_align`` 37,458 um2, ``u_ifd`` 27,904 um2,
``u_axil_regs`` 22,052 um2 and ``u_frame_ctrl`` 12,285 um2.

- The AXI slave's handshake, write address and data registers, read steps
  and read data (``s_axi_rdata``, ``read_hold``) stand at the north end
  under the AXI pins. Their paths have a whole ``bus_clk`` period.
- ``frame_ctrl``, ``ifd`` and ``coef_bank`` stand at mid-height. Every
  partition input leaves one of them, so they belong between partitions 1
  and 2, equally far from partitions 0 and 3.
- The bank's registers that ``clk`` logic reads stand at mid-height beside
  ``ifd`` and ``frame_ctrl``. Only the AXI handshake and read data stay at
  the north end.
- ``out_align`` stands level with each partition's output pins, and the
  reset synchronizers stand near the middle of the column.

Left to the placer, release 5.1's ``u_frame_ctrl`` gathered south of the
middle (80% box y = 191 to 924 um) and ``u_axil_regs`` spread over 1.6 mm
of the column (y = 524 to 2,092 um). The layout therefore holds these cells
at mid-height with a placement region through global placement. The region spans the column west
of the clock pins' 25 um keep-out (86.84 um) and is centred on the die's
mid-height. Its members are found by query: ``ifd`` and ``frame_ctrl`` by
name, the registers that launch into partition inputs by the fan-in of the
partition pins, and the bank registers by their timed path into ``clk``.
The bank registers are the ``bus_clk`` registers of ``u_axil_regs`` with such
a path, 99 registers of 6,287 um2 as scan flops on the release 6.0 RTL.
Alone at 50% they would take 39 rows (147.42 um) of the region's width.

.. list-table:: Bank registers read by ``clk`` logic
   :header-rows: 1

   * - RTL name
     - registers
   * - ``u_axil_regs.ctrl_run_q``, ``canc_en``, ``chirp_clr``, ``bus_live``, ``event_clear_toggle``
     - 5
   * - ``u_axil_regs.adapt_mode[*]``, ``mu[*]``, ``ch_mask[*]``, ``event_clear_mask[*]``
     - 2, 4, 4, 4
   * - ``u_axil_regs.g_delta[*].value[*]``
     - 16
   * - ``u_axil_regs.g_thr[*].value_on[*]``, ``u_axil_regs.g_thr[*].value_off[*]``
     - 32, 32

The coefficient store stays in ``coef_bank`` around its prefetch registers
and is not held in the region. Its worst path into ``clk`` had +3.457 ns in
release 5.1 over 226 um, so its taller spread in the narrow column does
not bind.

Top pins
^^^^^^^^

The pins keep their edges: outputs on the east edge level with their
partition, RX pins on the west edge level with their partition, ``rx_valid``
at mid-height on the west edge, ``clk`` and ``bus_clk`` side by side at
mid-height on the east edge, reset and test pins on the south edge, and the
AXI pins, ``chirp_start`` and ``bus_rst_n`` on the north edge.

The north edge holds 108 pins (105 ``s_axi_*`` bits, ``chirp_start`` and
``bus_rst_n``) on Metal4, whose tracks are 0.48 um apart, at a minimum
distance of two tracks. Over the column (x = 1,985.76 to 2,097.60 um) there
are 117 such places, so the pins fit with 9 to spare, against 168 over
release 5.1's column. To keep room for a narrower column, the north pins
take the gap and the column together (x = 1,925.76 to 2,097.60 um, 180
places). Nothing is placed in the gap but repeaters, so the AXI slave stays
within 60 um of every pin. The south edge holds 39 pins, which fit either way.

H-tree
^^^^^^

The H-tree keeps its form. The root stands 20 um inside the column at
mid-height, (2,005.76, 1,510.11) um. Its branches end level with the
channels between partitions 0 and 1 and between 2 and 3, at y = 2,266.11 and
754.11 um, 756.0 um above and below the root. Each branch drives two leaf
buffers 30 um east of its partitions' ``clk`` pins, 428 um away (378 um in y
and 50 um in x). The ``clk`` pin is about 102 um east of the root.

.. list-table:: H-tree stages, ``sg13g2_buf_16`` on Metal4 at double width, aged slow corner, max RC, estimate
   :header-rows: 1

   * - stage
     - release 5.1 outline
     - release 6.0 outline
   * - pin to root
     - 150 um
     - 102 um
   * - root to branch, slew at the branch
     - 529 um, 0.067 ns
     - 756 um, 0.088 ns
   * - branch to leaf, slew at the leaf
     - 305 um, 0.050 ns
     - 428 um, 0.059 ns
   * - leaf to partition pin
     - 30 um
     - 30 um
   * - root input to partition pin
     - 0.595 ns
     - 0.634 ns

The longest branch keeps its slew below half the leaves' 0.20 ns and far
below the clock limit of 0.4 ns, so every branch keeps one buffer and needs
no repeater. Run 49 measured 0.653 to 0.655 ns from the ``clk`` pin to the
four partition pins (``make measure``, nominal RC, no derates). Scaled by the
estimate, the portrait tree reaches them in about 0.70 ns, and the top's own
registers are balanced to that plus the partition's insertion as before.

Power grid
^^^^^^^^^^

The TopMetal2 straps (6.0 um at 75.6 um) are fed at both ends, at the west
and east edges of the die, and the partitions draw their current along them.
The drop at the middle of a strap grows with the square of its length at a
given current per area. The straps are 2,107.68 um long against 2,999.04 um,
and the current per area is 2% lower, so we expect 0.162% x 0.494 x 0.98 =
0.08% against the top's share of 1.0%. The pitch stays 75.6 um, because the
partition's repeat of 756.0 um is built on it and every VDD strap lands on
the partitions' TopMetal1 pins. The three straps in the channels are fed at
the west edge only, as before.

.. list-table:: Static IR drop, VDD
   :header-rows: 1

   * - level
     - release 5.1 (run 49)
     - release 6.0, expected
     - share
   * - partition
     - 0.052%
     - 0.05%
     - 2.0%
   * - top grid
     - 0.162%
     - 0.08%
     - 1.0%

Timing
~~~~~~

Broadcast paths
^^^^^^^^^^^^^^^

Every partition input but ``clk``, the RX pins, ``rst_n`` and the scan ports
leaves a register of ``frame_ctrl``, ``ifd`` or ``coef_bank`` and lands in a
register at the partition's pin. No register stage may be added on these
paths, because a stage would shift the edge at which a broadcast takes
effect at the pins. From mid-height, the partition's east pins
(y = 132.56 to 578.79 um in the partition) lie 1.02 to 1.48 mm away
(Manhattan) for partitions 0 and 3, the farthest being the lowest pin of
partition 3. With the first candidate's pair in the middle, the east pins
would reach down to y = 3.78 um and 1.61 mm. Release 5.1's farthest
broadcast ran 1.77 mm (``clr`` to ``u_chan0``), because ``frame_ctrl`` sat
south of the middle.

``scripts/wire_delay.tcl`` places a ``sg13g2_dfrbpq_1`` and a chain of
repeaters in a row and times the register's clock to the far end at the aged
slow corner (cells 1.092, nets 1.05, as the SDC sets ``func_aged``), with
the platform's signal wire estimate at max RC (2.07 ohm/um, 0.194 fF/um).

.. list-table:: Register to the far end of a repeated wire, estimate
   :header-rows: 1

   * - length
     - ``sg13g2_buf_8`` every 300 um
     - ``sg13g2_buf_4`` every 300 um
     - worst slew, ``buf_8``
   * - 20 um (clock to output alone)
     - 0.351 ns
     -
     - 0.042 ns
   * - 1.2 mm
     - 1.347 ns
     - 1.602 ns
     - 0.410 ns
   * - 1.4 mm
     - 1.482 ns
     - 1.817 ns
     - 0.386 ns
   * - 1.5 mm
     - 1.534 ns
     - 1.885 ns
     - 0.410 ns
   * - 2.0 mm
     - 1.861 ns
     - 2.388 ns
     - 0.393 ns
   * - 2.9 mm
     - 2.426 ns
     - 3.241 ns
     - 0.398 ns

The estimate is pessimistic. On the routed release 5.1 top (run 49's top
netlist and max-RC parasitics, partitions as their timing views), the
fastest broadcast, ``u_frame_ctrl.smp_acc`` to ``u_chan0/smp_acc``, took
1.331 ns from the register's clock over 1.558 mm, where the table gives
about 1.55 ns.

Each broadcast class is planned with ``sg13g2_buf_8`` repeaters every 300 um
or closer, and one branch point on each side of mid-height for the two
partitions there:

.. list-table:: Broadcast classes at the aged slow corner, plan
   :header-rows: 1

   * - class
     - source
     - longest run
     - top side, estimate
     - with 0.3 ns of skew
     - partition budget
   * - ``smp_acc``, ``smp_zero``, ``frm_start``, ``clr``, ``tap_clr``, ``cfg_*``
     - ``frame_ctrl``
     - 1.48 mm
     - 1.53 ns
     - 1.83 ns
     - 2.2 ns
   * - ``adapt``
     - ``ifd``
     - 1.48 mm
     - 1.53 ns
     - 1.83 ns
     - 2.2 ns
   * - ``coef_ana``, ``coef_syn``
     - ``coef_bank``
     - 1.48 mm
     - 1.53 ns
     - 1.83 ns
     - 2.2 ns
   * - ``nrg_*``, ``sts_*`` into ``ifd`` and ``frame_ctrl`` (outputs)
     - partitions
     - 1.48 mm
     - 1.53 ns
     - 1.83 ns
     - 2.2 ns

Every class keeps at least 0.37 ns of its budget, so the east budget of
2.2 ns stands. On release 5.1's partition, the inputs of these classes had
+1.886 ns (``smp_acc``) or more at the partition's own ports in
``func_aged``, so flat timing has room beyond the budget as well.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

``rx_valid`` is one pin at mid-height of the west edge. It feeds the four
partitions' west pins through the 20.16 um strip and ``frame_ctrl`` through
the channel between partitions 1 and 2. Its partition budget assumed 0.91 mm
in release 5.1. With the partition's ``rx_valid`` pin at its mid-height, the
pins of partitions 0 and 3 lie 1.16 mm away. The top side is then the SoC's
2.9 ns, the port buffer (0.1 ns), 1.0 ns of repeated wire (1.347 ns for
1.2 mm less the register's 0.351 ns) and 0.1 ns for the tree's branch loads,
4.1 ns in all. A pin anywhere on the west edge is up to 1.53 mm away, which
gives 4.3 ns, and we budget 4.3 ns. The path into ``frame_ctrl`` runs about
2.05 mm and takes about 1.6 ns of the 3.547 ns that the block keeps after
the SoC's 2.9 ns, where release 5.1's ran 2.9 mm.

Inside the partition, ``rx_valid`` meets its port buffer and then the enable
of the first sample register's clock gate (``u_seq.u_cg_sample0``), whose
clock arrives ahead of the registers' mean. On release 5.1's partition in
``func_aged`` (run 49's netlist and max-RC parasitics) that path had
+1.632 ns with 3.8 ns: the gate's clock came 0.627 ns before the mean, and
the port buffer and the gate's setup took 0.184 and 0.204 ns. With 4.3 ns the
same path keeps +1.132 ns, so the gate's clock may come another 1.1 ns early
before the path fails.

In the shift modes the SoC takes 10 ns of every port. The scan and reset pins
are on the south edge over the column, and partition 0's highest east pin is
3.03 mm from them, against 1.94 mm in release 5.1. A repeated wire of 2.9 mm
takes 2.08 ns (2.426 ns less the register), so with the port buffer the top
side is 12.2 ns. We budget 13 ns. On release 5.1's partition, every port path
in ``shift_aged`` had +24.1 ns or more with 12 ns.

.. list-table:: Partition port budgets of release 6.0 (``constraints/imc_chan.sdc``, PORT BUDGETS)
   :header-rows: 1

   * - ports
     - modes
     - input (min, max)
     - output (min, max)
     - release 5.1
   * - ``rx_i``, ``rx_q``
     - ``func``, ``func_aged``
     - 0.1, 3.3 ns
     -
     - the same
   * - ``rx_valid``
     - ``func``, ``func_aged``
     - 0.1, 4.3 ns
     -
     - 0.1, 3.8 ns
   * - every other port
     - ``func``, ``func_aged``
     - 0.1, 2.2 ns
     - 0.0, 2.2 ns
     - the same
   * - every port
     - ``shift``, ``shift_aged``
     - 0.1, 13.0 ns
     - 0.0, 13.0 ns
     - 12.0 ns

Clock crossings
^^^^^^^^^^^^^^^

The integration notes allow the SoC a ``bus_clk`` at most 0.270 ns late and
at most 0.234 ns early against ``clk``, and this allowance must not shrink.
A late ``bus_clk`` comes off the setup of ``bus_clk`` to ``clk`` paths and
the hold of ``clk`` to ``bus_clk`` paths, an early one off the other two.
Flat timing of the portrait block must therefore show at least 0.270 ns in
the first two classes and 0.234 ns in the other two, in every mode and
corner. The flat timing check must judge these four figures against the
allowance, where release 5.1's judged them against zero.

.. list-table:: Crossing margins, worst over ``func`` and ``func_aged``
   :header-rows: 1

   * - class
     - release 5.1 (run 49, flat timing)
     - release 6.0, expected
     - must be at least
   * - ``bus_clk`` to ``clk``, setup, slow corner
     - 0.659 ns
     - about 0.66 ns
     - 0.270 ns
   * - ``clk`` to ``bus_clk``, hold, fast corner
     - 0.301 ns
     - 0.30 ns or more
     - 0.270 ns
   * - ``clk`` to ``bus_clk``, setup, slow corner
     - 2.346 ns
     - about 1.2 ns
     - 0.234 ns
   * - ``bus_clk`` to ``clk``, hold, fast corner
     - 0.302 ns
     - about 0.30 ns
     - 0.234 ns

The worst ``bus_clk`` to ``clk`` setup path of release 5.1 runs from
``u_axil_regs.ch_mask[2]`` into ``u_ifd.pair_sum[1][31]`` over 73 um, so it
is set by the mask and the pair adder and not by the wire. The longest path
of the class, ``g_thr[0].value_on[1]`` to ``u_ifd.reach_on`` over 1,290 um,
had +0.853 ns. With the bank registers at mid-height beside ``ifd`` and
``frame_ctrl``, these wires stay short in the portrait column. Reads of
``clk`` registers by the bus (``STATUS``, ``EVENTS``, the counters) now run
from mid-height to ``read_hold`` at the north end, about 1.5 mm, which costs
at most about 1.1 ns of the 2.346 ns and adds to the hold of that class.

The two hold margins stand only 0.031 and 0.068 ns above the allowance,
while the flow repairs hold to 0.1 ns. Moving the bank registers nearer
their readers shortens the fastest paths, so the top's hold repair treats
the crossing paths as a class with the allowance as its margin, 0.270 ns
for ``clk`` to ``bus_clk`` and 0.234 ns for ``bus_clk`` to ``clk``, on top
of the 0.05 ns of hold uncertainty. The ``bus_clk`` balance of 0.12 ns at the
slow corner is unchanged.

Power
~~~~~

Function, activity and cells are release 5.1's, so power changes only with
the wires. The placed portrait partition at 83c40ec has 1.763 m of signal
wire (half-perimeter) against 1.945 m for release 5.1's placed partition, 9.4%
less, with 1,577 nets longer than 200 um against 2,050. Of the partition's
35.68 mW in run 49, the signal nets switch 11.26 mW (logic 10.28, register
outputs 0.98). Taking half of that as wire, the shorter wires save about
0.53 mW. The spine loses 431 um of trunk wire, about 0.02 mW.

At the top, the H-tree grows from about 2,430 to 3,330 um of trunk wire, which
adds about 0.03 mW to its 0.29 mW, and the broadcast and energy nets grow by
up to 40% in length. Their repair and port buffers drew 0.76 mW in run 49, so
we count 0.1 to 0.25 mW more.

.. list-table:: Power at the workload, 150 MHz, typical corner (mW)
   :header-rows: 1

   * - figure
     - release 5.1 (run 49)
     - release 6.0, expected
     - goal
   * - partition: clock tree and gates
     - 3.85
     - 3.83
     -
   * - partition: registers
     - 11.44
     - 11.39
     -
   * - partition: logic
     - 14.69
     - 14.21
     -
   * - partition: SRAMs
     - 5.70
     - 5.70
     -
   * - partition, each
     - 35.68
     - 35.1 (34.6 to 35.7)
     - 39.0
   * - top's own cells: clock, registers, logic
     - 1.80, 1.58, 0.93
     - 1.83, 1.58, 1.03 to 1.18
     -
   * - whole block
     - 147.04
     - 145.0 (143 to 147.4)
     - 165.8

The range of the partition takes the wire share of the signal nets at 0% and
100% instead of half.

Leakage at the slow corner follows the cell count, which grows by 0.25% in
the partition (36,759 against 36,668 cells after synthesis) and 0.4% at the
top (6,563 against 6,539).

.. list-table:: Leakage at the slow corner (1.08 V, 125 C), uW
   :header-rows: 1

   * - level
     - release 5.0 (run 46, ``make leakage``)
     - release 6.0, expected
   * - ``imc_chan``, each
     - 38.516
     - 38.6
   * - ``imc_top``, own cells
     - 13.240
     - 13.3 to 13.5
   * - ``imc_top``, whole block
     - 167.304
     - 167.7 to 167.9

Measurements
~~~~~~~~~~~~

The figures above that come from neither a run record nor the arithmetic
were made with these commands, with ``KIT_LEFS`` set to the Makefile's list
of the kit's LEF files. Each density run was made in a folder whose
``build`` held the placed partition, run 49's build for release 5.1 and a
copy of the stage at 83c40ec for the portrait.

.. code-block:: text

   make THREADS=4 synth-chan synth-top
   PLACED_DEF=build/imc_chan/5_place.def SCALE_CORE="1891.68 721.98" MAP_SIZE="24 6" \
     openroad -no_splash -exit scripts/unit_density.tcl
   OUT=build/wire openroad -no_splash -exit scripts/wire_delay.tcl
   OUT=build/wire TRUNK_CASES="htree_portrait {100 756 428 30} htree_landscape {150 529.2 305 30} \
     spine_two_repeaters {315 315 316 361} spine_one_repeater {473 473 361} \
     spine_landscape {459 459 459 248} band_361 {361} band_248 {248}" \
     openroad -no_splash -exit scripts/wire_delay.tcl

The sizes of the top's units come from the same density script on run 49's
top (stage ``5_place``, with the partition's LEF view added to ``KIT_LEFS``).
The signal wire of the two placed partitions is the sum of the half
perimeters of their signal nets, read from the same two DEF files.
The cell areas of the outline were summed in an OpenROAD session over the
two synthesized netlists, with every ``sg13g2_dfrbpq_1`` counted as
``sg13g2_sdfrbpq_1`` and the port buffers and tie cells counted as
``flow/floorplan_top.tcl`` counts them. The port and crossing slacks of
release 5.1 were read in OpenROAD sessions on run 49's netlists and max-RC
parasitics with each level's SDC in ``func_aged`` or ``shift_aged`` at the
slow corner, the top with the partitions as their timing views.

What this plan leaves to the first layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The macro move is chosen from one portrait placement. Its check is the
  80% box of ``u_nlms`` over the pair, and the analysis read's slack before
  the clock advance.
- The wire figures are estimates on the platform's average wire, about 15%
  slower than release 5.1's routed broadcasts. The partition budgets keep at
  least 0.37 ns over them.
- Clock insertion, the crossing margins, power and IR drop are expected
  values. Each is measured on the first routed portrait layouts and set
  beside release 5.1's in their run record.
