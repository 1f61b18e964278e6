ECO on the routed top
---------------------

A change to a released top is made on its routed database, so that the
partition and everything the change does not need stay as they were signed
off. The RTL and testbench change is a patch in ``eco/`` (``ECO_PATCH``),
which make applies to a copy of the frozen RTL, testbench, unit tests and
model inputs (``make eco-src``, folder ``build/eco/src``). The copy is
synthesized, and its netlist is compared cone by cone with the release
synthesis (``make eco-cones``). The release top is rebuilt from its own
scripts, and an ECO stage edits its routed database (``make eco-top``,
folder ``build/imc_top_eco``).

Release 2.1 is a metal-only change of the release 2.0 top, built from the
top's spare cells. Release 1.1 added ``CH_MASK`` with new cells, and that
flow is kept at the end of this section for a change that the spares cannot
carry.

Release 2.1: the change
~~~~~~~~~~~~~~~~~~~~~~~

The patch ``eco/release_2_1.patch`` makes three register-bank changes at the
top. The interface document gives their behaviour at the registers.

- ``EVENTS.SAT`` is set only by partitions whose ``CH_MASK`` bit is 1.
  ``frame_ctrl`` samples ``|(sts_sat & ch_mask)`` into ``sat_q``, with the
  ``bus_clk`` register ``CH_MASK`` itself, the copy that the detector uses.
- A frame with ``cfg_en`` set after a frame with ``cfg_en`` clear gets
  ``tap_clr``. At each loading edge ``tap_clr`` takes the chirp condition OR
  ``CANC_EN & ~cfg_en``, where ``cfg_en`` still holds the previous load.
- ``ID`` reads 0x494D4302.

Finding the change
~~~~~~~~~~~~~~~~~~

Synthesis of the patched copy gives 6,890 cells against 6,873. The cone
comparison cuts both netlists at every register, clock gate, block and port
and compares 9,838 points as combinational functions. Exactly four differ,
one for each changed register input:

.. list-table::
   :header-rows: 1

   * - endpoint
     - change
     - function in the layout's terms
   * - ``u_frame_ctrl.sat_q/D``
     - 1
     - OR over N of ``sts_sat[N] & CH_MASK[N]``, in place of the OR of the
       four flags
   * - ``u_frame_ctrl.tap_clr/D``
     - 2
     - the loaded value ``~X``, with ``X`` the input of the load multiplexer,
       becomes ``~(X & ~R)``, where ``R = CANC_EN & ~cfg_en``
   * - ``u_axil_regs.read_hold[1]/D``
     - 3
     - the old input OR ``L & I``
   * - ``u_axil_regs.read_hold[0]/D``
     - 3
     - the old input AND ``~(L & I)``

``L`` is the read-hold load of a mapped register (the read step and
``read_ok``), which is 1 at ``ID`` whenever ``read_hold`` loads, and ``I`` is
the decode of address 0. Both are nets of the release layout, as are the
buffered partition flags, the four ``CH_MASK`` outputs, ``CANC_EN`` and an
inverted copy of ``cfg_en``. No change needs a new register, so no spare
flop is used, and no cone needs a constant.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The top holds five groups of 16 spares in the top column, at x = 2,968 to
3,006 um and y = 189, 552, 1,278, 1,640 and 2,003 um (groups 0 to 4). Each
cone is built from the spare mix alone, in the group nearest to the pins that
it joins. The map ``eco/release_2_1.map`` gives every pin and its net.

.. list-table::
   :header-rows: 1

   * - cone
     - cells
     - group and reason
   * - ``SAT``
     - ``a22oi`` (channels 0 and 1), ``nand2`` and ``inv`` (channel 3),
       ``a21oi`` (channel 2 OR channel 3), ``nand2`` (the OR of the pairs):
       5
     - group 1, 157 um from ``sat_q`` and 67 to 176 um from the four
       ``CH_MASK`` flops. Group 2 lies about 820 um from ``sat_q`` and up to
       860 um from the mask flops.
   * - ``ID``
     - ``nand2`` (``~(L & I)``), ``nand2`` (bit 1), ``inv`` and ``nor2``
       (bit 0): 4
     - group 1, 84 to 99 um from the two ``read_hold`` flops and their old
       gates
   * - ``tap_clr``
     - ``nand2`` (``~R``) and ``buf_2`` in group 1, ``buf_2`` in group 2,
       ``inv`` and ``nor2`` in group 4: 5
     - ``CANC_EN`` and the inverted ``cfg_en`` sit beside group 1 and
       ``tap_clr`` beside group 4, 1,450 um apart. ``~R`` is formed at the
       register bank and crosses the column as one signal in two buffered
       legs of 726 and 745 um.

The change uses 14 of the 80 spares (five ``nand2``, three ``inv``, two
``nor2``, two ``buf_2``, one ``a22oi``, one ``a21oi``), 11 of them in
group 1, and leaves 66. Group 1 keeps its ``o21ai``, ``xor2``, ``xnor2``,
one ``nor2`` and its flop.

Two start cells are reconnected as well, on metal only:

- The old OR of the four flags (``_09685_``) takes channel 2's flag on all
  four inputs and becomes its buffer. That flag comes straight from partition
  2's pin, whose driver reached only 0.854 ns of slew against 0.8 ns when it
  drove the 430 um to group 1 itself (first ECO run).
- The load multiplexer of ``tap_clr`` (``_09691_``) takes the new ``~(X &
  ~R)`` on its input that held ``X``.

A first map took ``cfg_en`` from its own flop to group 4 and ``CANC_EN``
through both buffers. The ``cfg_en`` net then carried 324 fF against 300 fF
and 2.16 ns of slew, which is why the resume condition is formed in group 1.

The two inverters ahead of ``read_hold`` (``_06529_``, ``_06542_``) lose
their only load. They keep their cells and input pins, and their output nets
lose their wires. The OR's output net moves from ``sat_q`` to the spare
``a21oi`` in group 1. The OR with all four inputs on one flag makes stuck-at
faults on three of its inputs untestable, and the two inverters drive
nothing, so the top's stuck-at coverage drops by those faults. Full scan and
the chain lengths are unchanged.

The stage
~~~~~~~~~

The stage ``10_spare`` (``eco/spare_eco.tcl``) works on the release top's
``9_final`` database:

1. Every reference of the map is resolved on the start layout. A spare input
   must be on a spare tie net and a spare output unconnected, and any other
   pin must be a data input of a start cell.
2. An incremental route session is opened, the spare inputs leave their tie
   nets, and every connection is made.
3. The fan-in cone of each endpoint of the cone comparison must now hold a
   used spare, and every cell that the map connects must lie in one of those
   cones. A map that misses an endpoint stops here (``eco-map-bad``).
4. Only the touched nets lose their wires. The incremental global route and
   the detailed router wire them again, with the trunk nets held to their
   layers. The detailed router also moves wires of neighbouring nets where
   it needs their tracks: in release 2.1, 40 nets beside the 44 touched
   ones, among them the gated ``bus_clk`` leaf ``clknet_0__00384_`` (a
   ``THR_OFF`` byte). No trunk net is rerouted. Sign-off's ``clock_tree``
   item compares the tree's cells, places and sinks, which are unchanged.
5. The stage fails on any cell added, removed, resized or moved. It writes
   ``eco_changes.tsv`` with every connection, spare, rerouted net and trunk
   net with a new wire, and the wire length added.
6. The final checks of the flow follow (wiring, DRC, antennas, supplies,
   constrained endpoints), and the database, DEF and netlist are written.

Fill cells stay where they are, since no cell moves. The layout carries no
metal fill, so no fill is redone. The GDS is merged as for the release top,
and only after the rebuilt release top's GDS has matched the fingerprint of
the released one (``make start-check``, ``eco/release_2_0_top.fingerprint``,
written by ``scripts/gds_fingerprint.py`` from the GDS of run 25, the clean
sign-off of release 2.0). The fingerprint holds every cell of the merged
GDS, partition, standard cells and SRAM included, layer by layer, so a
rebuild that differs from the released masks stops the ECO before its GDS
and before the mask comparison. Failing case: ``start-check-bad``, one shape
count of the fingerprint changed.

The change touches 11 masks, Metal1 to TopMetal1 and the vias between them
(``make mask-diff``). TopMetal1 and TopVia1 change by three and two shapes,
on nets that the detailed router moved. The ECO's routing is not capped
below TopMetal1, since lowering the top layer on a routed database stops at
the old guides.

A used spare flop keeps its place in its scan chain with its scan pins as
they are. Only its data input leaves the tie net and its output gains loads,
so the design stays full scan and every chain keeps its length.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO top has its own configuration, ``signoff/imc_top_eco.toml``, with the
locked limits of the top and the supply feed. Its ``[frozen]`` table starts
from the release 2.0 top's final DEF and keeps ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``, with no exception. Its goals hold ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0.
``files.synth`` is the patched synthesis, so ``equiv`` compares the ECO
netlist with it. The design file names the patched copy of the RTL and
testbench.

The project adds these checks of the ECO top (``make project-checks-eco``),
next to the usual ones read from its folder (scan shift through every
chain, the trunk report, the reset crossings, flat timing, the measured
figures, the four-state reset simulation of the patched RTL and the supply
feed):

- ``make eq-eco`` proves the ECO netlist equal to the patched synthesis,
  register by register. The unused spare flops have no partner there and are
  only links of their chains, so the compared copy bypasses them
  (``eco/eq_spares.py``). Failing case: ``eq-eco-bad``, one used spare NAND
  becomes a NOR.
- ``make mask-diff`` compares the GDS of the release 2.0 top and of the ECO
  top layer by layer, cell by cell, with the routing's via cells counted as
  shapes of the cell that holds them. It fails on any difference outside the
  metal and via masks, and on any cell or instance added, removed or moved.
  Failing case: ``mask-diff-bad``, one poly rectangle added.

Cell ECO
~~~~~~~~

Release 1.1 copied the patched netlist's cones into the routed release 1.0
top as new cells (``make eco-top-cells``, folder ``build/imc_top_eco_cells``).
The subsections below describe that flow as release 1.1 used it.

Cell ECO: finding the change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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

Cell ECO: edit, place and route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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
removed start cell and each new flop of the clock tree
(``make eco-frozen-cells``).

Cell ECO: sign-off
^^^^^^^^^^^^^^^^^^

Release 1.1 signed off its cell ECO top with a configuration of its own,
whose ``[frozen]`` table listed the removed start cells and the four new
sinks of the clock tree. The configuration and the patch stand in the
release 1.1 commit. A new cell ECO brings its own configuration in the same
way.
