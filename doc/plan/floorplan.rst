Floorplan and physical plan
---------------------------

The die holds the four partitions in a column on the west side, partition 0
at the north, and the top logic in a column on the east side. Data enters on
the west edge, runs west to east through each partition and leaves on the east
edge, so every partition pin except the sample inputs faces the top column.
This section gives the landscape floorplan of releases 5.0 and 5.1. Release
6.0 keeps its structure on a tall die, and the section "Release 6.0: the
portrait derivative" gives its outline, macro and pin places, mid-height
region, H-tree and budgets where they differ from the figures here.

Partition outline
~~~~~~~~~~~~~~~~~

From release 5.0 three of the four SRAMs are the kit's single-port macro and
``u_mem_syn`` keeps the two-port one, whose synthesis window needs both ports.

.. list-table::
   :header-rows: 1

   * - master
     - memories
     - size
     - area
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_mem_ana``, ``u_mem_ref``, ``u_mem_tap``
     - 416.64 x 118.78 um
     - 49,488 um2
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_mem_syn``
     - 702.83 x 136.97 um
     - 96,267 um2

Each SRAM keeps a 10 um keep-out on the sides that face logic. Every SRAM
stands on an edge of the core, so its keep-out covers one long and one short
side, and the four block

   3 x (416.64 + 10) x (118.78 + 10) + (702.83 + 10) x (136.97 + 10) = 269,593 um2

of core, against 419,060 um2 for four two-port macros in release 4.0. The
flow measures the standard-cell area after the scan flops are swapped in and
sizes the core as that area at 53% utilization plus the blocked area.
Utilization here is standard-cell area over the placement rows, which are the
core less the macros and their keep-outs. A keep-out cuts whole rows, so the
rows start slightly fuller than the sized 53%.

The core is 5.6 times as wide as it is high. This comes from the die plan
below: four partitions and three 26.46 um channels in a column, beside a 40 um
gap and a top column about 160 um wide, give a die of about 1.4:1 only if
each partition is about 5.5:1. The height is rounded to whole rows and the
width follows from the area. The width must exceed the two south SRAMs side
by side with their outer keep-outs (853.3 um), and the height the two north
and south keep-outs with a logic band between them.

The die adds 4 sites (1.92 um) on the west and east edges, for pin access,
and one row (3.78 um) on the north and south edges, which keeps the rails
of the outer rows inside the die. Release 4.0 had 10 sites. With 10 sites the
core below would give a die of 2,763.84 x 502.74 um = 1.3895e6 um2, which
leaves no room under the goal.

.. list-table:: Partition outline of release 5.0, run 43
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (``NLMS_LANES`` = 1)
     - 36,672
   * - standard-cell area with scan flops, before repair
     - 579,857 um2
   * - core at 53%: 579,857 / 0.53 + 269,593
     - 1,363,663 um2
   * - core
     - 2,754.24 x 495.18 um (5.56:1)
   * - die
     - 2,758.08 x 502.74 um = 1.3866e6 um2 (goal 1.39e6)
   * - rows filled at the floorplan and after placement
     - 0.534 and 0.593 (floorplan check, band 0.50 to 0.60)

The holding registers of the single-port schedule added 37,304 um2 of cells
and 474 flops to the partition (542,553 um2 before them, run 41), more than
the 25,000 to 30,000 um2 planned. Each 1,000 um2 of added cells grows the die
by about 1,920 um2 at 53%, so the die goal leaves room for about 1,800 um2
more, some 28 scan flops. Release 4.0's partition was 2,844.00 x 514.08 um
(1.462e6 um2) with its cells at 544,162 um2.

The SRAMs are placed by name, in these places and orientations. Both masters
have every signal pin on one long edge, their south edge in R0, so each
macro turns that edge to the logic band. The single-port macro has its
address and control pins in the middle of that edge (x = 192 to 225 um in
R0) and its data pins spread along it.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - place
     - orientation
     - pins face
   * - ``u_mem_ana``
     - single-port
     - north-west corner of the core
     - R0
     - south
   * - ``u_mem_syn``
     - two-port
     - north-east corner of the core
     - R0
     - south
   * - ``one_lane.u_mem_ref``
     - single-port
     - south edge, west of the middle
     - MX
     - north
   * - ``one_lane.u_mem_tap``
     - single-port
     - south edge, east of the middle, abutting ``u_mem_ref``
     - MX
     - north

Rows are cut 10 um around each SRAM, and a placement blockage covers the same
area, since the global placer does not look at the rows.

Partition pins
~~~~~~~~~~~~~~

``rx_i``, ``rx_q`` and ``rx_valid`` are on the west edge, and every other pin
is on the east edge. Each group stays below the keep-out of the SRAM in its
corner (``u_mem_ana`` on the west, ``u_mem_syn`` on the east), where the logic
can reach it. Signal pins are on Metal3. ``clk`` is on Metal5 at mid-height
of the east edge (y = 251.58 um in run 43), where the clock trunk starts.
Every switching port meets a buffer of its own before the first placement.

Partition power grid
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - Metal5
     - horizontal straps over each SRAM, crossing its Metal4 supply pins
     - 2.2 um
     - 20 um
   * - TopMetal1
     - vertical straps over the whole partition; these are the supply pins
     - 4.0 um
     - 75.6 um

Metal5 carries no strap over the logic, so that it stays free for signals and
the clock trunk. The rails reach TopMetal1 through via stacks at every strap.
``VDD!`` and ``VDDARRAY!`` of the SRAMs both join ``VDD``. Both masters bring
these pins up as upright Metal4 bars at their east end, so one macro grid
serves both.

Register names
~~~~~~~~~~~~~~

Synthesis names each register bit after the RTL and appends the kind of cell
it mapped, as in ``u_nrg.total[0]$_DFF_PN0_``. Right after synthesis a
project script cuts these tags, so every register instance in the netlists,
the scan chains and the hand-off bears its RTL name (``u_nrg.total[0]``).
Verilog gives instances and nets one name space, and the output net of a
register mostly bears the register's name already, so such a net takes the
ending ``_q`` (``u_nrg.total[0]_q``). The script stops on any other clash: two
registers that differ only in their tags, a register named like a port, a bus
or another instance, or a renamed net whose new name is taken.
``make register-names`` checks both synthesized netlists for a leftover tag
and for a name that stands for two objects. Its failing cases put the tag
back on one register (``register-names-tag``) and declare a wire under a
register's name (``register-names-clash``).

Scan chains
~~~~~~~~~~~

Every flop becomes ``sg13g2_sdfrbpq_1`` right after the floorplan, with its
name kept, and its scan enable joins ``scan_en``. The chains are stitched by
location after the first global placement:

- the partition has four chains of equal length (within one flop), in four
  horizontal bands, chain 0 at the north;
- each chain leaves its ``scan_in`` pin on the east edge, runs west along one
  half of its band and comes back east along the other, so that it ends near
  its ``scan_out`` pin;
- the top has one chain for each clock, chain 16 on ``clk`` and chain 17 on
  ``bus_clk``, so no chain needs a lockup latch;
- a flop whose output feeds only the D pin of one other flop is followed
  directly by that flop, so no chain ends on or taps the first stage of a
  synchronizer.

A second, incremental global placement then takes up the new wires. The
spare flops below are scan flops too and are stitched with the others.

The ECO of release 1.1 does not stitch again. Its four ``CH_MASK`` flops are
placed as ``sg13g2_sdfrbpq_1`` with their enable on a ``scan_en`` net that has
room, and each goes into chain 17 behind the nearest flop of that chain, so
chain 17 grows by four flops and every other chain keeps its length.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for later metal-only changes. They come in
groups of 16 cells, whose mix follows the gates that the cones of the release
1.1 change used: of its 778 cells, 28% were two-input NAND gates, 11%
inverters, 9% two-input NOR gates, 6% ``a22oi``, 4% each ``o21ai`` and
``a21oi``, 4% ``xnor2`` and 2% ``xor2``, with buffers and four flops.

.. list-table:: Spare group
   :header-rows: 1

   * - cell
     - per group
   * - ``sg13g2_nand2_1``
     - 5
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - 1 each
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_buf_2``
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_tielo`` (ties of the group)
     - 8

A level gets 1% of its cells in spares, rounded up to whole groups. The cells
are counted as the spares go in, at the start of global placement, without
the tie cells, because the flow gives every tied pin a tie cell of its own.
The count follows the netlist, so the number of groups changes with the RTL.

The groups stand on a regular grid over the free rows. Free means clear of
every placement blockage (the SRAM keep-outs in the partition, the channels
and the west strip at the top) and at least 10 um from the path of the clock
trunk. In the partition that path is the band at the ``clk`` pin's height
from the middle to the east edge. At the top it is the H-tree's column, 20 um
inside the top column, and the band from there to the ``clk`` and ``bus_clk``
pins, where the ``bus_clk`` delay chain stands.

The grid pitch starts from an even share of the free row area for each group
and shrinks in steps of 5% until every group has a point. A blocked point
moves up or down by whole rows, by up to a quarter of the pitch, and surplus
points are dropped evenly. Each group stands on two adjacent rows, with one free site
between cells so that the router reaches every pin. The spares go in fixed,
before the first global placement, so the placer spreads the logic around
them and no later stage moves them.

Every input is tied low by a ``sg13g2_tielo`` of the same group, with at most
four pins on one tie cell. That is half the library's fanout limit, so the
short tie nets keep a small slew, which the flow's timer does not check on
constant nets. The exceptions are the pins of the spare flop:

- ``CLK`` is on the ``clk`` port in the partition. At the top the groups take
  ``clk`` and ``bus_clk`` in turn, from group 0 on.
- ``RESET_B`` is on the reset net that most flops of the same clock use, the
  synchronized reset of that domain, so the spare resets like the other flops.
- ``SCE`` is on ``scan_en``, and ``SCD`` is stitched by location like every
  other scan flop. The spare flop joins the partition chain of its band, or
  chain 16 (``clk``) or 17 (``bus_clk``) at the top.

A change that uses the spare flop keeps it in its chain with these pins as
they are, so the design stays full scan. Only its data input leaves the tie
net and its output takes new loads.

The outputs of the logic spares are left open. Names begin with ``spare_``
and the group number: ``spare_3_nand2_1_4`` is the fifth NAND gate of group 3,
``spare_3_tie_0`` a tie cell, ``spare_3_low_0`` a tie net, and
``spare_3_sdfrbpq_1_0_q`` the output net of the group's flop.

The floorplan check counts the spares by kind. It fails unless every group
holds the whole mix, the spares are at least 0.8% of the level's other cells
(tie cells aside) at the stage checked, and every input but the flop's clock,
reset and scan pins lies on a tie cell's net. Its failing case
(``floorplan-check-bad``) takes one input of a spare NAND gate off its tie
net. The utilization that the check holds to the floorplan's target leaves
the spares out, since the outline is sized before they go in, and at the top
it is taken over the rows outside the channels and strips, which are kept for
repeaters.

Top floorplan
~~~~~~~~~~~~~

The partitions stand in one column with 26.46 um channels (seven rows)
between them, all in R0, 20 um in from the west edge of the core. The top column starts 40 um east
of the partitions and is as wide as the top's measured cell area needs at 56%
utilization over its own rows.

The channels were 40 um up to release 4.0. Little uses them, since every
partition pin except the samples faces the 40 um gap on the east: in run 43
they hold three repeaters and one antenna diode. At 40 um the release 5.0
die was 3,011.04 x 2,154.60 um = 6.488e6 um2, over its goal of 6.45e6 um2
(run 42).

The channel width also sets where the TopMetal2 straps cross the channels.
The straps alternate VDD and VSS every 37.8 um, and a channel needs one of
each for the rails of its rows. With 30.24 um channels the partitions
repeated at 14.1 half pitches, so each channel met the straps differently,
and the strap that the grid added in the north channel ran 2.9 um from a
VDD strap, against the 5.0 um of rule TM2.bR (run 45). With seven rows the
partitions repeat at 529.2 um, exactly 14 half pitches. The grid script
reads the partitions' positions, puts a VDD strap 0.5 um inside each
channel's top edge and a VSS strap of its own 12.9 um below it, and stops
if the pitch is not a whole number of half pitches.

.. list-table:: Top outline of release 5.0, run 46
   :header-rows: 1

   * - figure
     - value
   * - core height: 4 x 502.74 + 3 x 26.46
     - 2,090.34 um (553 rows)
   * - top logic with port buffers (404) and tie cells (939) counted
     - 187,667 um2
   * - top column at 56%: 187,667 / 0.56 / 2,090.34
     - 160.3 um
   * - core width: 20.16 + 2,758.08 + 40 + 160.3, in whole sites
     - 2,978.88 um
   * - die, with 10.08 um (21 sites) and 11.34 um (3 rows) of margin
     - 2,999.04 x 2,113.02 um = 6.337e6 um2 (1.42:1, goal 6.45e6)

The channels, the 20 um strip along the west edge and the 40 um gap beside the
partitions keep their rows, under soft placement blockages. The placer leaves
them to the repeaters of long nets: ``rx_valid`` reaches all four partitions
on the west and the frame counter in the top column.

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - edge
   * - ``rxN_i``, ``rxN_q``
     - west, level with partition N
   * - ``rx_valid``
     - west, mid-height
   * - ``outN_i``, ``outN_q``, ``outN_valid``
     - east, level with partition N
   * - ``clk``, ``bus_clk``
     - east, mid-height, side by side
   * - ``s_axi_*``, ``chirp_start``, ``bus_rst_n``
     - north, over the top column
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, over the top column

The clock pins are on Metal5, the trunk's layer, and the others on Metal3
and Metal4. In run 46 ``clk`` stands at y = 1,046.64 um and ``bus_clk`` at
y = 1,065.96 um, either side of the die's mid-height. A hard placement
blockage of 25 um around the clock pins keeps the output port buffers and the
``bus_clk`` delay cells off them, so the root nets leave the pins at the trunk
rule (run 22).

The top grid adds TopMetal2 straps (6.0 um wide, 75.6 um pitch) across the
whole die as its supply pins. Over each partition they join the partition's
TopMetal1 pins by vias alone. The top column has its own Metal1 rails and
TopMetal1 straps.

The SoC feeds the block at both ends of every TopMetal2 strap, where the
straps meet the west and east edges of the die. The three straps that run
in the channels end at the top column and are fed at the west edge only.
Sign-off computes the static IR drop from these feed points, which
``make power-feed`` writes from the final layout into the top's sign-off
configuration. The 3% per rail is shared out as 1.0% for the top grid, from
the feed points to the partitions' TopMetal1 pins, and 2.0% inside each
partition, fed at those pins.

The top is placed with four copies of the partition's abstract, a LEF and
one Liberty view per corner written from the routed partition, so the views
hold its clock insertion. Each view is timed on the parasitics that sign-off
pairs with its corner, max RC for slow, min RC for fast and nominal for
typical, extracted from the partition's DEF with the kit's rules and via
resistances as sign-off extracts. Each view is written in a session of
its own and without the driving cell on the ports, which would count in
every arc. The GDS of the top takes the partition's own GDS.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition data and control port is registered inside the partition, and
every top signal into a partition leaves a register in the top. A budget is
the share of the period that the top side of the path takes: the top's
clock-to-output, the wire to the partition pin with its repeaters, and a
margin for the skew between the top's tree and the partition's. The figures
below are for the slow corner with the aged derate of 1.092.

- A top register gives about 0.5 ns from clock to a repeater
  (``sg13g2_dfrbpq_1`` at a clock slew of 0.1 to 0.17 ns and 24 to 39 fF).
- A repeated wire takes about 0.7 ns per mm.
- The longest broadcast runs about 1 mm and static configuration up to
  1.7 mm, so ``cfg_*`` needs 0.5 + 1.2 + 0.3 of skew = 2.0 ns.

The input and output budget on the east edge is therefore 2.2 ns, 33% of the
period at 150 MHz, which leaves 4.25 ns inside the partition for a
pin-to-register path.
``rx_i`` and ``rx_q`` are not registered in the top, so theirs is the top's own
2.9 ns plus the short wire from the die edge and its buffer: 3.3 ns.
``rx_valid`` also reaches partitions 0 and 3 from mid-height, about 0.9 mm
away, so it gets 3.8 ns. In the shift modes the top gives every port 10 ns,
and the wire from the south edge to partition 0 adds up to 2 ns, so every
partition port gets 12 ns of the 40 ns period.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - modes
     - input (min, max)
     - output (min, max)
   * - ``rx_i``, ``rx_q``
     - ``func``, ``func_aged``
     - 0.1, 3.3 ns
     -
   * - ``rx_valid``
     - ``func``, ``func_aged``
     - 0.1, 3.8 ns
     -
   * - every other port
     - ``func``, ``func_aged``
     - 0.1, 2.2 ns
     - 0.0, 2.2 ns
   * - every port
     - ``shift``, ``shift_aged``
     - 0.1, 12 ns
     - 0.0, 12 ns

The partition's ``rst_n`` comes from the top's synchronizer, or from the
top's ``rst_n`` pin under ``test_mode``, so inside the partition it is a timed
input and its release is checked as recovery and removal.

Clock trees
~~~~~~~~~~~

In the partition the trunk enters at ``clk`` and runs west along the middle of
the logic band, at the pin's height, through three ``sg13g2_buf_16`` to the
centre of the partition. The tree builder keeps these cells and builds a
balanced tree below the last one, with at most eight sinks on a leaf buffer
(the library's fanout limit) and a skew limit of 0.15 ns. Its leaves aim at
a clock slew of 0.20 ns at the slow corner with max RC, which fills more of
them to the fanout limit than the builder's own aim of 0.167 ns and reads
about 0.10 ns at typical, where sign-off allows 0.15 ns (run 36).

The SRAM reads need their clock early, as the specification's timing section
plans. Once the tree stands, every SRAM clock pin that starts a read path
leaves its leaf net for an ``sg13g2_buf_8`` of its own beside the pin, hung on
a higher net of the tree (an ``sg13g2_inv_8`` on an inverted net). The
advance is half the gap between the setup slack of the read and that of the
paths into the port, at most 0.6 ns and at most the read's hold slack at the
fast corner less 0.3 ns. A tree net at the fanout limit hands the buffer to
the nearest net of the same parent, and a leaf buffer left without a load is
removed with its net. From release 5.0 the partition has five SRAM clock
pins, the one pin of each single-port macro and both of ``u_mem_syn``, and
each starts a read. A single-port macro times its writes on the same pin, so
its advance is paid by its address, data and enable paths. In run 45 all
five pins moved, by 0.339 to 0.535 ns on the flow's timer at the slow corner.
The timing section gives each pin's slacks before and after.

The top's trunk is an H-tree in the top column. Its root stands 20 um inside
the column at mid-height, its two branches end level with the channels
between partitions 0 and 1 and between 2 and 3, and each of these drives two
leaf buffers in the gap east of the partitions, beside their ``clk`` pins.
The branches of each level have the same length. The top's own registers hang
on the ``clk`` pin below the root, and the tree builder balances them to the
clock insertion that the partition's timing view gives. In run 33 they are
reached in 2.008 to 2.114 ns at the slow corner without derates, against
0.635 to 0.647 ns to the partition pins and 1.581 to 1.749 ns from there to
the partitions' flops.

``bus_clk`` gets its own tree from the same place. Its registers trade data
with those of ``clk`` every cycle, so once both trees stand, a chain of
``sg13g2_buf_4`` at the ``bus_clk`` root holds it back until the mean arrival
at its registers is within 0.12 ns of that of ``clk`` at the slow corner. The
chain has the cells of the tree itself, so the two arrivals track over the
corners.

Every clock net that drives no register and no SRAM is a trunk net. At the
top this takes in the H-tree's last nets into the partitions' ``clk`` pins,
where the partitions' own trunks begin. These nets get a rule of twice the
width and twice the spacing on Metal4 and Metal5 and are routed on these two
layers alone. Only the short way into a buffer's pin, at most 2 um, leaves
them. Every cell on a trunk net keeps two free sites on each side, so that
the vias above its pins have room at the double spacing.

Where a pin is crowded, the router still writes the trunk's wire at default
width for a few microns and reports it as taper. A stage of its own after
routing finds every trunk wire off the rule beyond the 2 um of pin access,
clears the signal wires within 2 um of it, and routes these nets again,
over a wider area in each of up to three rounds. It fails if any such wire
is left.

.. list-table:: Trunk nets of the trunk report, run 33
   :header-rows: 1

   * - level
     - nets
     - segments
     - off the rule
     - wire on Metal4 and Metal5
     - wire on Metal1 to Metal3 (pin access)
   * - ``imc_chan``
     - 278
     - 3,362
     - 0
     - 66.0 mm
     - 0.16 mm
   * - ``imc_top``
     - 8
     - 54
     - 0
     - 2.81 mm
     - none

The wire figures are the sums of the report's lines per net. Release 2.0
(run 23) had 281 nets and 3,244 segments in the partition and 8 nets and 57
segments at the top, all on the rule. In release 1.0 (run 15c) the
partition's 296 trunk nets held 81.6 mm on Metal4 and Metal5 and 0.19 mm of
pin access.

After the tree the constraints are read again, so that the port delays count
from the tree's mean arrival, and setup and hold are repaired. Hold is
repaired to 0.1 ns because the SRAMs' own hold checks need it. In the
partition every stage from the tree on times the wires at sign-off's RC
corners with the SDC's own derates, as the timing section's flow aim
describes, and slew and capacitance are repaired 5% inside their limits. The
top still repairs setup to 0.1 ns with the late derates raised by 6% (1.16
on cells, 1.12 on nets), because sign-off read the worst routed paths about
6% slower than the flow's nominal wires (run 11), and slew and capacitance
15% inside their limits, with a data slew limit of 0.68 ns for the repair on
extracted routed wires.

The platform's wire estimate gives each via a tenth of the kit's
resistance. The flow sets the kit's values again (20 ohm a cut on Via1 to Via4), because every later
extraction takes them from the database; with the platform's values the
first clean sign-off run saw two pins at 0.87 ns of slew. Reports and timing
views keep the SDC's own derates. ``scan_en`` and ``test_mode`` are free in
the flow, so ``scan_en`` gets a buffer tree like any other net and no driver
exceeds the fanout limit.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Signals use Metal2 to TopMetal1 on both levels. The tracks follow the site
width in x (0.48 um) and a ninth of the row height in y (0.42 um), so every
cell pin lies on a track. The global router leaves 65% of Metal2, 50% of
Metal3 and 15% of the layers above to the detailed router. Detailed routing
starts only from a global route without overflow. Timing is repaired at
global route and again on the extracted routed wires, where the router puts
no late net on a faster layer, so that trunk nets stay where they are.

Every tied pin has a tie cell of its own beside it from the first placement
on. Shared tie nets were buffered across the partition in run 09, and the
flow's timer does not check slew on a constant net, so only sign-off saw
their 2.5 ns slew.

The partition's abstract holds antenna figures, but a net that crosses its
edge is judged in two halves. At the top an ``sg13g2_antennanp`` therefore
stands beside every partition input and beside every gate that a partition
output drives (689 diodes in run 33), placed before global routing.

The rows are filled with ``sg13g2_fill_*`` cells only, because the kit's decap
cells break Metal1 spacing. The GDS is written by KLayout from the final DEF,
with the kit's LEF files given by absolute path so that no via is lost, the
kit's cell and SRAM layouts, and at the top the partition's own GDS. The
kit's layer map writes pin shapes on the drawing datatype too, so the top's
wires join the partition's pins in metal.

Measured outline
~~~~~~~~~~~~~~~~

The partition keeps the core of release 2.0, which its cell area at 6.667 ns
fills to 54.0% of the rows beside the SRAMs and their keep-outs. The top
column holds the top's cell area at 56%, with the port buffers and tie cells
that placement adds counted. These are the outline goals of both levels.

.. list-table:: Outlines of release 3.0, run 33
   :header-rows: 1

   * - figure
     - ``imc_chan``
     - ``imc_top``
   * - die width
     - 2,844.00 um
     - 3,080.16 um
   * - die height
     - 514.08 um
     - 2,199.96 um
   * - die area
     - 1.462 mm2
     - 6.776 mm2
   * - core
     - 2,834.40 x 506.52 um
     - 3,060.00 x 2,177.28 um
   * - aspect ratio (width over height)
     - 5.53
     - 1.40
   * - utilization of the rows
     - 0.621
     - 0.637 in the top column

The partitions stand 30.24 um from the west edge of the die. The channels
between them are 41.58, 37.80 and 41.58 um from north to south, since each
partition's origin is snapped to the rows, and the top column east of the
partitions is 155.84 um wide. The top's floorplan counted 404 port buffers
and 938 tie cells, and sized the column for 189,454 um2 of top logic. The
utilization counts every cell of the final layout, repair buffers and spares
included, so it is above the 54.0% and 56% at which the outlines are sized.

Release 2.0 (run 23) had the same partition die, with its rows filled to
0.613, and a top die of 3,071.52 x 2,199.96 um (6.757 mm2) with a top column
147.2 um wide, filled to 0.684. Release 1.1 kept the outlines of runs 12 and
13: a partition die of 2,959.20 x 551.88 um (1.633 mm2) and a top die of
3,176.16 x 2,351.16 um (7.468 mm2, 1.35:1) with a top column 136.6 um wide.

Measured results
~~~~~~~~~~~~~~~~

Sign-off's figures for both levels of release 3.0 (run 33) follow. Both
levels gave SIGNOFF PASS. Setup is worst at the slow corner and hold at the
fast corner in every mode. The top is timed with the partition's views, so
its figures for paths across a partition's edge are estimates; flat timing
judges those paths.

.. list-table::
   :header-rows: 1

   * - figure
     - ``imc_chan``
     - ``imc_top``
   * - cells after synthesis (estimate)
     - 36,099 (20,000)
     - 6,896 (12,000)
   * - cells, buffers and ties aside
     - 35,094
     - 6,399
   * - placed cells, fill aside
     - 46,115
     - 12,110
   * - setup, ``func`` / ``func_aged``
     - +0.592 / +0.351 ns
     - +0.722 / +0.470 ns
   * - setup, ``shift`` / ``shift_aged``
     - +24.588 / +24.428 ns
     - +24.812 / +24.670 ns
   * - hold, ``func`` / ``func_aged``
     - +0.082 / +0.079 ns
     - +0.116 / +0.108 ns
   * - hold, ``shift`` / ``shift_aged``
     - +0.126 / +0.117 ns
     - +0.116 / +0.108 ns
   * - static IR drop, VDD / VSS (share of the 3%)
     - 0.061% / 0.116% (2.0%)
     - 0.204% / 0.191% (1.0%)
   * - router markers, DRC markers
     - 0, 0
     - 0, 0

The partition's worst setup path in ``func_aged`` runs into the FFT
butterfly's difference register, as in release 2.0, here from
``u_fft16.s1_bottom[2]`` to ``u_fft16.diff_im[17]``. The top's is a
``bus_clk`` to ``clk`` crossing, from ``u_axil_regs.g_thr[0].value_off[1]``
to ``u_ifd.reach_off``.

The top's drop is computed from the edge feed above, and the partition's
from its TopMetal1 pins. Their sum is 0.265% on VDD and 0.307% on VSS,
against 3% per rail.

The partition is 1.8 times its estimate after the area recovery (twice in
release 1.x, as runs 03 and 07 found), and the top about half of its own.
