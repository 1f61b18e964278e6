Run 17: ECO 1, the channel mask
===============================

The CH_MASK patch is built into the routed release 1.0 top by the ECO stages
(``make eco-top``). The development runs below were made in the working
folder with 4 threads, from the layouts of release 1.0 as ``make`` rebuilds
them at commit 656b24b. Their DEF and GDS equal those of run 15c's flow
step by step, since the flow repeats exactly. Run 17 itself is ``make
signoff`` in a fresh clone of commit 0f137e0 with an empty ``build/``.

Finding the change
------------------

Synthesis of the patched RTL gives 6,877 cells against 6,681. A first
comparison by the structure of each register's fan-in cone, with buffers and
drive strengths left out, found 763 changed register inputs (2,090 with
buffers counted): synthesis had rebuilt shared logic such as ``grid_on``
differently, so the cone of every ``energy`` register differed while its
function did not. Comparing the cones as functions in the equivalence
checker, every point cut at registers and ports, gave exactly the change
that the patch makes:

.. code-block:: text

   cone check: 84 of the compared points differ
   cones: 80 changed register inputs, 4 new registers, 0 removed, 732 cells in their cones

The 80 inputs are ``pair_sum`` (66), ``read_hold[3:0]`` (the read-back),
``read_error`` and ``s_axi_bresp[1]`` (the OKAY at 0x02C), and the D and
reset pins of the four new flops. The reset multiplexer of ``u_rst_sync_bus`` was copied
into the first cone until nets whose logic equals a start cell's output were
taken from the layout. The copy would have put a second reset multiplexer
behind the crossing checks' names.

Placing the mask flops
----------------------

The new flops must sit on a ``bus_clk`` leaf with room under the fanout
limit, and the mask feeds the 33-bit pair adders of the detector, a
``bus_clk`` to ``clk`` path of one ``clk`` period. Worst ``func_aged`` setup
at the slow corner, on extracted wires, before the repair stage:

.. list-table::
   :header-rows: 1

   * - placement of the new cells
     - leaf of the ``CH_MASK`` flops
     - worst setup (ns)
   * - at the mean place of their neighbours, no spreading, repairs on
       the whole top
     - nearest to the cone's inputs, beside the register bank
     - -4.458
   * - spread by incremental global placement
     - the same
     - -0.947
   * - the same
     - nearest to all start registers the cones join, flop leaves only
     - -1.159
   * - the same
     - the same, leaves that drive clock gates allowed
     - -0.095
   * - the same, nets taken from the layout where equal
     - the same
     - -0.141

The ``bus_clk`` flop leaves lie 630 um and more from the detector at the
south end of the top column. The leaves ``clknet_leaf_11_bus_clk`` and
``clknet_leaf_12_bus_clk`` drive coefficient clock gates beside it and had
four and six sinks, so two flops went on each.

An early version repaired timing on the whole top with placement estimates.
It added 935 hold buffers and moved the worst path to old ports
(``scan_out[0]``) that meet at sign-off, so the repairs now touch only the
new cells and the start nets that gained loads, and timing is repaired on
extracted wires in its own stage.

Failures on the way
-------------------

- The extracted repair moved ten start cells by one to three sites although
  every start cell was ``dont_touch``. The sign-off ``frozen`` check showed
  ``cells_moved 10``. The repair stage now locks the start cells.
- The held nets included ``VDD`` and ``VSS`` and stayed ``dont_touch`` in the
  saved database, so ``global_connect`` left all 42,582 fill cells unpowered
  in the finish stage (85,164 supply pins). Only signal and clock nets are
  held now, and they are released before the database is written.
- The equivalence job against the patched RTL in ``mode: replace`` ran out
  of its budget after 457 s with no relation found. Against the patched
  synthesis, register by register, it passes in under a second.

Changes
-------

From the ECO's change list and sign-off's ``frozen`` figures (run 17):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added (sign-off)
     - 778, of them 732 cone cells, 4 ``CH_MASK`` flops, 42 buffers and
       hold cells of the repairs
   * - cells removed
     - 460, the old cones and their diodes, listed in the ``[frozen]`` table
   * - cells resized, start cells moved
     - 0, 0
   * - nets rerouted (sign-off)
     - 2,479
   * - trunk nets with a new wire
     - 9 (two ``bus_clk`` leaves that now also drive the new flops, and
       seven ``clk`` and gated nets beside the new cells), all still on the
       trunk rule
   * - fill cells
     - 584 of 42,614 taken by new cells, the rest back in place
   * - chain 17 (``bus_clk``)
     - 1,015 flops before, 1,019 after; chains 0 to 16 unchanged (1,069 and
       1,060)

Timing
------

Sign-off's worst slack of the top in ns, release 1.0 (run 15c's layout)
against the ECO top (run 17):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow, before
     - setup slow, after
     - hold fast, before
     - hold fast, after
   * - ``func``
     - +0.946
     - +0.896
     - +0.149
     - +0.148
   * - ``func_aged``
     - +0.699
     - +0.581
     - +0.141
     - +0.139
   * - ``shift``
     - +23.570
     - +23.496
     - +0.149
     - +0.148
   * - ``shift_aged``
     - +23.417
     - +23.342
     - +0.141
     - +0.139

The worst ``func_aged`` path now runs from ``CH_MASK`` bit 2 through the
mask gate and the pair adder into ``pair_sum[1]``. Flat timing of the
whole block passes in every mode at both corners, and inside the partitions
it agrees with the partition's sign-off within 10 ps.

Clean run
---------

``make signoff`` in the fresh clone rebuilt both levels and the ECO, and the
ECO's DEF and GDS equal those of the working folder byte for byte. Verdicts
(whole reports in ``17-imc_chan-signoff.txt`` and
``17-imc_top_eco-signoff.txt``, without the lock line, since a fresh clone
has no lock to compare; the lock check passes in the working folder):

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 460 changes
           note: clock_tree: frozen.except allows 4 changes

The project checks on the ECO top (``make project-checks-eco``) all pass:

.. code-block:: text

   chain 17: 1019 flops on bus_clk
   checked 19219 bits, 0 wrong
   SCAN SHIFT PASS
   trunk nets: 8, segments: 69
   segments off the trunk rule: 0
   reaching the other clock: 0
   top logic utilization                    0.689 (219307 um2 of cells over 318164 um2 of rows)
   XCHECK PASS
   frozen table: 460 removed cells, 4 new registers
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register

Flat timing passes in every mode at both corners. Inside the partitions it
equals the partition's sign-off to 0.0 ps. Across the partition edge the
worst ``func_aged`` slack is +2.749 ns setup and +0.212 ns hold (release 1.0:
+2.788 and +0.211). The worst path between the clocks is the mask's, +0.581
ns, as at sign-off. Static IR drop of the top is 0.165% on VDD and 0.155% on
VSS, as in release 1.0, and the top logic's utilization rises from 68.1% to
68.9%.

Not checked
-----------

- The ECO's change list comes from the edit stage, before the repairs; the
  buffers that the repairs add are in sign-off's ``cells_added`` only.
- The trunk wires that the router rerouted are held to the trunk rule by the
  trunk report, not to their old shapes.
