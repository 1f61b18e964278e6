ECO on the routed top
---------------------

A change to a released top is made on its routed database, so that the
partition and everything the change does not need stay as they were signed
off. The release top is rebuilt from its own scripts, and an ECO stage edits
its routed database in a folder of its own (``build/imc_top_eco``). No change
is open on release 3.0. The stages and checks stay in ``eco/`` for the next
one, which names its inputs in these make variables:

.. list-table::
   :header-rows: 1

   * - variable
     - names
   * - ``ECO_PATCH``
     - the patch of ``rtl/``, ``tb/``, ``tests/`` and ``model/``
   * - ``ECO_MAP``
     - the spare cell pins and the nets that they join, for a metal-only
       change
   * - ``START_FINGERPRINT``
     - the fingerprint of the released top's GDS, written by
       ``scripts/gds_fingerprint.py``
   * - ``ECO_SIGNOFF``
     - the ECO top's sign-off configuration (``signoff/imc_top_eco.toml``)

While ``ECO_PATCH`` is empty, every ECO target stops with "no ECO is
defined" and fails. A stage that needs the map or the fingerprint fails in
the same way when that variable is empty.

The flow
~~~~~~~~

- ``make eco-src`` applies the patch to a copy of the RTL, testbench, unit
  tests, case generator and model (``build/eco/src``), and a patch that does
  not apply exactly stops there. The copy's generator writes its cases into
  ``build/eco/src/tests/cases``, which is also the folder that the locked
  testbench reads.
- ``make eco-cones`` synthesizes the copy and compares it with the release
  synthesis cone by cone. Both netlists are cut at every register, clock
  gate, block and port, and each register, block and output input is
  compared as a combinational function of the cut points. The inputs that
  differ are the change's endpoints. A structural comparison is not enough,
  because synthesis rebuilds shared logic differently from run to run.
- ``make eco-top`` builds a metal-only change from the top's spare cells
  (stage ``10_spare``, below). A change that the spares cannot carry uses the
  cell ECO of release 1.1 instead (``make eco-top-cells``), which copies the
  patched netlist's cones into the layout as new cells, places and routes
  them (stages ``10_eco`` to ``12_eco_final``) and writes the ``[frozen]``
  table of its removed cells (``make eco-frozen-cells``).

The metal-only stage works on the release top's ``9_final`` database:

1. Every reference of the map is resolved on the start layout. A spare input
   must be on a spare tie net and a spare output unconnected, and any other
   pin must be a data input of a start cell.
2. The spare inputs leave their tie nets, and every connection is made in an
   incremental route session.
3. The fan-in cone of each endpoint must now hold a used spare, and every
   cell that the map connects must lie in one of those cones.
4. Only the touched nets lose their wires. The incremental global route and
   the detailed router wire them again, with the trunk nets held to their
   layers.
5. The stage fails on any cell added, removed, resized or moved, and lists
   every connection, spare, rerouted net and trunk net with a new wire in
   ``eco_changes.tsv``.
6. The final checks of the flow follow, and the database, DEF and netlist
   are written.

A used spare flop keeps its place in its scan chain with its scan pins as
they are, so the design stays full scan and every chain keeps its length.
The GDS of the ECO top is merged only after the rebuilt release top's GDS
has matched the start fingerprint, cell by cell and layer by layer.

Routing layers
~~~~~~~~~~~~~~

The detailed router also moves wires of neighbouring nets where it needs
their tracks. In release 2.1 it moved 40 nets beside the 44 that the change
touched, and 11 masks changed, Metal1 to TopMetal1 with the vias between
them. TopMetal1 and TopVia1 changed by three and two shapes, on nets that
the detailed router moved. The next metal-only change therefore limits the layers that the
router may change to those that its connections need, so that fewer masks
are cut again. Release 2.1 did not try such a limit, so the mask comparison
of the next change must show that it held.

Checks of a change
~~~~~~~~~~~~~~~~~~

The ECO top has its own sign-off configuration with the locked limits of
the top, a ``[frozen]`` table that keeps base layers, placement, clock tree,
ports, pins and outline from the release top's final DEF, and goals that
hold added, removed, resized and moved cells at 0. Its ``files.synth`` is
the patched synthesis. The project adds:

- ``make start-check``, the rebuilt release top's GDS against the start
  fingerprint (failing case ``start-check-bad``)
- ``make mask-diff``, the release and ECO tops' GDS compared layer by layer
  and cell by cell, where only metal and via masks may differ (failing case
  ``mask-diff-bad``)
- ``make eq-eco``, the ECO netlist proven equal to the patched synthesis
  register by register, with the unused spare flops bypassed (failing case
  ``eq-eco-bad``)
- the stage's own map check (failing case ``eco-map-bad``)
- ``make project-checks-eco``, the project checks read from the ECO top,
  with the two checks above
- ``make unit-eco``, ``make bench-eco``, ``make function-eco`` and
  ``make early-eco`` on the patched copy and the ECO top

A change that is opened adds its top and these targets to ``make signoff``
and ``make ci``, as release 2.1 did.

Earlier changes
~~~~~~~~~~~~~~~

Release 1.1 added ``CH_MASK`` to the release 1.0 top as a cell ECO (run 17).
Release 2.1 was a metal-only change of the release 2.0 top from 14 of its 80
spare cells (run 26): ``EVENTS.SAT`` gated by ``CH_MASK``, the tap clear on a
``CANC_EN`` resume and ``ID`` 0x494D4302. Both changes are now part of the
RTL, testbench and unit tests. The patch, map, start fingerprint and sign-off
configuration of release 2.1 stand in its own commit (13910e9), from which
that release is rebuilt.
