Hand-off
========

The SoC places ``imc_top`` as one hard block, and ``imc_top`` places the
partition ``imc_chan`` four times. ``make handoff`` builds the release for
chip integration in ``build/handoff/`` from the final layouts
(``build/imc_chan/9_final.odb``, ``build/imc_top/9_final.odb``) and the
sign-off run of each level. It never reruns a layout stage. A missing layout
or sign-off report stops the target. Nothing in the folder
is committed, and a clean checkout rebuilds it.

Contents
--------

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - how it is made
   * - ``gds/``
     - ``imc_top.gds`` (the four partitions merged in), ``imc_chan.gds``
     - copies of the GDS that the Makefile streams from each final DEF
   * - ``netlist/``
     - ``LEVEL.v`` for timing and simulation, ``LEVEL_lvs.v`` for LVS
     - written from the final database. The timing netlist leaves out every
       cell with supply pins alone (the four fill cells). The LVS netlist
       holds every instance and supply connection. Both netlists of the top
       instantiate ``imc_chan`` four times, and the counts are checked when
       they are written.
   * - ``sdc/``
     - ``LEVEL_MODE_ROLE.sdc`` for the modes ``func``, ``func_aged``,
       ``shift``, ``shift_aged`` and the roles ``slow``, ``typ``, ``fast``
     - the project's constraints read as sign-off reads them, then written
       out with the port budgets resolved (below)
   * - ``lef/``
     - ``imc_chan.lef``, ``imc_top.lef``
     - abstract of the final database, each layer in use blocked over the die
   * - ``lib/``
     - ``LEVEL_MODE_ROLE.lib`` for ``func`` and ``shift`` at slow, typical
       and fast, and for ``func_aged`` and ``shift_aged`` at slow and fast
     - timing model of the routed level in the constraints of its mode, one
       mode and corner a session
   * - ``spef/``
     - ``LEVEL_max.spef``, ``LEVEL_nom.spef``, ``LEVEL_min.spef``
     - extraction of the final database's DEF with the kit's rules and via
       resistances, as sign-off extracts, at its RC corners (max RC for the
       slow corner, nominal for typical, min RC for fast). The views,
       constraints and path lists of each corner are made from these files.
   * - ``reports/``
     - ``aged_timing.txt``, ``trunk_imc_chan.txt``, ``trunk_imc_top.txt``
     - below
   * - ``MANIFEST.txt``
     - every other file with its size, SHA-256, the commit and the make
       target that built it
     - the file list fails if the folder holds a file that no target built

Constraints
-----------

The constraints in ``constraints/`` take their port delays from the mean
clock arrival at the registers, through a helper of the sign-off
installation that returns a reference register pin. The hand-off copies
must read on their own, also against the abstract, where no register pin
exists. Each copy is therefore written in a session of its own level, mode
and corner role, on the final layout with the hand-off's SPEF of that corner
and propagated clocks. The reference register's arrival is then added
to every port delay, so the copy names ports and clocks only.

The corner role matters for two reasons:

- The clock arrival differs by corner (about 2.9 ns at slow and 1.2 ns at
  fast on the top), so one port delay cannot serve every corner.
- Sign-off's timer counts from the reference register's late arrival on max
  paths and from its early arrival on min paths, for inputs and outputs
  alike. The values follow that rule. The layout tool's own timer takes the
  early arrival for an output's max path, which would make the output setup
  slacks about 0.29 ns worse than sign-off's on the top.

Each file begins with its level, mode and corner role, the reference
register and its early and late arrival, and how the aged derate applies.
The aged derate is a late derate of 1.092 (5% OCV and 4% aging) on every
cell at the slow and typical roles, and on clock-path cells only at the
fast role, so that hold is checked with an aged capture clock. Nets keep
1.05, and the early derates stay at 0.95.

Timing views
------------

Each view is written in a session of its own mode and corner, from the
project's constraints read as sign-off reads them. Its name matches the
constraints that go with it, so ``imc_top_shift_aged_fast.lib`` is read with
``imc_top_shift_aged_fast.sdc``. The typical corner has no aged view, since
the specification ages no typical corner.

A view per mode is needed because the modes time different arcs:

- In the shift modes ``rst_n`` and ``bus_rst_n`` are timed like any other
  input, with hold and removal. The functional modes bound them with
  ``set_max_delay`` and cut their hold. A view written in the union of the
  modes, as the layout flow reads the constraints, therefore had no hold arc
  from either reset.
- The case analysis of ``scan_en`` and ``test_mode`` leaves each arc only
  the paths of its own mode. Apart from the reset arcs, the functional and
  shift views of a level have the same arcs.

The model writer treats the derates of the session in two ways, which we
measured on the top at the slow corner:

- Setup and hold checks and the minimum period carry them. A late cell
  derate of 1.5 moved the setup arc of ``chirp_start`` from -1.823 ns to
  -1.537 ns, and the aged views differ from the fresh ones in these arcs.
- Clock-to-output arcs and the clock tree paths carry none. They were
  identical in the fresh and the aged view, and with a late cell derate of
  1.5. The timer that reads the view applies the derates of its own
  constraints to them, as to any cell.

The driving cell on the ports makes no difference to the model. The top's
constraints set it whatever the session, and a view written without it was
identical byte for byte.

The top's views time the partitions through ``build/imc_chan/views``, the
views with which the top was signed off. Those are written without a mode,
so their checks carry the aged derate of every cell at every corner, and
their clock-to-output arcs take the top's derates like any other cell.

Reports
-------

``aged_timing.txt`` lists the worst setup and hold slack of each mode and
corner from the sign-off run of each level and from the flat timing of the
top (``make flat-timing``, slow and fast only, at sign-off's RC corners). It then
lists the ten worst setup endpoints of ``func_aged`` at the slow corner and
the ten worst hold endpoints at the fast corner of each level, timed with
the hand-off's SPEF, with the fresh slack of the same endpoint beside
each. The trunk reports are the lines of ``make trunk-report`` for each
level. They are copied whatever their outcome, since the miss is part of
the release.

Read-back
---------

``make handoff`` ends with a read-back of the top as the SoC will read it.
A fresh timer session per view reads the kit's technology and cell LEF,
``imc_top.lef``, the top's Liberty view of one mode and corner and the SDC
of the same mode and corner, and links one instance of the abstract with
every pin on a port. It then:

- requires every input to have an input delay and every output an output
  delay, with ``rst_n`` and ``bus_rst_n`` accepted in the functional modes
  through their ``set_max_delay``
- takes the worst setup and hold slack from every input and to every
  output, and compares them with the top's sign-off within 10 ps: the port
  named in each sign-off slack item must match, and no port may be worse
  than sign-off's worst of the whole top

The model writer puts no recovery or removal arcs into a view. It writes
those checks as setup and hold arcs, so the figure of an input is the worst
of both kinds. Sign-off reports only the worst item of each kind, so a
removal item can be compared at its port only where no hold check anywhere
in the top is worse, and likewise for recovery and setup. Otherwise the row
fails as undecided.

``make handoff-readback-bad`` removes the input delays of ``rx0_i[0]`` from
a copy of the ``func`` constraints at the slow corner, and the read-back
stops on that port.

Results on run 14
~~~~~~~~~~~~~~~~~

The layouts are those of run 14. Before the views were written per mode,
44 comparisons passed and 15 failed. Now 49 pass and 10 fail, so
``make handoff`` still fails at its last step.

.. list-table::
   :header-rows: 1

   * - comparison
     - modes and corners
     - one view for all modes
     - a view per mode
   * - ``bus_rst_n`` hold
     - ``shift``, ``shift_aged``, every corner
     - no arc (5 fail)
     - within 0.7 ps (5 pass)
   * - ``rst_n`` removal
     - ``shift``, ``shift_aged``, every corner
     - no arc (5 fail)
     - undecided (5 fail)
   * - ``scan_out[0]`` output setup
     - every mode at slow
     - 12 to 22 ps worse (4 fail)
     - unchanged (4 fail)
   * - ``out1_i[8]`` output setup
     - ``func_aged`` at fast
     - 39 ps better (1 fail)
     - unchanged (1 fail)
   * - every other item and the bounds over all ports
     - every mode and corner
     - 44 pass
     - 44 pass

We traced the remaining misses by timing the same paths once on the final
top layout, with the hand-off's SPEF and the project's constraints, and by
writing test views with changed derates. These one-off sessions are not a
make target. Their slacks equal sign-off's within 0.4 ps.

``rst_n`` removal. In ``shift`` at the slow corner the worst check from
``rst_n`` is the hold check of the first stage of the ``clk`` reset
synchronizer (1.060 ns in the flat session). The worst removal is at
``u_coef_bank.syn_prefetch[0][14]`` (1.361 ns, sign-off 1.362 ns). The
read-back gives 1.055 ns, which is the hold check within 5 ps. Sign-off's
worst hold of the top is 0.363 ns at ``bus_rst_n``, so its report does not
tell the hold slack of ``rst_n``, and the row cannot be decided.

``scan_out[0]`` at slow. The path takes 0.22 ns of top wire, in the clock
tree to ``u_chan0`` and from there to the port, and six cells after the
partition. In ``func`` the read-back
arrival is 6.095 ns against 6.082 ns flat:

.. list-table::
   :header-rows: 1

   * - part
     - read-back
     - flat
     - difference
   * - port driver on ``clk`` (``sg13g2_buf_2``)
     - 0.101 ns
     - 0.095 ns
     - +5.5 ps
   * - clock-to-output arc, derated 1.05
     - 5.994 ns
     - 5.987 ns
     - +7.1 ps

- The view gives the ``clk`` pin the whole capacitance of the clock port's
  net (40.3 fF) as one load. The driver into that load is slower than into
  the routed net.
- The late arc is 9.0 ps (fall) and 10.7 ps (rise) above the flat path at
  the view's own table points, without derates and without load. Its early
  arc matches the flat path within 1 ps. At the read-back's input slew and
  load (0.141 ns and 12.9 fF), interpolation in the table takes back about
  2 ps.
- In the aged modes the reader also derates the whole arc by the late cell
  derate of 1.092. Sign-off derates the top's wire on the path by 1.05, and
  the difference adds about 9 ps (21.5 ps in all in ``func_aged``).

``out1_i[8]`` in ``func_aged`` at fast. The arc folds the clock tree from
``clk`` to ``u_out_align.i_stage[3][24]`` (1.089 ns of cell delay without
derates) into one clock-to-output arc, which the reader derates as a data
cell by 1.05. Sign-off derates the same clock cells by 1.092. That makes the
read-back 45.7 ps shorter, and 6.6 ps of the differences above (as in
``func`` at fast) bring it to 39 ps.

All three are limits of the model writer. It writes delay arcs without the
session's derates and folds clock and data cells and wires into one arc, so
no derate that a reader sets can match sign-off on both parts. It lumps the
clock net into a pin capacitance, and its late arcs stand up to 11 ps above
the path. Neither the mode of a view nor a driving cell on its ports moved
these figures. They are
kept as failing comparisons, and the abstract's port slacks in these cases
are estimates. The copies of the constraints are not the cause: read on the
final layout with sign-off's parasitics, ``imc_top_func_aged_slow.sdc`` gave
sign-off's slack within 0.2 ps at ``scan_out[0]`` and ``s_axi_rresp[0]``.

Open points
-----------

- The GDS files are copies and are not opened again here.
