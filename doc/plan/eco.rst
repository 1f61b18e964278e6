ECO on the routed top
---------------------

A change to a released top is made on its routed database, so that the
partition and everything the change does not need stay as they were signed
off. The release top is rebuilt from its own scripts, and an ECO stage edits
its routed database in a folder of its own (``build/imc_top_eco``, and
``build/imc_chan_eco`` for a partition). Release 5.1 is such a change at
both levels (below). A change names its inputs in these make variables:

.. list-table::
   :header-rows: 1

   * - variable
     - names
   * - ``ECO_PATCH``
     - the patch of ``rtl/``, ``tb/``, ``tests/`` and ``model/``
   * - ``ECO_MAP``, ``ECO_CHAN_MAP``
     - the spare cell pins and the nets that they join, for a metal-only
       change of the top or the partition
   * - ``START_FINGERPRINT``, ``CHAN_START_FINGERPRINT``
     - the fingerprint of the released top's or partition's GDS, written by
       ``scripts/gds_fingerprint.py``
   * - ``ECO_LAYERS``, ``ECO_MASKS``
     - the routing layers of the rerouted nets, with every other wire held,
       and the masks that may differ from the release
   * - ``ECO_SIGNOFF``, ``ECO_CHAN_SIGNOFF``
     - the sign-off configurations of the ECO levels
       (``signoff/imc_top_eco.toml``, ``signoff/imc_chan_eco.toml``)

While ``ECO_PATCH`` is empty, every ECO target stops with "no patch is
open" and fails. A stage that needs the map or the fingerprint fails in
the same way when that variable is empty.

The failing cases of the ECO targets need a change to work on. While no
patch is open, ``make ECO_TEST=1`` opens a test change from ``eco/test``
that is never released (see Test change below).

The flow
~~~~~~~~

- ``make eco-src`` applies the patch to a copy of the RTL, testbench, unit
  tests, case generator and model (``build/eco/src``), and a patch that does
  not apply exactly stops there. The copy's generator writes its cases into
  ``build/eco/src/tests/cases``, and the copy's testbench runs read them
  from there (``+cases=``), while the release's testbench reads the
  committed cases in ``tests/cases``.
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

Test change
~~~~~~~~~~~

The test change puts one spare cell as an inverter in front of the D pin
of one register at each level, and ``eco/test/invert.patch`` inverts the
same D in the RTL. In the top the spare is a ``nor2_1`` whose second input
stays on its tie-low net, so that ``eq-eco-bad`` has a NOR to turn into a
NAND. Its start fingerprints are written from the rebuilt release GDS, so
that only the failing case of the start check fails.

The two maps are written by ``make eco-test-maps``
(``eco/test/pick_endpoint.tcl``) from the release layouts' routed
databases. Within its scope it takes a register whose D net has one driver,
the D pin as its only load and no wire above Metal3, and a free spare whose
tie net also stays on Metal1 to Metal3, and it chooses the pair with the
least new wire (driver to spare plus spare to D, at most 100 um). The
partition's scope is the canceller (``u_nlms.*``). The top's is the read
data register (``u_axil_regs.read_hold*``), which loads a plain D on its
gated clock, so that one XOR in the RTL inverts a bit. The patch is written
by hand for the registers chosen, and the cone comparison must give
exactly those D pins.

The test change was first made on release 5.0's routing with
``u_nlms.e_valid`` and ``u_axil_regs.read_hold[0]``. In release 6.0 the D
net of ``e_valid`` runs on Metal4, so the partition's stage stopped with
"net4319 lost a pin and has wire on Metal4, Via3", and the checks behind it
never ran. ``make eco-test-maps-bad`` offers the picker that register alone
and must see it refused for its Metal4 wire. On run 53's release layouts
the picker chose:

.. list-table::
   :header-rows: 1

   * - level
     - register
     - spare
     - new wire by the picker
     - nets rerouted by the stage on Metal2 and Metal3
     - wire of those nets against the release
   * - ``imc_chan``
     - ``u_nlms.power[30]``
     - ``spare_15_inv_1_0``
     - 14.8 um
     - 3, 50.2 um
     - -3.6 um
   * - ``imc_top``
     - ``u_axil_regs.read_hold[8]``
     - ``spare_3_nor2_1_1``
     - 73.2 um
     - 3, 92.3 um
     - +29.6 um

Both stages moved no cell and no held wire, and both routing and final DRC
reports are empty. With ``THREADS=4`` the failing cases then fail on their
own checks:

.. list-table::
   :header-rows: 1

   * - target
     - exit
     - the check that fails
   * - ``start-check-bad``
     - 0
     - the Metal1 shape count (8/0) of the altered fingerprint differs
   * - ``eco-map-bad-chan``
     - 0
     - "endpoint u_nlms.power[30]/D has no spare cell in its cone"
   * - ``eco-map-bad``
     - 0
     - "endpoint u_axil_regs.read_hold[8]/D has no spare cell in its cone"
   * - ``mask-diff-bad``
     - 0
     - GatPoly (5/0) and Metal4 (50/0) differ outside ``ECO_MASKS``
   * - ``eq-eco-bad``
     - 2
     - NOT-EQUIVALENT at ``u_axil_regs.read_hold[8]``, the only target of
       the five without ``!``, so its failure is the expected result

``make mask-diff``, ``make mask-diff-chan`` and ``make eq-eco`` pass on the
same change, so only Metal1 to Metal3 and Via1 and Via2 differ and the
failures above come from the faults that the failing cases add. The test
change's timing, testbench and sign-off runs (``report-eco``, ``bench-eco``,
``unit-eco``, ``function-eco``) were not run, since it is never released.

Earlier changes
~~~~~~~~~~~~~~~

Release 1.1 added ``CH_MASK`` to the release 1.0 top as a cell ECO (run 17).
Release 2.1 was a metal-only change of the release 2.0 top from 14 of its 80
spare cells (run 26): ``EVENTS.SAT`` gated by ``CH_MASK``, the tap clear on a
``CANC_EN`` resume and ``ID`` 0x494D4302. Both changes are now part of the
RTL, testbench and unit tests. The patch, map, start fingerprint and sign-off
configuration of release 2.1 stand in its own commit (13910e9), from which
that release is rebuilt.

Release 5.1: ECO 3
~~~~~~~~~~~~~~~~~~

From release 6.0 on, ECO 3 is written into the RTL, model, case
generator, cases, unit tests and testbench, and the ECO configurations
``imc_chan_eco`` and ``imc_top_eco`` are retired. The patch, both maps and
both start fingerprints stay in ``eco/`` as the record of release 5.1,
which is rebuilt from its own commit (b08cbdc). The rest of this section
describes that release.

Release 5.1 is release 5.0 with one change of function, made from the spare
cells of release 5.0's routed partition and top. Every base layer and every
layer above Metal3 stays as released. Release 5.0 is rebuilt from its own
commit (e8ad8fd) by the locked scripts, and the change is applied to that
rebuild.

Release 5.1 function
^^^^^^^^^^^^^^^^^^^^

In the model's terms (``nlms_slot``), a slot of an adapting frame whose
error saturates (``SAT_E``) skips its update, so the subband keeps its taps
exactly, as in a frame that does not adapt. A saturated error carries the
wrong magnitude into the normalized update, and a burst beyond full scale
would otherwise pull every tap of the subband at once. The error, ``e_*``
and the error's ``sat`` pulse are unchanged, and a skipped slot raises no
tap saturation. This holds for one and two lanes.

The canceller gains one register, ``upd_skip``. It is loaded at the end of
cycle 5, the cycle of ``acc_done``, with the value that ``sat`` takes in
cycle 6, and holds until cycle 5 of the next slot. In cycle 6 ``sat`` can
only come from the error, because the tap pulses fall in cycles 11 to 14.
The shift stage loads ``sft_upd_en <= mul_upd_en && !upd_skip`` at the ends
of cycles 9 to 12, so the round stage adds no term and writes back
sat16((2 w + 1) / 2), which is w exactly. The write itself stays.

.. list-table::
   :header-rows: 1

   * - event
     - one lane
     - two lanes
   * - ``upd_skip`` loaded
     - end of cycle 5
     - end of cycle 5
   * - round stage with ``sft_upd_en`` low
     - cycles 10 to 13
     - cycles 10 to 13
   * - tap writes at the memory pins
     - cycles 13 to 16
     - cycles 11 to 14
   * - ``upd_skip`` loaded for slot k + 1
     - end of cycle 17
     - end of cycle 17

We checked the other cases against the RTL and found none in which a
skipped slot's taps change:

- Slot 7's round stage runs in phases 94, 95, 0 and 1, and its writes land
  in phases 1 to 4 of the next frame with one lane (95, 0, 1 and 2 with
  two). Its flag was loaded at the end of phase 89 and holds until the end
  of phase 5, and the holding stages carry the word.
- Every update of a slot follows that slot's own ``acc_done``: ops are
  decoded from the phase, the filter of a slot runs in cycles 0 to 3 and
  its update in cycles 8 to 11. A relock in mid-slot moves the phase to 1.
  Update ops that the cut slot had already issued drain through the round
  stage within two cycles, with that slot's own flag, and the rest are
  never issued. The new slot loads its flag in its cycle 5, before its own
  update.
- In a frame with ``frm_tap_clr``, with ``frm_en`` low, or in a slot whose
  delay-line set is not yet filled, the filter adds no product and the
  error is the 16-bit desired sample (or zero), which the 16-bit error
  holds without saturation. Such a slot is never skipped, and a tap clear
  still writes zeros.
- In a frame that does not adapt ``mul_upd_en`` is low, so the flag changes
  nothing.
- ``clr`` neither loads nor clears the flag and drops the writes in flight
  as before. After it the phase restarts at 0, and every slot loads its
  own flag before its update.
- A reset in mid-slot clears the flag with the pipeline, and the memory
  clear that follows zeros the taps.

At the pins and registers ``ID`` reads 0x494D4303 (release 5.0:
0x494D4302). ``sts_sat`` loses the tap pulses of skipped slots and follows
the changed taps after them, so ``EVENTS.SAT`` can be set in other frames
than in release 5.0. The block has no interrupt. A channel's outputs differ
from the frame after its first skipped slot. No other register, address,
port or timing changes.

Of the 12 testbench runs only fullscale has saturating errors in adapting
frames. Its segment 2 skips 2 updates of channel 0 and 1 of channel 1, the
first in frame 15 slot 1 (``build/eco/src/cases.log``).

.. list-table::
   :header-rows: 1

   * - check on the patched copy
     - result
   * - ``make unit-eco``
     - 21 runs pass. The canceller bench adds a skip segment and sees 39 and
       25 skipped slots at one and two lanes, slot 7 and tap clears among them
   * - ``make bench-eco``, ``make trace-release``
     - 12 runs pass, equal to release 5.0 but for ID and, in fullscale from
       edge 12630, ``sts_sat`` and the outputs of channels 0 and 1
   * - sign-off function checks, ``imc_chan_eco`` and ``imc_top_eco``
     - bench, coverage and mutants pass. The 4 and 3 survivors lie in
       unchanged modules and also survive at release 5.0

Layout change
^^^^^^^^^^^^^

The cone comparison of the patched synthesis with release 5.0's gives
exactly the intended endpoints: ``u_nlms.sft_upd_en`` (D) and the new
register ``u_nlms.upd_skip`` in the partition, and
``u_axil_regs.read_hold[0]`` (D) in the top. Each is built from spare cells
of one group beside it:

.. list-table::
   :header-rows: 1

   * - level
     - function
     - spare cells
   * - ``imc_chan``, group 18
     - ``upd_skip`` = a spare ``sdfrbpq_1`` whose D is
       nand(nand(ev, s), nand(!ev, q)), with ev and s the next-state nets of
       ``e_valid`` and ``sat``
     - ``sdfrbpq_1``, ``inv_1``, three ``nand2_1``
   * - ``imc_chan``, group 18
     - ``sft_upd_en`` D = nor(!x, q), with x release 5.0's D net of
       ``sft_upd_en``
     - ``nand2_1`` as inverter, ``nor2_1``
   * - ``imc_top``, groups 2 and 1
     - ``read_hold[0]`` D = old D or (``read_addr`` = 0), the address
       decode taken at its AND gate beside group 2
     - ``buf_2``, ``nor2_1``, ``inv_1``

The next-state nets are used because the flops' outputs of ``e_valid`` and
``sat`` reach Metal4 and Metal5, and a branch on such a net would reroute
it whole. ``e_valid`` is high for one cycle in each slot, so ev is too. The
spare flop was placed on the same clock leaf and reset net as ``e_valid``
and stitched into its scan chain when release 5.0 was built, so no clock,
reset or scan net is touched, the chains keep their lengths and every flop
stays scannable. The added branch loads the next-state net of ``sat``, the
end of the error path, so its setup is reported before and after the
change. ``read_hold[0]`` loads only on ``read_step1``'s gated clock, when
``read_addr`` holds the address of the read being answered, since
``read_addr`` loads only on an accepted read and ``s_axi_arready`` stays low
until the response has gone. The ID decode travels about 880 um on Metal2
and Metal3 from the ``buf_2`` of group 2, within the top's logic column. The partition uses 7 of its
368 spare cells and the top 3 of its 80.

The release 5.0 layouts that make rebuilds must match the fingerprints of
the released GDS of both levels (``make start-check-chan``, ``make
start-check``) before any ECO GDS is written. The stage ``10_spare``
connects the spares on release 5.0's ``9_final`` database, removes the wires of the touched nets and routes them on Metal2
and Metal3 (pin access on Metal1). Every other signal net is made special
for the route, so the router treats its wires as fixed, and it checks
afterwards that no other net's wire changed and that every shape that came
or went lies on Metal1, Via1, Metal2, Via2 or Metal3. A touched net with
wire above Metal3 stops the stage. The partition's views are written again
from the ECO partition, one corner a session, and its abstract must equal
release 5.0's. The ECO top takes the ECO partition in all four places.

Checks
^^^^^^

- ``signoff/imc_chan_eco.toml`` and ``signoff/imc_top_eco.toml`` hold the
  locked limits and a ``[frozen]`` table against release 5.0's final DEF:
  ports, pins, pin order, outline, placement, base layers and clock tree
  kept, and only Metal1, Via1, Metal2, Via2 and Metal3 may change.
- ``make mask-diff`` and ``make mask-diff-chan`` compare the GDS of each
  level with release 5.0's and fail on any other mask.
- ``make eq-eco-chan`` proves the ECO partition equal to the patched RTL,
  and ``make eq-eco`` the ECO top to the patched synthesis.
- The locked testbench compares every output of every run with the patched
  model's cases, so the skipped slots are checked bit by bit. The unit
  testbench of the canceller covers the skip at one and two lanes.
- ``make trace-release`` compares the pins and bus-readable registers of
  every testbench run against release 5.0 and allows only the differences
  listed above.
