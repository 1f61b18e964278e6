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
wide, and release 6.0's die is 0.698:1 wide (1.433 times as tall as wide),
so release 6.0 misses that target. The miss is listed in ``signoff/pending``
under the key ``outline``, and release 5.1 (commit b08cbdc) stays the product
at the requirements' outline. The floorplan check holds the derivative to its
own band, height over width 1.35 to 1.45. That band is this plan's rule and
not the requirement, so a pass of the check does not meet the outline target.
Release 6.0 keeps every other target of release 5.1.

The portrait figures below are a plan unless a run is named. They are
derived from release 5.1's measured figures, from synthesis of the release
6.0 RTL (7999715, every flop counted as the scan flop ``sg13g2_sdfrbpq_1``,
as the floorplan counts it), from partitions placed by the flow (at 83c40ec
with the first candidate's macros, and at 157a0c1 with the chosen ones), and
from two measurement scripts, ``scripts/unit_density.tcl`` and
``scripts/wire_delay.tcl``. The members of the top's mid-height region and
the top's placement density were changed after the flow's first routed
portrait tops, whose figures are quoted below from the flow's own logs and
reports; run 52 records those layouts, and run 53 the release layouts.
Crossing margins, clock insertion, power and IR drop of the portrait
layouts are given in the release 6.0 section of the release document once
the release run has measured them.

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
release 5.1's 40 um gap the die is 2,088.00 um wide and 1.446:1. Top logic
2% smaller would give 1.448, and only about 4.5% smaller would push it out
of the band. The gap between the partitions and the top column is widened to
60 um, the channel limit, to keep clear of that edge, and neither
utilization moves. The floorplan at 83c40ec takes the row count nearest a
2.6:1 aspect that repeats on the strap grid, which is 191 rows.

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
   * - logic band beside ``u_mem_syn``: core height less the SRAM and its keep-out
     - 348.2 um
     - 575.0 um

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
  1,060.32 to 1,476.96 um, on the side of the FFT that writes it. The pair's
  centre, where the two meet, lies inside the 80% box of ``u_nlms``
  (x = 1,113 to 1,856 um). In the first candidate ``u_mem_ref`` stood 165 um
  west of that box with its read data 766 um from its registers on average.
- The south-west corner is left to ``u_hbrot`` and the west half of the FFT,
  which have no SRAM, and the south band west of the pair's keep-out is
  free of the middle obstruction that split it in two.
- ``u_mem_ana`` stays in the north-west corner, where the samples enter, and
  ``u_mem_syn`` in the north-east corner, where the outputs leave. In the
  first candidate the synthesis reads landed within 93 um on average, and
  the analysis reads 634 um away against 65 um in release 5.1, because the
  landing registers of ``u_afb`` followed the MAC to the middle of the north
  edge. The analysis read had +0.279 ns before the clock advance in run 45
  with short wires, so it is the one read to watch.

Each SRAM still stands on an edge of the core with its keep-out on one long
and one short side, so the keep-out area of the outline (269,593 um2) holds.

The pair is 833.28 um wide and the 80% box of ``u_nlms`` about 743 um, so
the box cannot cover both SRAMs. ``u_nlms`` also needs about 395,000 um2 of
core at 53%, more than the 371,500 um2 of band above the pair, so it always
spreads west of the pair. The rule for the placed partition is therefore
that the pair's centre (x = 1,476.96 um) lies inside the 80% box of
``u_nlms`` in x, as ``scripts/unit_density.tcl`` reports it. If the
centroid of ``u_nlms`` lies west of the core's middle (x = 947.76 um), the
pair goes to the south-west corner instead, mirrored, with ``u_mem_tap`` at
the west edge.

The partition placed by the flow at 157a0c1, with the pair in the
south-east corner, meets the rule, and its reads are all shorter than in
the first candidate:

.. list-table:: Placed partition at 157a0c1 (``make place-chan``, stage ``5_place``)
   :header-rows: 1

   * - figure
     - first candidate, 83c40ec
     - chosen places, 157a0c1
   * - ``u_nlms`` centroid, x
     - 1,433.5 um
     - 1,424.7 um
   * - ``u_nlms`` 80% box, x
     - 1,112.9 to 1,856.2 um
     - 1,097.3 to 1,802.2 um
   * - ``u_mem_ref`` read data to its registers, mean and longest
     - 766 and 1,016 um
     - 391 and 700 um
   * - ``u_mem_tap`` read data, mean and longest
     - 240 and 540 um
     - 107 and 283 um
   * - ``u_mem_ana`` read data, mean and longest
     - 634 and 909 um
     - 114 and 508 um
   * - ``u_mem_syn`` read data, mean and longest
     - 93 and 387 um
     - 52 and 123 um

These are Manhattan distances on the placed database, before the clock
tree. The read slacks after the clock advance are measured on the routed
partition in the release run and set beside run 45's.

Pins
^^^^

``rx_i``, ``rx_q`` and ``rx_valid`` (33 pins) stay on the west edge below
the keep-out of ``u_mem_ana`` (y = 3.78 to 596.98 um). ``rx_valid`` has a
pin constraint of its own, y = 344.77 to 384.77 um, within 20 um of the
partition's mid-height, where it is nearest the top's ``rx_valid`` pin for
partitions 0 and 3 alike. The partition placed at 157a0c1 has it at
y = 384.72 um. Every other signal pin (138) stays on the east edge between
the keep-outs of the pair and of ``u_mem_syn``, y = 132.56 to 578.79 um.
Signal pins are on Metal3 at a minimum distance of two 0.42 um tracks, so
the 138 pins need 116 um of the 446 um. ``clk`` stays on Metal5 at
mid-height of the east edge, y = 364.77 um.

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
- ``out_align`` stands level with each partition's output pins.
- Both reset synchronizers stand at mid-height, since the ``clk`` reset
  reaches every partition's ``rst_n`` through the same 2.2 ns budget as
  the broadcasts.

Left to the placer, release 5.1's ``u_frame_ctrl`` gathered south of the
middle (80% box y = 191 to 924 um) and ``u_axil_regs`` spread over 1.6 mm
of the column (y = 524 to 2,092 um). The layout therefore holds these cells
at mid-height in an exclusive placement region, ``mid_height``, through
global placement only. The flow then removes the region, so that repair and
tree buffers are legalized beside the cells they serve.

The region spans the column from its west edge (x = 1,985.76 um) to the
clock pins' 25 um keep-out (x = 2,072.60 um), 86.84 um, and is centred on
the die's mid-height in whole rows. Its members are found by query:

- Every cell whose name begins with ``u_ifd``, ``u_frame_ctrl``,
  ``u_rst_sync_clk`` or ``u_rst_sync_bus``. In the flat netlist these are
  the units' registers, clock gates and instantiated kit cells (the reset
  multiplexers), since synthesized logic carries no unit prefix.
- The registers that launch into partition inputs, found by the fan-in of
  every partition input pin but ``clk``, ``rst_n``, ``scan_en``,
  ``test_mode`` and ``scan_in``.
- The ``bus_clk`` registers of ``u_axil_regs`` with a timed path into
  ``clk``, 99 registers of 6,287 um2 as scan flops on the release 6.0 RTL.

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

The region is sized for its members at a density of 0.45 (``fence_density``
in ``flow/imc_top.tcl``). The top's floorplan at 6214adc gives 504 cells
(59 launching registers, 99 bank registers) of 31,491 um2, and the planned
top of the floorplan check finds the same cells. At 0.45 they need
31,491 / 0.45 / 86.84 = 805.9 um, which is 214 rows (808.92 um), from
y = 1,107.54 to 1,916.46 um. A launching register may therefore stand up to
406 um from mid-height. The bank registers alone would take 43 rows
(162.54 um) of it.

The top's first placement aims at a density of 0.58 (``place_density``),
close to the column's own utilization, where release 5.1 used 0.66. On the
flow's first portrait tops, global routing overflowed the column's vertical
tracks at mid-height with 0.66, and also with the region sized at 0.6 or
0.75. The reset synchronizers joined the region after the ``clk``
reset, launched from the south end of the column, missed partition 0's
``rst_n`` by 12 ps at the slow corner in ``func_aged`` (the flow's report of
that top's final stage).

Top pins
^^^^^^^^

The pins keep their edges: outputs on the east edge level with their
partition, RX pins on the west edge level with their partition, ``rx_valid``
at mid-height on the west edge, ``clk`` and ``bus_clk`` side by side at
mid-height on the east edge, reset and test pins on the south edge, and the
AXI pins, ``chirp_start`` and ``bus_rst_n`` on the north edge. Each clock pin
stands midway between two Metal1 rails. On a rail's own height, the rail's
via stack to the TopMetal1 strap nearest the edge (x = 2,089.08 um) fills
Metal5, and the root wire then left the pin at default width (run 52).

The north edge holds 108 pins (106 ``s_axi_*`` bits, ``chirp_start`` and
``bus_rst_n``) on Metal4, whose tracks are 0.48 um apart, at a minimum
distance of two tracks. Over the column (x = 1,985.76 to 2,097.60 um) there
are 117 such places, which the pins would fill to 92%, against 168 places
over release 5.1's column. The north pins therefore take the gap and the
column together, from the partitions' east edge to the core's east edge
(x = 1,925.76 to 2,097.60 um, 180 places). Nothing is placed in the gap
but repeaters, so the AXI slave stays within 60 um of every pin. The south
edge holds 39 pins, which fit either way.

H-tree
^^^^^^

The H-tree keeps its form. The root stands 20 um inside the column at
mid-height, (2,005.76, 1,510.11) um. Its branches end level with the
channels between partitions 0 and 1 and between 2 and 3, at y = 2,266.11 and
754.11 um, 756.0 um above and below the root. Each branch drives two leaf
buffers 30 um east of its partitions' ``clk`` pins, 428 um away (378 um in y
and 50 um in x). The ``clk`` pin is 101.9 um east of the root, timed below
as 100 um.

.. list-table:: H-tree stages, ``sg13g2_buf_16`` on Metal4 at double width, aged slow corner, max RC, estimate
   :header-rows: 1

   * - stage
     - release 5.1 outline
     - release 6.0 outline
   * - pin to root
     - 150 um
     - 100 um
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

The portrait die has 39 ``VDD`` straps, at y = 83.44 um plus multiples of
75.6 um. Sign-off takes the feed points from ``signoff/imc_top.feed.toml``,
which ``make power-feed`` writes from the top's final DEF. The committed
file still holds release 5.x's 27 ``VDD`` straps, fed at x = 11.08 and
2,987.96 um, 880 um east of the portrait die. It is therefore written
again from the release 6.0 top and committed before the top is signed off.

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
effect at the pins. ``rst_n`` leaves the second stage of
``u_rst_sync_clk`` through its multiplexer (``u_rst_mux``, a
``sg13g2_mux2_1``) and takes the same 2.2 ns budget.

The sources stand anywhere in the mid-height region, x = 1,985.76 to
2,072.60 um and y = 1,107.54 to 1,916.46 um. The partition's east pins lie
at y = 132.56 to 578.79 um in the partition, and the partitions' east edge
at x = 1,925.76 um. The longest run (Manhattan) is from the region's
north-east corner to the lowest east pin of partition 3 (y = 143.90 um in
the die), 1,772.6 + 146.8 = 1.92 mm. The mirror case, from the south-east
corner to partition 0's highest east pin, is 1.90 mm. From mid-height alone
these runs would be 1.51 mm. Release 5.1's farthest broadcast ran 1.77 mm
(``clr`` to ``u_chan0``), because ``frame_ctrl`` sat south of the middle.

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

The one routed comparison is release 5.1's fastest broadcast,
``u_frame_ctrl.smp_acc`` to ``u_chan0/smp_acc``, which took 1.331 ns from
the register's clock over 1.558 mm on the routed top (run 49's top netlist
and max-RC parasitics, partitions as their timing views), where the table
gives about 1.55 ns. A fastest path cannot show that the table bounds the
others, so the table is used as an estimate only.

The reset multiplexer adds about 0.22 ns between the register and the first
repeater (kit's slow view with the 1.092 derate, see Measurements). Each
class is planned with ``sg13g2_buf_8`` repeaters every 300 um or closer, and
one branch point on each side of mid-height for the two partitions there.
The top side at 1.92 mm is interpolated between the table's 1.5 and 2.0 mm
rows.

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
     - 1.92 mm
     - 1.81 ns
     - 2.11 ns
     - 2.2 ns
   * - ``adapt``
     - ``ifd``
     - 1.92 mm
     - 1.81 ns
     - 2.11 ns
     - 2.2 ns
   * - ``coef_ana``, ``coef_syn``
     - ``coef_bank``
     - 1.92 mm
     - 1.81 ns
     - 2.11 ns
     - 2.2 ns
   * - ``rst_n``
     - ``u_rst_sync_clk`` and ``u_rst_mux``
     - 1.92 mm
     - 2.03 ns
     - 2.33 ns
     - 2.2 ns
   * - ``nrg_*``, ``sts_*`` into ``ifd`` and ``frame_ctrl`` (outputs)
     - partitions
     - 1.92 mm
     - 1.81 ns
     - 2.11 ns
     - 2.2 ns

At the far corner of the region the broadcasts keep 0.09 ns of the 2.2 ns
budget, and ``rst_n`` exceeds it by 0.13 ns. We accept the smaller margin
for the broadcasts. A shorter region would hold the same cells at a higher
density, and the column's vertical tracks at mid-height overflowed with the
region sized at 0.6. The partition budget bounds only the partition's own
sign-off. The block's timing is decided by flat timing, in which the
partition side adds whatever slack its paths keep beyond the budget. On
release 5.1's partition, the inputs of the broadcast
classes had +1.886 ns (``smp_acc``) or more at the partition's own ports in
``func_aged``. Flat timing's broadcast and reset classes at the slow corner
in ``func_aged`` are therefore the check, with the worst path of each class
set beside its distance in the release run. ``rst_n`` is the class to
watch, and if it fails, ``u_rst_sync_clk`` gets a region of its own at
mid-height, where its longest run is 1.51 mm (about 2.06 ns with the skew).

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

``rx_valid`` is one pin of the top, within 20 um of mid-height on the west
edge. It feeds the four partitions' west pins through the 20.16 um strip and
``frame_ctrl`` through the channel between partitions 1 and 2. Its
partition budget assumed 0.91 mm in release 5.1. The partition's own
``rx_valid`` pin is held within 20 um of its mid-height (Pins above), so the
pins of partitions 0 and 3 lie 1.16 mm from the top's pin, and at most
1.20 mm when both pins stand at the far ends of their ranges. The top side
is then the SoC's 2.9 ns, the port buffer (0.1 ns), 1.0 ns of repeated wire
(1.347 ns for 1.2 mm less the register's 0.351 ns) and 0.1 ns for the
tree's branch loads, 4.1 ns in all. We budget 4.3 ns, which keeps 0.2 ns.
Unlike the east budget, this one has no separate skew term, so the 0.2 ns
is also all that covers the skew between the top's clock and the
partition's. A pin anywhere on the west edge could be up to 1.53 mm away,
which would take the whole 4.3 ns. The path into ``frame_ctrl`` runs about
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
Flat timing (``scripts/flat_compare.py``) therefore fails unless the first
two classes keep at least 0.270 ns and the other two at least 0.234 ns, in
every mode and corner, and it also fails when a class has no path. Its
failing case, ``flat-crossing-bad``, lowers the ``bus_clk`` to ``clk``
setup margin in ``func_aged`` at the slow corner to 0.200 ns.

The top's routed repair runs at sign-off's max and min RC, as the
partition's does. On nominal wires alone it missed a 0.113 ns hold miss at the
fast corner, inside the bus domain, where one coefficient byte's gated clock
reached its flops over 950 um of leaf wire (run 52).

The layout flow aims its repair at the same allowance. In the flow's reading
of ``constraints/imc_top.sdc`` (no mode) the uncertainty between the two
clocks is the plain uncertainty plus the allowance of each class. Sign-off's
modes read the plain 0.22 and 0.05 ns, so sign-off's slacks stay
comparable with release 5.1's and flat timing judges the allowance.

.. list-table:: Inter-clock uncertainty in the layout flow only
   :header-rows: 1

   * - from, to
     - setup
     - hold
   * - ``bus_clk`` to ``clk``
     - 0.22 + 0.270 = 0.490 ns
     - 0.05 + 0.234 = 0.284 ns
   * - ``clk`` to ``bus_clk``
     - 0.22 + 0.234 = 0.454 ns
     - 0.05 + 0.270 = 0.320 ns

The flow's repair adds its own margins on top of these (``setup_margin``
and ``hold_margin`` in ``flow/imc_top.tcl``).

.. list-table:: Crossing margins, worst over ``func`` and ``func_aged``
   :header-rows: 1

   * - class
     - release 5.1 (run 49, flat timing)
     - release 6.0, plan
     - must be at least
   * - ``bus_clk`` to ``clk``, setup, slow corner
     - 0.659 ns
     - about 0.66 ns
     - 0.270 ns
   * - ``clk`` to ``bus_clk``, hold, fast corner
     - 0.301 ns
     - not estimated
     - 0.270 ns
   * - ``clk`` to ``bus_clk``, setup, slow corner
     - 2.346 ns
     - about 1.2 ns
     - 0.234 ns
   * - ``bus_clk`` to ``clk``, hold, fast corner
     - 0.302 ns
     - not estimated
     - 0.234 ns

The measured release 6.0 margins are given in the release 6.0 section of
the release document.

The worst ``bus_clk`` to ``clk`` setup path of release 5.1 runs from
``u_axil_regs.ch_mask[2]`` into ``u_ifd.pair_sum[1][31]`` over 73 um, so it
is set by the mask and the pair adder and not by the wire. The longest path
of the class, ``g_thr[0].value_on[1]`` to ``u_ifd.reach_on`` over 1,290 um,
had +0.853 ns. With the bank registers in the mid-height region beside
``ifd`` and ``frame_ctrl``, these wires stay short in the portrait column.
Reads of ``clk`` registers by the bus (``STATUS``, ``EVENTS``, the
counters) now run from mid-height to ``read_hold`` at the north end, about
1.5 mm, which costs at most about 1.1 ns of the 2.346 ns.

Release 5.1's two hold margins stand only 0.031 and 0.068 ns above the
allowance. Moving the bank registers nearer their readers shortens the
fastest ``bus_clk`` to ``clk`` paths, and no figure of a placed portrait
top predicts the fastest path of either class, so neither hold margin is
estimated here. The flow repairs both classes to the allowance, and flat
timing measures them. The ``bus_clk`` balance of 0.12 ns at the slow corner
is unchanged.

Power
~~~~~

Function, activity and cells are release 5.1's, so power changes only with
the wires. The portrait partition placed at 83c40ec with the first
candidate's macros (the pair in the middle of the south edge) has 1.763 m
of signal wire (half-perimeter) against 1.945 m for release 5.1's placed
partition, 9.4% less, with 1,577 nets longer than 200 um against 2,050. The
chosen places were not measured for wire. Of the partition's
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

For the SoC
~~~~~~~~~~~

The SoC works from the integration notes, which describe release 5.1. These
figures change in release 6.0 and are published with it, each with the run
that measured it:

- The die, 2,107.68 x 3,020.22 um (6.366 mm2) against 2,999.04 x
  2,113.02 um.
- Every pin position. Edges and layers stay, and the positions are taken
  from the release 6.0 LEF of ``imc_top``.
- The north pins (``s_axi_*``, ``chirp_start``, ``bus_rst_n``) stand over
  the gap and the column, x = 1,925.76 to 2,097.60 um, where release 5.1
  had them over the column alone.
- The TopMetal2 straps, 39 ``VDD`` straps at the pitch of 75.6 um, and
  their feed points, from the regenerated ``signoff/imc_top.feed.toml``.
- Clock insertion of ``clk`` and ``bus_clk`` per corner. The plan expects
  about 0.05 ns more in the H-tree and about 0.11 ns less in the partition
  trunk, and the figures are measured in the release run.
- The four crossing margins against the allowance, measured in the release
  run. The allowance itself (0.270 ns late, 0.234 ns early) stays.
- The scan chain lengths after stitching on the new placement, measured in
  the release run.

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

The partition at 157a0c1 was placed with ``make THREADS=4 place-chan`` and
read with the same density script, without ``SCALE_CORE`` and with
``MAP_SIZE="16 6"``. The reset multiplexer was timed in an OpenSTA session
on the kit's slow Liberty view with a late cell derate of 1.092 and 5 fF of
wire on each net. A ``sg13g2_dfrbpq_1`` reaches the input of a
``sg13g2_buf_8`` in 0.398 ns directly and in 0.615 ns through a
``sg13g2_mux2_1``.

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

What this plan leaves to the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The macro places meet their rule on one placement (157a0c1). The reads'
  slack after the clock advance is measured on the routed partition.
- The wire figures are estimates on the platform's average wire, compared
  only with release 5.1's fastest routed broadcast. At the far corner of the
  mid-height region the broadcasts keep 0.09 ns of the 2.2 ns budget and
  ``rst_n`` misses it by 0.13 ns, so flat timing's broadcast and reset
  classes decide.
- Clock insertion, the crossing margins, power and IR drop are plan values
  here. The release run measures them on the routed portrait layouts, and
  the release document's release 6.0 section sets them beside release
  5.1's.
- The overflow and the reset path behind the mid-height region's members
  and the placement density of 0.58 come from the flow's own logs, and no
  run record holds them yet.
