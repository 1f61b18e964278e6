Springer-IMC integration notes
==============================

Springer-IMC is the interference canceller of the four receive channels. The
SoC places one hard block, ``imc_top``, which holds four copies of the channel
partition ``imc_chan`` (``u_chan0`` at the north to ``u_chan3`` at the south)
and the top logic in a column on the east side. Samples enter on the west
edge, canceled samples leave on the east edge 1,024 ``clk`` cycles later, and
the register bank is an AXI4-Lite slave on ``bus_clk``. The ports and registers
are specified in the interface document, and the behaviour behind them in the
specification.

Figures marked "run 53" come from the sign-off run of release 6.0: the
layouts of both levels on the portrait outline (the partition built at
157a0c1, the top at d46ca1d) with the sign-off of both levels, the project's
checks and the hand-off on the same layouts. Figures marked "run 49" come
from the sign-off run of release 5.1: the ECO
layouts of both levels with the sign-off of both, the project's checks and
the hand-off on the same layouts. Figures marked "run 46" come from the
sign-off run of release 5.0: the
layouts of both levels with the sign-off of both levels, the project's
checks and the hand-off on the same layouts. Figures marked "run 39" come from the sign-off run of release 4.0: the
layouts of both levels with the sign-off of both levels and the project's
checks on the same layouts. Figures marked "run 33" come from the sign-off
run of release 3.0: the
layouts of both levels at 150 MHz, with the sign-off of both levels and the
project's checks on the same layouts. Figures marked "run 23" come from the
clean sign-off run of release 2.0: ``make signoff`` in a fresh clone of commit
aab251a, with the sign-off of both levels and the project's checks on the same
layouts. Figures marked "run 27" come from the clean sign-off run of release
2.1, whose partition and top layouts other than the ECO's wires equal those of
run 23. Figures of release 1.0 or 1.1 are marked with their release. The other
figures are the specification's or are marked as estimates.

Release 1.1
-----------

Release 1.1 adds one register, ``CH_MASK`` at 0x02C (reset 0xF), which
leaves a failed or saturated channel out of the interference detector's sum.
It is specified in the interface document, with the edge at which a write
counts for a frame's decision. Software detects release 1.0 by its SLVERR at
0x02C. Two notes for the driver:

- The thresholds compare with the sum of the counted channels, so with one
  channel masked they detect a weaker interferer only if ``THR_ON`` and
  ``THR_OFF`` are scaled by three quarters.
- To change ``ADAPT_MODE`` and the mask for the same frame, write
  ``CH_MASK`` first and ``CTRL`` after its write response.

The register was added as an ECO on the routed release 1.0 top (run 17). For
the SoC:

- Ports, pins, outline, supply straps and feed points are those of release
  1.0, and the partition's GDS, LEF and views are unchanged.
- The top's GDS, netlists, views and SPEF are new and come from the ECO top,
  in the hand-off as before.
- Chain 17 (``bus_clk``) has 1,019 flops, four more than in release 1.0,
  because the four mask flops were stitched into it. Test patterns made for
  release 1.0 do not fit it. The other chains are unchanged.
- The worst setup of the top in ``func_aged`` at the slow corner is +0.581 ns
  (+0.699 ns in release 1.0), on the path from the mask through the
  detector's pair adders. Hold at the fast corner is +0.139 ns.

The layouts of the partition and of every start cell of the top were
unchanged by the ECO.

Release 2.0
-----------

Release 2.0 takes area out of the partition without changing what any port
or register shows, lays out both levels again on smaller outlines, and adds
spare cells for metal-only changes. For the SoC:

- The die is 3,071.52 x 2,199.96 um, against 3,176.16 x 2,351.16 um in
  release 1.x. Every pin keeps its edge, but the positions move with the
  outline.
- ``clk`` and ``bus_clk`` are on Metal5 (Metal3 in release 1.x). Every other
  pin keeps its layer.
- The partition chains hold 959 or 960 flops (1,069 in release 1.x), and the
  spare flops add three to chain 16 and two to chain 17. Test patterns made
  for release 1.x do not fit.
- Every hand-off view of both levels is new.
- The worst setup of the top in ``func_aged`` at the slow corner is
  +0.679 ns, and hold at the fast corner +0.132 ns (run 23).

Release 2.1
-----------

Release 2.1 is a metal-only change of the release 2.0 top, built from 14 of
its 80 spare cells. Only the metal and via masks of the top's own cell
changed, Metal1 to TopMetal1, as listed in ``reports/mask_changes.txt`` of
that release's hand-off. The base layers, every cell and its place, the
partition and its views are those of release 2.0. Release 2.1 is rebuilt
from its own commit (13910e9), and its register changes are part of the RTL
from release 3.0 on. For the driver:

- ``ID`` reads 0x494D4302, so software tells release 2.1 from 2.0
  (0x494D4301) by its low byte.
- ``EVENTS.SAT`` counts only the channels that ``CH_MASK`` counts. Once a
  saturating receiver is masked, software can clear ``SAT`` and see a second
  channel that saturates.
- Setting ``CTRL.CANC_EN`` again clears the taps for the first frame that
  runs with it. With adaptation forced off the taps then stay zero, so a
  driver that freezes the taps must not clear ``CANC_EN`` meanwhile.

For the SoC:

- Ports, pins, outline, supply straps, feed points and scan chains are those
  of release 2.0. Test patterns made for release 2.0 fit, but their expected
  responses change where they pass through the new logic.
- The top's GDS, netlists, views and SPEF come from the ECO top. The
  partition's files are those of release 2.0.
- The worst setup and hold of the top are unchanged (+0.679 ns ``func_aged``
  at the slow corner, +0.132 ns hold at the fast corner, run 27). The
  ``bus_clk`` to ``clk`` margins shrink, because the mask bits now also feed
  ``sat_q``: setup 0.789 ns (0.878 in release 2.0) and hold 0.263 ns
  (0.284), on the paths from ``CH_MASK`` to the detector and to ``sat_q``.

Release 6.0
-----------

Release 6.0 is release 5.1 in a portrait die, 1.433 times as tall as it is
wide, for SoCs whose slot for the canceller is tall. The four partitions
still stand in a column (``u_chan0`` at the north) with the top logic in a
column on the east side. ECO 3 is written into the RTL, and both levels
were synthesized and laid out again. Release 5.1 stays the product at the
landscape outline and is rebuilt from its own commit (b08cbdc).

For the driver:

- Nothing changes against release 5.1. ``ID`` reads 0x494D4303, so
  software cannot tell the two releases apart, and every register, address
  and behaviour is release 5.1's. The project's trace check compares every
  pin and every register that the bus reads with release 5.1's RTL at every
  edge of the twelve testbench runs, and finds no difference with none
  allowed (run 53).

For the SoC:

.. list-table:: Outline of release 6.0 against release 5.1
   :header-rows: 1

   * - figure
     - release 5.1 (run 49)
     - release 6.0 (run 53)
   * - ``imc_top`` die
     - 2,999.04 x 2,113.02 um (6.337 mm2, height over width 0.705)
     - 2,107.68 x 3,020.22 um (6.366 mm2, height over width 1.433)
   * - ``imc_chan`` die
     - 2,758.08 x 502.74 um
     - 1,895.52 x 729.54 um
   * - channels between partitions
     - 26.46 um
     - 26.46 um
   * - gap between the partitions and the top column
     - 40.0 um
     - 60.00 um
   * - top column
     - 160.3 um
     - 111.84 um
   * - partition repeat, die and one channel
     - 529.20 um, seven TopMetal2 strap pitches
     - 756.00 um, ten TopMetal2 strap pitches

.. list-table:: Pins of release 6.0
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``rxN_i``, ``rxN_q``
     - west, level with partition N
     - Metal3
   * - ``rx_valid``
     - west, mid-height
     - Metal3
   * - ``outN_i``, ``outN_q``, ``outN_valid``
     - east, level with partition N
     - Metal3
   * - ``clk``, ``bus_clk``
     - east, mid-height, side by side, each midway between two
       standard-cell rails
     - Metal5
   * - ``s_axi_*``, ``chirp_start``, ``bus_rst_n``
     - north, over the gap and the top column, x = 1,925.76 to 2,097.60 um
     - Metal4
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal4

- Every pin keeps its edge and layer, but every position moves with the
  outline, so take the positions from the release 6.0 LEF. The north pins
  spread over the gap as well as the column, because over the narrower
  column alone they would fill nearly every Metal4 place.
- The supply is 39 ``VDD`` and 43 ``VSS`` straps on TopMetal2, 6.0 um wide,
  running east-west across the die. ``VDD`` stands at y = 83.44 um plus
  multiples of 75.6 um, and ``VSS`` at y = 45.64 um plus multiples of
  75.6 um and once in each channel (y = 744.94, 1,500.94 and 2,256.94 um).
  Every strap, the three in the channels included, is fed at both ends, at
  x = 11.08 and 2,096.60 um, which gives 78 ``VDD`` and 86 ``VSS`` feed
  points (``signoff/imc_top.feed.toml``).
- The partition's abstract is new, 1,895.52 x 729.54 um. Its signal pins
  keep their edges and Metal3, with ``rx_valid`` now within 20 um of the
  partition's mid-height on the west edge, and ``clk`` stays on Metal5 at
  mid-height of the east edge. Its supply pins are still vertical TopMetal1
  straps, 4.0 um wide at 75.6 um pitch.
- Every hand-off view of both levels is new.

The H-tree to the partitions is longer, and each partition's own tree
shorter. The top's registers stay balanced to the partitions' insertion.
The port budgets still count from the mean clock arrival at the block's
registers, so the SoC must balance its interface registers to the new
insertion. The figures below are the project's
measurement (``make measure``), with the tree propagated and no derates, on
the layout tool's nominal extraction. Sign-off's mean arrivals with the
SDC's derates were not tabulated in run 53.

.. list-table:: Clock insertion of release 6.0 against release 5.1, range and skew
   :header-rows: 1

   * - path
     - release 5.1 (run 49)
     - release 6.0 (run 53)
   * - ``clk`` pin to the four partition clock pins, slow corner
     - 0.653 to 0.655 ns, 0.002 ns
     - 0.887 to 0.899 ns, 0.012 ns
   * - ``clk`` pin to the four partition clock pins, fast corner
     - not recorded
     - 0.416 to 0.426 ns, 0.010 ns
   * - ``clk`` pin to the top's registers, slow corner
     - 2.375 to 2.508 ns
     - 2.284 to 2.424 ns, 0.140 ns
   * - ``bus_clk`` pin to the top's registers, slow corner
     - 2.337 to 2.437 ns
     - 2.314 to 2.467 ns, 0.153 ns
   * - partition clock pin to its registers, slow corner
     - 1.542 to 1.834 ns, 0.292 ns
     - 1.453 to 1.636 ns, 0.184 ns
   * - partition clock pin to its SRAM clock pins, slow corner
     - 1.100 to 1.311 ns
     - 0.923 to 0.956 ns

The skew allowance between the ``clk`` and ``bus_clk`` pins does not change.
``bus_clk`` may arrive at most 0.270 ns after ``clk`` and at most 0.234 ns
before it. The crossing margins that set it come from flat timing of the
whole block, worst over ``func`` and ``func_aged``, and the two hold margins
that bind it grew:

.. list-table:: Crossing margins of the top, release 6.0 against release 5.1
   :header-rows: 1

   * - paths
     - allowance taken from it
     - release 5.1 (run 49)
     - release 6.0 (run 53)
   * - ``bus_clk`` to ``clk``, setup, slow corner
     - late, 0.270 ns
     - 0.659 ns
     - 0.892 ns
   * - ``clk`` to ``bus_clk``, hold, fast corner
     - late, 0.270 ns
     - 0.301 ns
     - 0.483 ns
   * - ``clk`` to ``bus_clk``, setup, slow corner
     - early, 0.234 ns
     - 2.346 ns
     - 1.476 ns
   * - ``bus_clk`` to ``clk``, hold, fast corner
     - early, 0.234 ns
     - 0.302 ns
     - 0.478 ns

The ``clk`` to ``bus_clk`` setup margin shrank, but it stays far above the
early allowance.

The power figures are sign-off's, at the sustained workload at 150 MHz and
the typical corner.

.. list-table:: Power, leakage and IR drop of release 6.0 against release 5.1
   :header-rows: 1

   * - figure
     - release 5.1 (run 49)
     - release 6.0 (run 53)
   * - whole block
     - 147.04 mW
     - 149.78 mW
   * - each partition
     - 35.68 mW
     - 35.911 mW
   * - partition: clock tree and gates, registers, logic, SRAMs
     - 3.85, 11.44, 14.69, 5.70 mW
     - 4.020, 11.454, 14.730, 5.707 mW
   * - top's own cells: clock tree and gates, registers, logic
     - 1.80, 1.58, 0.93 mW
     - 2.600, 1.626, 1.912 mW
   * - leakage at the slow corner (1.08 V, 125 C), block / partition / top's
       own cells
     - 167.304 / 38.516 / 13.240 uW (release 5.0, run 46)
     - 173.526 / 39.157 / 16.898 uW
   * - static IR drop, top grid, VDD / VSS
     - 0.162% (worse rail)
     - 0.135% / 0.115%
   * - static IR drop, partition grid, VDD / VSS
     - 0.052% (worse rail)
     - 0.075% / 0.048%
   * - both levels added, VDD / VSS
     - 0.211% / 0.189% (run 46)
     - about 0.21% / 0.16%, against 3%

The top's own cells draw about 1.8 mW more, in the clock tree and repair
buffers of the 3 mm column, and each partition 0.23 mW more. Both levels
stay inside the power budgets of 39.0 and 165.8 mW, and inside their IR
shares of 2.0% and 1.0%.

For timing, the worst setup in ``func_aged`` at the slow corner is +0.531 ns
in the partition and +0.379 ns at the top, and the worst hold +0.081 ns and
+0.119 ns (run 53).

What does not change against release 5.1:

- Function, ``ID`` and registers, as given for the driver.
- The clocks, their phase and the timing modes (``func``, ``func_aged``,
  ``shift``, ``shift_aged``) at the three corners with their derates.
- The port budgets at the block's pins and the 1,024-cycle latency of every
  channel.
- The resets and their lengths, and the spare-cell scheme.
- The scan structure: 18 chains, each on one clock as in release 5.1. Both
  levels were placed and stitched again, so the order of the flops is new,
  and test patterns must be made from the release 6.0 netlists.

Release 5.1
-----------

Release 5.1 is release 5.0 with one change of function, made from the spare
cells of release 5.0's routed partition and top. Only Metal1, Via1, Metal2,
Via2 and Metal3 differ from release 5.0, at each level, as listed in
``reports/mask_changes_imc_chan.txt`` and ``reports/mask_changes_imc_top.txt``
of the hand-off. The base layers, every cell and its place, and every layer
from Via3 up are release 5.0's. Release 5.0 is rebuilt from its own commit
(e8ad8fd).

For the driver:

- ``ID`` reads 0x494D4303, so software tells release 5.1 from 5.0
  (0x494D4302) by its low byte.
- In an adapting frame, a subband slot whose error saturates no longer
  updates its taps. The taps keep their values, as in a frame that does not
  adapt, and the error outputs are unchanged. A burst beyond full scale
  therefore no longer pulls every tap of the subband at once.
- ``EVENTS.SAT`` and ``sts_sat`` lose the tap saturations of skipped slots,
  and after a channel's first skipped slot its taps and outputs follow the
  new behaviour. No other register, address or behaviour changes.

For the SoC:

- Ports, pins and their order, outline, supply straps, feed points, scan
  chains and the ports of the timing views are those of release 5.0. The
  partition's abstract is release 5.0's byte for byte. Test patterns made
  for release 5.0 fit, but their expected responses change where they pass
  through the new logic (7 spare cells in each partition and 3 in the top,
  the spare flop included in its chain as before).
- Timing, power and IR drop are release 5.0's within these figures of run
  49:

  .. list-table::
     :header-rows: 1

     * - figure
       - release 5.0 (run 46)
       - release 5.1 (run 49)
     * - power at the workload, partition / block
       - 35.68 / 147.03 mW
       - 35.68 / 147.04 mW
     * - setup, ``func_aged``, slow corner, partition / top
       - +0.418 / +0.514 ns
       - +0.418 / +0.511 ns
     * - hold, ``func_aged``, fast corner, partition / top
       - +0.081 / +0.118 ns
       - +0.081 / +0.118 ns
     * - IR drop, partition / top
       - 0.052% / 0.162%
       - 0.052% / 0.162%

- GDS, netlists, views and SPEF of both levels come from the ECO layouts.

Release 5.0
-----------

Release 5.0 is release 4.0 with ``u_mem_ana``, ``u_mem_ref`` and
``u_mem_tap`` of every partition on the kit's single-port macro
``RM_IHPSG13_1P_256x32_c2_bm_bist``, and both levels laid out again on
smaller outlines. ``u_mem_syn`` stays on the two-port macro. Release 4.0
stays the two-port product and is rebuilt from its own commit (fc3ff16).

For the driver:

- ``ID`` still reads 0x494D4302, and every register behaves as in release
  4.0. The project's trace check compares every pin, every partition port
  and every register that the bus reads with release 4.0's RTL at every
  edge of the twelve testbench runs, resets and the SRAM clear included, and
  finds no difference with none allowed (run 46). Software cannot tell
  releases 4.0 and 5.0 apart.

For the SoC's layout:

.. list-table:: Outline of release 5.0 against release 4.0
   :header-rows: 1

   * - figure
     - release 4.0 (run 39)
     - release 5.0 (run 46)
   * - ``imc_top`` die
     - 3,078.24 x 2,199.96 um (6.772 mm2)
     - 2,999.04 x 2,113.02 um (6.337 mm2, 1.42:1)
   * - ``imc_chan`` die
     - 2,844.00 x 514.08 um
     - 2,758.08 x 502.74 um

.. list-table:: Positions in release 5.0 (run 46)
   :header-rows: 1

   * - figure
     - value
   * - partition origins (x, y), ``u_chan0`` to ``u_chan3``
     - (30.24, 1,598.94), (30.24, 1,069.74), (30.24, 540.54), (30.24, 11.34) um
   * - channels between partitions
     - 26.46 um
   * - ``clk`` and ``bus_clk`` pins, east edge, Metal5
     - y = 1,046.64 um and 1,065.96 um
   * - ``VDD`` straps on TopMetal2, 6.0 um wide
     - 27, at y = 83.44 um plus multiples of 75.6 um
   * - ``VSS`` straps on TopMetal2, 6.0 um wide
     - 28 at y = 45.64 um plus multiples of 75.6 um, and one in each channel
       (y = 518.14, 1,047.34 and 1,576.54 um)

- Every pin keeps its edge and layer, and the pins of each receive channel stay level
  with their partition, but every position moves with the outline. Take the
  positions from the new LEF. The feed points for the supply (both ends of
  every TopMetal2 strap, 54 for ``VDD`` and 62 for ``VSS``) are listed in the
  project's feed file.
- Each partition holds three ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and one
  ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 12 and 4 in the block. The SRAMs take
  244,732 um2 of each partition against 385,068 um2. As before, their
  ``A_DLY`` (and ``B_DLY``) pins are tied high, their BIST inputs low and
  their ``A_BM`` pins to all ones inside the partition, so the block has no
  memory test port.
- Every hand-off view of both levels is new.

For the SoC's test team:

- Each partition has 4,312 scan flops in its four chains (1,078 each,
  against 959 or 960), because the single-port schedule holds 13 words and
  their addresses in registers (474 registers more). The top's chains keep
  1,066 and 1,021 flops. Test patterns must be made from the release 5.0
  netlists.
- Each partition has 116 clock gates (98 in release 4.0).

For the SoC's power team (run 46, sustained workload at 150 MHz, typical
corner):

.. list-table:: Power, leakage and IR drop of release 5.0 against release 4.0
   :header-rows: 1

   * - figure
     - release 4.0 (run 39)
     - release 5.0 (run 46)
   * - whole block
     - 141.26 mW
     - 147.03 mW
   * - each partition
     - 34.14 mW
     - 35.68 mW
   * - partition: clock tree and gates, registers, logic, SRAMs
     - 3.95, 10.71, 15.16, 4.32 mW
     - 3.85, 11.44, 14.69, 5.70 mW
   * - top's own cells: clock tree and gates, registers, logic
     - 1.88, 1.60, 1.23 mW
     - 1.80, 1.58, 0.93 mW
   * - leakage at the slow corner (1.08 V, 125 C), block / partition
     - 158.819 / 36.386 uW (run 40)
     - 167.304 / 38.516 uW
   * - static IR drop, top grid, VDD / VSS
     - 0.156% / 0.148%
     - 0.162% / 0.137%
   * - static IR drop, partition grid, VDD / VSS
     - 0.051% / 0.069%
     - 0.049% / 0.052%
   * - both levels added, VDD / VSS
     - 0.207% / 0.217%
     - 0.211% / 0.189%, against 3%

The partition draws 1.54 mW more. Sign-off reads 1.38 mW more in the SRAMs,
although the kit's views give both macros the same energy for each access,
as the specification's single-port section shows, and the partition's
repair now keeps 0.33 ns more setup margin for about 0.7 mW. Both stay
inside the power budgets of 39.0 and 165.8 mW.

For timing, the worst setup in ``func_aged`` at the slow corner is +0.418 ns
in the partition and +0.514 ns at the top, and the worst hold +0.081 ns and
+0.118 ns (run 46).

Release 4.0
-----------

Release 4.0 is the 150 MHz grade of release 3.0 with its power brought back
under release 2.1's budget. The RTL gates the clocks of registers that hold
their value for a slot or a frame, holds the data inputs of gated registers
at zero outside their loads, and holds the canceller's operands in frames
that do not adapt. What the ports and registers show is that of release 3.0
in every cycle: the project's trace check compares every pin, every
partition port and every register that the bus reads with release 3.0's RTL
at every edge of the twelve testbench runs, and finds no difference.

For the driver:

- ``ID`` still reads 0x494D4302, so software cannot tell releases 2.1, 3.0
  and 4.0 apart by ``ID``. The three are register-compatible: every register
  behaves alike in all of them.

For the SoC's power team (run 39, sustained workload at 150 MHz, typical
corner):

.. list-table:: Power of release 4.0 against release 3.0
   :header-rows: 1

   * - figure
     - release 3.0 (run 33)
     - release 4.0 (run 39)
   * - whole block
     - 186.3 mW
     - 141.26 mW
   * - each partition
     - 43.98 mW
     - 34.14 mW
   * - partition: clock tree and gates, registers, logic, SRAMs
     - 4.36, 16.40, 18.84, 4.38 mW
     - 3.95, 10.71, 15.16, 4.32 mW
   * - top's own cells: clock tree and gates, registers, logic
     - 2.82, 6.63, 0.92 mW
     - 1.88, 1.60, 1.23 mW
   * - static IR drop, top grid, VDD / VSS
     - 0.204% / 0.191%
     - 0.156% / 0.148% (both levels added: 0.207% / 0.217%)
   * - static IR drop, partition grid, VDD / VSS
     - 0.061% / 0.116%
     - 0.051% / 0.069%

The power now depends more on the activity than before, because most
registers are clocked only when their data moves. The figures hold for the
sustained workload. No figure was computed for an idle block, at other
corners or at 136 MHz. ``make power-breakdown`` splits each level's power by
unit and class, as the specification's power section shows.

For the SoC's test team:

- Each partition has 98 clock gates (67 in release 3.0) and the top 145
  (106). Every gate is the kit's ``sg13g2_slgcp_1`` with its test enable on
  ``scan_en``, so every gated clock runs while shifting. In capture the gates
  follow their functional enables, which come from scan flops and, for the
  first sample register of each partition, from the ``rx_valid`` pin.
- Every flop is still a scan flop in one of the 18 chains. The partition
  chains keep 959, 959, 959 and 960 flops, chain 16 holds 1,066 (three load
  flags of the output stages added) and chain 17 keeps 1,021 (run 39). Both
  levels were placed and stitched again, so test patterns must be made from
  the release 4.0 netlists.
- ``test_mode``, ``scan_en`` and the reset rules of the scan section are
  unchanged.

For the SoC's layout:

- The partition keeps its outline. The top's column holds fewer cells, so
  the die is now 3,078.24 x 2,199.96 um, 1.92 um narrower than in release
  3.0. The pins keep their edges and layers, and the east edge with its pins
  moves west by 1.92 um, so their positions must be taken from the new LEF.
  Every hand-off view of both levels is new.

Release 3.0
-----------

Release 3.0 is the 150 MHz grade of the block. Both levels were synthesized
and laid out again at 6.667 ns, and what the ports and registers show is that
of release 2.1. For the driver:

- The register changes of release 2.1 are now part of the RTL. ``EVENTS.SAT``
  counts only the channels that ``CH_MASK`` counts, and setting
  ``CTRL.CANC_EN`` again clears the taps for the first frame that runs with
  it, as described above.
- ``ID`` still reads 0x494D4302, so software cannot tell release 3.0 from 2.1
  by ``ID``. It does not need to, because their registers behave alike.

For the SoC:

- ``clk`` runs at 6.667 ns (150 MHz) and ``bus_clk`` at 13.334 ns (75 MHz),
  still a synchronous divide-by-two of ``clk``. Scan shift stays at 25 MHz.
  The block also serves the 136 MHz grade of release 2.1, as given under
  clocks. The SoC's port budgets keep their values in ns.
- The partition keeps the outline of release 2.0 (2,844.00 x 514.08 um). The
  top was laid out again, with its column sized for its port buffers and tie
  cells, and the die is now 3,080.16 x 2,199.96 um, 8.64 um wider than in
  release 2.x. Every pin keeps its edge and layer. ``clk`` and ``bus_clk``
  stay at y = 1,090.32 um and 1,109.64 um on the east edge, which moved east
  with the outline. The north and south pins are spread over the top column,
  now 155.84 um wide (run 33, against 147.2 um in release 2.0), so their
  positions must be taken from the new LEF.
- Every hand-off view of both levels is new.
- The chains keep their lengths: 959 or 960 flops in the partition chains,
  1,063 in chain 16 and 1,021 in chain 17 (run 33). Both levels were placed
  and stitched again, so the order of the flops in each chain is that of the
  new layouts, and test patterns must be made from the release 3.0 netlists.
- The worst setup in ``func_aged`` at the slow corner is +0.351 ns in the
  partition and +0.470 ns in the top, and the worst hold at the fast corner
  is +0.079 ns and +0.108 ns (run 33). The top's worst setup path is a
  ``bus_clk`` to ``clk`` crossing, whose margins are given under clocks.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. Signals
use Metal2 to TopMetal1 at both levels, and the top adds its supply straps on
TopMetal2 over the whole die. We assume that no SoC wiring crosses the block.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``rxN_i``, ``rxN_q``
     - west, level with partition N
     - Metal3
   * - ``rx_valid``
     - west, mid-height
     - Metal3
   * - ``outN_i``, ``outN_q``, ``outN_valid``
     - east, level with partition N
     - Metal3
   * - ``clk``, ``bus_clk``
     - east, mid-height, side by side
     - Metal5
   * - ``s_axi_*``, ``chirp_start``, ``bus_rst_n``
     - north, over the top column
     - Metal4
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, over the top column
     - Metal4
   * - ``VDD``, ``VSS``
     - horizontal straps across the die
     - TopMetal2

The partition's abstract is handed over as well. Its signal pins are on
Metal3, with ``rx_i``, ``rx_q`` and ``rx_valid`` on the west edge and the rest
on the east edge. The exception is ``clk``, which is on Metal5 at mid-height
of the east edge. Its supply pins are vertical TopMetal1 straps (4.0 um wide, 75.6 um pitch), which
the top joins from TopMetal2 by vias.

.. list-table:: Outline and pins, run 33
   :header-rows: 1

   * - figure
     - value
   * - ``imc_top`` die
     - 3,080.16 x 2,199.96 um (1.40:1, 6.78 mm2)
   * - ``imc_chan`` die
     - 2,844.00 x 514.08 um
   * - top column, east of the partitions
     - 155.84 um wide
   * - ``clk`` and ``bus_clk`` pins, east edge
     - y = 1,090.32 um and 1,109.64 um
   * - ``VDD`` and ``VSS`` straps across the die
     - 28 and 29, 6.0 um wide at 75.6 um pitch, alternating, from x = 10.08 um
       to 3,070.08 um
   * - ``VDD`` and ``VSS`` straps in the channels
     - 2 and 1, 6.0 um wide, from x = 10.08 um to the top column
   * - signal ports
     - 410

Clocks
------

``clk`` (6.667 ns, 150 MHz) runs all signal processing. ``bus_clk``
(13.334 ns, 75 MHz) runs the AXI4-Lite slave and the configuration registers.
The SoC makes ``bus_clk`` as a synchronous divide-by-two of ``clk``. At the
block's pins, every rising edge of ``bus_clk`` coincides with a rising edge of
``clk``, and its falling edge with the rising edge of ``clk`` between them.
Paths between the two clocks are ordinary synchronous paths timed by STA, so
there is no synchronizer on them and the SoC must keep this phase at every
corner.

The block also serves the 136 MHz grade of release 2.1 (7.35 and 14.7 ns).
There every setup path has 0.683 ns more than at 150 MHz (1.366 ns on
``bus_clk`` paths), and hold is the same, because hold does not depend on the
period.

Inside the block, the ``clk`` tree is an H-tree from the pin to the four
partition clock pins, followed by each partition's own tree. In the partition
every SRAM clock pin that starts a read path is clocked early by a buffer of
its own on a higher net of the tree, so that the SRAM reads fit the period.
The top's registers on ``clk`` are balanced to the partitions' insertion, and
the ``bus_clk`` tree is held back by a buffer chain so that its mean arrival
at the registers is within 0.12 ns of that of ``clk`` at the slow corner.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The SoC must therefore balance its own interface
registers to that insertion, on ``clk`` and on ``bus_clk`` alike. Any
difference between the SoC's clock at its interface registers and the block's
mean arrival comes out of the budgets below.

.. list-table:: Clock insertion, run 33
   :header-rows: 1

   * - path
     - slow corner
     - typical corner
     - fast corner
   * - ``clk`` pin to the top's registers, mean, ``func`` / ``func_aged``
       (1)
     - 2.003 / 2.042 ns
     - 1.262 / 1.286 ns
     - 0.840 / 0.855 ns
   * - ``bus_clk`` pin to the top's registers, mean, ``func`` /
       ``func_aged`` (1)
     - 1.947 / 1.986 ns
     - 1.230 / 1.254 ns
     - 0.843 / 0.858 ns
   * - ``clk`` pin to the top's registers, range and skew (2)
     - 2.008 to 2.114 ns, 0.106 ns
     - not measured
     - 0.858 to 0.917 ns, 0.060 ns
   * - ``bus_clk`` pin to the top's registers, range and skew (2)
     - 1.936 to 2.016 ns, 0.081 ns
     - not measured
     - 0.838 to 0.900 ns, 0.062 ns
   * - ``clk`` pin to the four partition clock pins (2)
     - 0.635 to 0.647 ns
     - not measured
     - 0.291 to 0.303 ns
   * - partition clock pin to its registers, range and skew (2)
     - 1.581 to 1.749 ns, 0.168 ns
     - not measured
     - 0.711 to 0.809 ns, 0.098 ns
   * - partition clock pin to its eight SRAM clock pins (2)
     - 1.068 to 1.646 ns
     - not measured
     - 0.486 to 0.750 ns
   * - partition view, minimum and maximum clock tree path (3)
     - 0.871 / 1.535 ns
     - 0.582 / 1.008 ns
     - 0.413 / 0.706 ns

- (1) Sign-off's mean arrival, the reference of the port budgets, with the
  SDC's derates and sign-off's parasitics.
- (2) The project's measurement (``make measure``), with the tree propagated
  and no derates, on the layout tool's nominal extraction.
- (3) Rising ``clk`` at an input slew of 0.097 ns, the point of the table
  next to 0.1 ns, in the partition's Liberty view of each corner. The model
  writer leaves the derates out of these arcs.

Skew between the ``clk`` and ``bus_clk`` pins comes straight off the margins
of the crossing paths. A late ``bus_clk`` eats into the setup of ``bus_clk``
to ``clk`` paths and the hold of ``clk`` to ``bus_clk`` paths, and an early
one into the other two.

.. list-table:: Crossing margins of the top, worst over ``func`` and ``func_aged``
   :header-rows: 1

   * - paths
     - setup, slow corner
     - hold, fast corner
   * - ``bus_clk`` to ``clk``, release 7.0 in progress (run 60)
     - 0.889 ns
     - 0.436 ns
   * - ``clk`` to ``bus_clk``, release 7.0 in progress (run 60)
     - 2.054 ns
     - 0.533 ns

These come from flat timing of the whole block (``make flat-timing``), which
times each mode and corner on sign-off's RC corners in sign-off's timer, from
every register of the launching clock to every check that the capturing
clock times: register and SRAM pins and the enables of the clock gates. The
clock gates' own paths keep more (``bus_clk`` to ``clk`` 1.570 ns setup and
0.607 ns hold, run 60), though they sit higher in the ``clk`` tree than the
registers they feed. Release 6.0's figures above and every earlier
release's were taken at register pins only, so they leave out the clock
gates' enables. The margins already include the clock uncertainty, and
every one of them is set in ``func_aged``. The SoC must keep the skew
between its ``clk`` and ``bus_clk`` pins within the allowance, which these
margins keep: ``bus_clk`` may arrive at most 0.270 ns after ``clk`` (setup
of ``bus_clk`` to ``clk``, hold of ``clk`` to ``bus_clk``) and at most
0.234 ns before it (the other two). At 136 MHz the setup margins grow by
0.683 ns and the hold margins stay, so the same limits apply.

In the shift modes both clocks run at 40 ns (25 MHz) with their rising edges
together, so ``bus_clk`` is not divided during scan shift.

Resets
------

``rst_n`` resets the ``clk`` domain and ``bus_rst_n`` the ``bus_clk`` domain.
Both are active low and asynchronous at the pins, and each is sampled by a
two-stage synchronizer in the top. The SDC bounds the wire from each pin to its
first synchronizer stage to 5.0 ns and checks no hold on it.

- Each reset pin must be held low for at least two ``bus_clk`` cycles
  (26.7 ns at 75 MHz, 29.4 ns at the 68 MHz of the 136 MHz grade), with
  both clocks running.
- The two resets can be applied alone or together.
- No port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone works as follows. The specification gives the
edge-by-edge detail in the top level's section on resets.

- ``rst_n`` alone resets the partitions and the ``clk`` logic. The bus side
  keeps its registers and coefficients, and a read of a ``clk`` register
  (``STATUS``, ``EVENTS``, the counters) answers SLVERR with data 0. After
  release the partitions clear their memories and the top locks again to
  ``rx_valid`` no earlier than 160 cycles after the synchronized release.
- ``bus_rst_n`` alone drops every AXI ready one ``bus_clk`` edge after the
  pin is first sampled low, and a transfer already accepted is dropped
  without a response, so the AXI master must be reset with the bus domain.
  The configuration and coefficients return to their reset values, and the
  partitions are held in clear until release. Counters and events keep their
  values, and the grid locks again after release.

Under ``test_mode`` both synchronizers are bypassed, and ``rst_n`` alone drives
every reset of both domains. ``test_mode`` changes only in reset, as given
under scan test below.

Port budgets
------------

A budget is the share of the period that the SoC's side of the path takes.
An input delay is the time before the pin, from the launching edge, and an
output delay the time after the pin up to the capturing edge, both counted
from the mean clock arrival at the block's registers. The environment is a
``sg13g2_buf_2`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, ``func_aged`` (min, max)
     - ``shift``, ``shift_aged`` (min, max)
   * - ``rx_valid``, ``rxN_i``, ``rxN_q``
     - ``clk``
     - input 0.1, 2.9 ns
     - input 0.1, 10 ns
   * - ``chirp_start``
     - ``clk``
     - input 0.1, 3.3 ns
     - input 0.1, 10 ns
   * - ``outN_i``, ``outN_q``, ``outN_valid``
     - ``clk``
     - output 0.0, 3.7 ns
     - output 0.0, 10 ns
   * - ``s_axi_*`` inputs
     - ``bus_clk``
     - input 0.1, 6.6 ns
     - input 0.1, 10 ns
   * - ``s_axi_*`` outputs
     - ``bus_clk``
     - output 0.0, 6.6 ns
     - output 0.0, 10 ns
   * - ``scan_in[16:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - input 0.1, 2.0 ns
     - input 0.1, 10 ns
   * - ``scan_out[16:0]``
     - ``clk``
     - output 0.0, 2.0 ns
     - output 0.0, 10 ns
   * - ``scan_in[17]``
     - ``bus_clk``
     - input 0.1, 2.0 ns
     - input 0.1, 10 ns
   * - ``scan_out[17]``
     - ``bus_clk``
     - output 0.0, 2.0 ns
     - output 0.0, 10 ns
   * - ``rst_n``, ``bus_rst_n``
     - own clock
     - asynchronous (see resets)
     - input 0.1, 10 ns

``scan_en`` and ``test_mode`` are held at 0 in the functional modes, so their
functional budget only keeps the ports constrained.

The block keeps the period less the SoC's share and the 0.22 ns of setup
uncertainty. At 150 MHz that leaves it the following time from the mean
clock arrival at its registers:

.. list-table:: Share of the block, ``func`` and ``func_aged``, 150 MHz
   :header-rows: 1

   * - ports
     - period
     - SoC
     - block
   * - ``rx_valid``, ``rxN_i``, ``rxN_q``
     - 6.667 ns
     - 2.9 ns
     - 3.547 ns
   * - ``chirp_start``
     - 6.667 ns
     - 3.3 ns
     - 3.147 ns
   * - ``outN_i``, ``outN_q``, ``outN_valid``
     - 6.667 ns
     - 3.7 ns
     - 2.747 ns
   * - ``s_axi_*`` inputs and outputs
     - 13.334 ns
     - 6.6 ns
     - 6.514 ns

The SoC's shares are the same in ns for both grades, so at 136 MHz the block
keeps 0.683 ns more at the ``clk`` ports and 1.366 ns more at the AXI ports.
In the shift modes the block keeps 29.78 ns of the 40 ns period at every
port. The partition's own budgets are derived in the specification's section
on partition port budgets.

Scan test
---------

The block is full scan, with every flop a scan flop. It has 18 chains, and
each chain shifts on one clock only, so no chain needs a lockup latch.

.. list-table:: Scan chains, run 39
   :header-rows: 1

   * - chains
     - clock
     - contents
     - flops per chain
   * - ``scan_in[4N]`` to ``scan_in[4N + 3]``
     - ``clk``
     - partition N, in four horizontal bands
     - 959, 959, 959 and 960 (1,069 in release 1.x)
   * - ``scan_in[16]``
     - ``clk``
     - top registers on ``clk``
     - 1,066 (1,063 in release 3.0, 1,060 in release 1.x)
   * - ``scan_in[17]``
     - ``bus_clk``
     - top registers on ``bus_clk``
     - 1,021 (1,015 in release 1.0, 1,019 in release 1.1)

Each chain leaves on the ``scan_out`` bit of the same index. Both clocks shift
at 25 MHz as described under clocks, so the longest chain takes 1,066 cycles,
or 42.6 us, to load.

- ``test_mode`` is 1 for the whole test session and 0 in function. It
  bypasses both reset synchronizers with the ``rst_n`` pin and holds every
  SRAM's enable low, so the arrays are idle during scan. ``bus_rst_n`` has
  no effect while it is 1.
- ``test_mode`` may rise only while ``rst_n`` is low or together with its
  falling edge, and fall only while ``rst_n`` and ``bus_rst_n`` have both been
  low for at least two ``bus_clk`` cycles. A test session therefore starts
  and ends in reset. Leaving it costs a full reset of both domains, after
  which the configuration and coefficients must be written again and the
  grid locks no earlier than 160 ``clk`` cycles after the release.
- ``scan_en`` is 1 to shift and 0 to capture. It is also the test enable of
  every clock gate, so the gates are open while it is high.
- ``rst_n`` must be high while shifting, because under ``test_mode`` it reaches
  the asynchronous reset of every flop directly.

Spare cells
-----------

Both levels carry spare cells for later metal-only changes. They
come in groups of 16 cells: five ``sg13g2_nand2_1``, two each of
``sg13g2_inv_1`` and ``sg13g2_nor2_1``, one each of ``sg13g2_a22oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``,
``sg13g2_xor2_1`` and ``sg13g2_buf_2``, and one scan flop,
``sg13g2_sdfrbpq_1``. Each level gets 1% of its cells in whole groups, on a
regular grid over its free rows, and the cells are fixed in place.

.. list-table:: Spare cells, run 33
   :header-rows: 1

   * - level
     - cells counted
     - groups
     - spare cells
     - tie cells
   * - ``imc_chan`` (each of the four)
     - 36,252
     - 23
     - 368
     - 184
   * - ``imc_top``
     - 7,289
     - 5
     - 80
     - 40

Every instance and net of a spare begins with ``spare_`` and its group
number (``spare_3_nand2_1_4``, ``spare_3_tie_0``). Every input is tied low by
an ``sg13g2_tielo`` of its own group, at most four pins to a tie cell, and the
outputs of the logic spares are open. The spare flop's data input is tied low
too. Its clock, reset and scan pins are those of an ordinary flop of its
domain:

- in the partition it runs on ``clk`` and joins the chain of its horizontal
  band, so the four chains hold 959 or 960 flops (run 33);
- at the top the groups take ``clk`` and ``bus_clk`` in turn, and each spare
  flop joins the chain of its clock, chain 16 or 17 (1,063 and 1,021 flops in
  run 33);
- its reset is the synchronized reset of its clock, so after a reset every
  spare flop holds 0 and the chains unload no unknown bit.

A change that uses a spare disconnects its inputs from the tie net. A used
spare flop stays in its scan chain with its clock, reset and scan pins as
they are, and only its data input and its output's loads change, so the
design stays full scan and the chains keep their lengths. Release 2.1 used
14 logic spares of the top and no flop (the specification's ECO section).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` (1.2 V nominal, 1.08 V at the
slow corner). The SRAMs' core and array supplies both join ``VDD``. The
supply pins are the top's TopMetal2 straps, which run east-west across the
whole die.

Integration feeds both ends of every TopMetal2 strap at the block's west
and east edges. In releases 5.x the three straps that run in the channels
ended at the top column and were fed at the west edge only. In release 6.0
they reach the east edge too (y = 744.94, 1,500.94 and 2,256.94 um) and are
fed at both ends, as ``signoff/imc_top.feed.toml`` lists. The specification allows a static
IR drop of 3% per rail, split between the levels because their drops add:
1.0% for the top's grid (12 mV at 1.2 V), from the feed points to the
partitions' TopMetal1 pins, and 2.0% for each partition's grid (24 mV), fed
at those pins.

The power figures are sign-off's, from the activity of the testbench's
sustained workload (``workload``, 89.5 us in mode ``func``) at the
typical corner. That activity comes from a simulation without cell delays, so
glitch power is left out.

.. list-table:: Power and IR drop at 150 MHz, run 39
   :header-rows: 1

   * - figure
     - ``imc_top``, whole block
     - ``imc_chan``, each
   * - power, sustained workload, typical corner
     - 141.26 mW (about 118 mA at 1.2 V, derived)
     - 34.14 mW
   * - of which clock tree, registers, logic, SRAMs
     - top logic 1.88, 1.60, 1.23 mW
     - 3.95, 10.71, 15.16, 4.32 mW
   * - leakage
     - 0.003 mW in the top logic
     - 0.008 mW
   * - static IR drop, VDD / VSS
     - 0.156% / 0.148% (top grid, edge feed)
     - 0.051% / 0.069% (fed at its TopMetal1 pins)
   * - both levels added, VDD / VSS
     - 0.207% / 0.217%, against 3%
     -

The block's 141.26 mW is the four partitions' 136.55 mW and the top logic's
4.71 mW. Release 3.0 drew 186.3 mW (run 33). No power figure was computed
for the 136 MHz grade, nor at the slow or fast corner. With a source on the
whole of every strap, as run 14 computed it on the release 1.0 layout, the
top grid read 0.055% on VDD.

Leakage at the slow corner (1.08 V, 125 C) comes from each level's final
database, read with the slow Liberty of the kit's standard cells and SRAMs.
The top counts each partition at the partition's own figure. Release 4.0's
figures were made by ``make leakage`` with ``LEAKAGE_BUILD`` set to the build
folder of run 40, whose layouts equal run 39's, and release 5.0's by
``make leakage`` on the layouts of run 46.

.. list-table:: Leakage at the slow corner
   :header-rows: 1

   * - level and class
     - release 4.0 (run 40)
     - release 5.0 (run 46)
   * - ``imc_chan``, four SRAMs
     - 3.813 uW
     - 2.913 uW
   * - ``imc_chan``, standard cells
     - 32.574 uW
     - 35.603 uW
   * - ``imc_chan``, total
     - 36.386 uW
     - 38.516 uW
   * - ``imc_top``, own standard cells
     - 13.275 uW
     - 13.240 uW
   * - ``imc_top``, four partitions
     - 145.544 uW
     - 154.064 uW
   * - ``imc_top``, whole block
     - 158.819 uW
     - 167.304 uW

Metal fill and density
----------------------

The block is delivered without metal fill. Its GDS holds filler cells in the
standard-cell rows of both levels, but no fill shapes on any metal layer,
and sign-off's DRC of each level did not check the density rules. The SoC's
metal fill must cover the block's whole area, and the SoC's density check
must include it.

Corners and derates
-------------------

Sign-off times every level in four modes (``func``, ``func_aged``, ``shift``,
``shift_aged``) at three corners. ``clk`` has 6.667 ns and ``bus_clk``
13.334 ns in the functional modes, and both have 40 ns in the shift modes. The
release is signed off at 150 MHz, and the 136 MHz grade follows from it as
given under clocks. The aged modes carry the end-of-life derates of the
specification. They are applied by the SDC of each level (its section OCV AND
AGING) from the mode and the corner's role, on top of the kit's Liberty files.

.. list-table::
   :header-rows: 1

   * - corner
     - cell and SRAM Liberty
     - parasitics
     - derates in ``func``, ``shift``
     - extra derate in ``func_aged``, ``shift_aged``
   * - slow
     - ``slow_1p08V_125C``, SRAM ``slow_1p08V_125C``
     - max RC (nominal capacitance x 1.12)
     - 0.95 early, 1.05 late, cells and nets
     - late 1.092 on every cell
   * - typical
     - ``typ_1p20V_25C``, SRAM ``typ_1p20V_25C``
     - nominal RC
     - as above
     - late 1.092 on every cell
   * - fast
     - ``fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``
     - min RC (nominal capacitance x 0.88)
     - as above
     - late 1.092 on clock cells only

The late derate of 1.092 is the 4% aging on top of the 5% OCV. At the fast
corner only the clock network ages, so hold is checked there fresh and with
an aged clock. Every mode also has 0.22 ns of setup and 50 ps of hold
uncertainty, and a maximum transition of 0.8 ns on data nets and 0.4 ns on
clock nets.

The partition's Liberty views (slow, typical, fast) are written from the
routed partition, one corner to a session, and the top's sign-off times the
partitions with them. Each view is timed on the parasitics that sign-off
pairs with its corner (max RC, nominal, min RC), and the SDC is read without
a mode, so ``scan_en`` and ``test_mode`` are free and the ports have no
driving cell. The model writer keeps the derates only in the setup and hold
checks of the view. Its clock-to-output and clock-tree arcs carry none, and
the top's SDC then derates each arc as a whole, like a cell. One view per
corner serves all four modes, so aged hold across the partition edge is
judged by flat timing of the whole block and not by the views. The hand-off
views of both levels are written per mode and corner (the hand-off
document).

Known limits
------------

- The partition is 1.8 times its estimate in cells, and the whole block 1.6
  times (table below). One MAC lane, the smallest setting, is built, and the
  FFT engine and the rotator are the largest units.
- The taps adapt over whole frames that the detector flags, so every
  subband adapts while the chirp crosses only one or two of them, and the
  beat tones in the desired signal then drive the taps. In the model study
  (160 chirps, reset values of ``MU`` and ``DELTA``), the residual
  interference lies 25.9 dB below that of the bypassed canceller with four
  beat tones present, and 41.2 dB below without them. These are model
  figures, not measurements. The convergence study in the specification's
  arithmetic section gives the other settings.
- The 136 MHz grade is covered by the 150 MHz sign-off, because every setup
  path gains at the longer period and hold does not depend on it. No
  sign-off run at 7.35 ns is part of release 3.0.
- Power is known at the typical corner and at 150 MHz only, and the IR drop
  assumes the edge feed above. A bump array over the block would drop less.
- The top's sign-off times the partitions through their views, so its
  figures for paths across a partition edge are estimates. Flat timing of
  the whole block judges those paths at sign-off's RC corners, and agrees
  with the partition's sign-off to 0.1 ps inside the partitions (run 33).
- The top's abstract (LEF and Liberty in the hand-off) of release 1.0
  (run 16) reproduced the top's sign-off within 10 ps at every port that the
  read-back compares but three: output setup of ``out0_i[11]`` in
  ``func_aged`` (29.7 ps optimistic at the fast corner, 12.8 ps pessimistic
  at the slow one) and of
  ``scan_out[4]`` in ``shift_aged`` at the slow corner (16.5 ps
  pessimistic). The model writer folds the clock tree into those arcs
  without its aging. Where these outputs are critical, the SoC should time
  across the block with the hand-off netlists and SPEF.
- The project's scan check proves that every chain shifts. Capture is not a
  sign-off mode of its own and is not exercised, and no test patterns or
  fault coverage are delivered.
- The SRAMs' BIST ports are tied off in the memory wrapper, so the 16 SRAMs
  have no test access of their own.

.. list-table:: Size against the estimate
   :header-rows: 1

   * - figure
     - ``imc_chan``
     - ``imc_top`` logic
     - whole block
   * - cells after synthesis, run 33
     - 36,099
     - 6,896
     - 151,292
   * - first estimate
     - 20,000
     - 12,000
     - 92,000
   * - cells at sign-off, buffers and ties aside, run 33
     - 35,094
     - 6,399
     - 146,775
