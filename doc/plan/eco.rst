ECO on the routed top
---------------------

Release 1.1 added ``CH_MASK`` to the top without touching the partition or
the release 1.0 scripts. The RTL and testbench change was a patch in
``eco/``, which make applied to a copy of the frozen files (``make
eco-src``). The release 1.0 top was rebuilt from its own scripts, and the ECO
stages then edited its routed database (``make eco-top``, folder
``build/imc_top_eco``). Release 2.0 folded the change into the RTL and
retired the ECO top's configuration. The stages stay in ``eco/`` as the
block's ECO flow: the next change names its patch with ``ECO_PATCH`` and
brings its own configuration, with the ``[frozen]`` table that ``make
eco-frozen`` writes. This section describes them as release 1.1 used them.

Finding the change
~~~~~~~~~~~~~~~~~~

Synthesis of the patched copy gives a new netlist whose registers keep their
RTL names. We compare it with the release synthesis cone by cone: both
netlists are cut at every register, clock gate, block and port, and the
equivalence checker compares each register input, block input and output
port of the two as a combinational function of the cut points. A structural
comparison is not enough, because synthesis rebuilds shared logic
differently from run to run (2,090 inputs differed by structure for this
patch, 84 by function). The inputs that differ, and every pin of a register
that only the patched netlist has, are the ECO's endpoints.

For each endpoint the patched netlist's fan-in cone is copied into the
layout. A net of the cone whose logic equals that of a start cell still in
the layout (the reset multiplexer, for example) is taken from the layout
instead of being built again. Cells get the prefix ``eco_``, and registers
their RTL name. A patch that removes a register, changes a clock pin, a
block input or an output port, or whose cone starts at a name the layout
lacks, stops the stage.

Edit, place and route
~~~~~~~~~~~~~~~~~~~~~

The stage ``10_eco`` works on the release top's ``9_final`` database:

1. Fill cells are taken out and listed, and an incremental route session is
   opened.
2. The new cells and nets are created and connected, and each endpoint is
   moved to its new cone. Logic that then drives nothing is removed back to
   the registers, with the antenna diodes on its nets.
3. A new register joins the leaf of its clock's tree that lies nearest to
   the start registers that its cones join and has room under the fanout
   limit of 8. A leaf may drive clock gates, so the ``CH_MASK`` flops sit on
   two ``bus_clk`` leaves beside the detector. Leaves near the register bank,
   which feeds the mask, left about 1.5 mm of wire ahead of the 33-bit
   pair adders and missed setup in ``func_aged`` by 0.95 ns before repair
   (run 17).
4. A new register becomes ``sg13g2_sdfrbpq_1`` and goes into the chain of
   its clock behind the nearest flop of that chain, with its enable on a
   nearby ``scan_en`` net that has room.
5. The start cells are locked, the new cells are spread among them by an
   incremental global placement and legalised, and slew, load and fanout are
   repaired on the new nets and the start nets that gained loads. Start
   cells, clock nets and every other start net are held.
6. The changed nets lose their wires, and the incremental global route and
   the detailed router wire them again with the trunk nets held to their
   layers.

The stage ``11_eco_repair`` repairs setup and hold on extracted wires with
the flow's margins, on the new cells and their nets only, with every start
cell locked. The stage ``12_eco_final`` puts the listed fill back where no
new cell stands, fills the gaps around new cells, and runs the final checks
of the flow (wiring, DRC, antennas, supplies). The GDS is merged as for the
release top.

The stage writes ``eco_changes.tsv``: every cell added, removed and
resized, every start cell moved (the stage fails on one), every rerouted
net, and every trunk net whose wire changed. ``eco/frozen_table.py`` turns
it into the ``[frozen]`` table of the ECO top's sign-off, which lists each
removed start cell and each new flop of the clock tree, and
``make eco-frozen-check`` holds the committed table to the layout.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO top has its own configuration, ``signoff/imc_top_eco.toml``, with
the locked limits of the top, the supply feed and the ``[frozen]`` table,
whose start is the release top's final DEF. It keeps the ports, pins, pin
order and outline, the place of every start cell but the listed ones, and
the clock tree but for the four new sinks. ``files.synth`` is the patched
synthesis, so the equivalence checks compare the ECO netlist with it, and
``make eq-eco`` proves the same with the equivalence checker, register by
register. The design file names the patched copy of the RTL and testbench,
with the ``mask`` run as the twelfth.

``make signoff`` rebuilds both levels and the ECO from a clean checkout,
signs off the partition and the ECO top, and runs the project checks on the
ECO top (``make project-checks-eco``): scan shift through all 18 chains,
the trunk report, the reset crossings, flat timing, the measured figures,
the four-state reset simulation of the patched RTL, the supply feed, the
frozen table and the equivalence proof. Failing cases: ``eco-patch-bad``
(a patch whose context is not in the RTL stops the ECO) and ``eq-eco-bad``
(one new NAND becomes a NOR).
