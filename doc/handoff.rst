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
     - ``LEVEL_ROLE.lib`` fresh at slow, typical and fast, and
       ``LEVEL_ROLE_aged.lib`` at slow and fast
     - timing model of the routed level, one corner a session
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

The views are written from the flow's union of the modes (``scan_en`` and
``test_mode`` free), so that both the functional and the scan arcs are in
the model. The ports have no driving cell, which would otherwise count in
every arc. Each corner is written in a session of its own, since a session
with several corners gives the fast view the slow clock-to-output.

- The fresh views at slow, typical and fast carry the 5% OCV derates.
- The aged views carry the aging where the specification places it: every
  cell at the slow corner, and the clock-path cells at the fast corner. Both
  change the arcs (clock-to-output, and the setup and hold checks through
  the clock latency). The specification ages no typical corner, so the fresh
  typical view serves there.

The top's views time the partitions through ``build/imc_chan/views``, the
views with which the top was signed off. Those are written without a mode,
so they carry the aged derate of every cell at every corner. Paths through
a partition are therefore aged in the top's fresh views as well.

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
A fresh timer session per mode and corner reads the kit's technology and
cell LEF, ``imc_top.lef``, the top's Liberty (the aged view for the aged
modes) and the mode's SDC, and links one instance of the abstract with
every pin on a port. It then:

- requires every input to have an input delay and every output an output
  delay, with ``rst_n`` and ``bus_rst_n`` accepted in the functional modes
  through their ``set_max_delay``
- takes the worst setup and hold slack from every input and to every
  output, and compares them with the top's sign-off within 10 ps: the port
  named in each sign-off slack item must match, and no port may be worse
  than sign-off's worst of the whole top

``make handoff-readback-bad`` removes the input delays of ``rx0_i[0]`` from
a copy of the ``func`` constraints at the slow corner, and the read-back
stops on that port.

On the layouts of run 14, 44 comparisons pass and 15 fail, so
``make handoff`` fails at its last step:

.. list-table::
   :header-rows: 1

   * - miss
     - modes and corners
     - cause
   * - ``scan_out[0]`` output setup 12 to 22 ps worse than sign-off
     - ``func``, ``func_aged``, ``shift``, ``shift_aged`` at slow
     - the abstract's clock-to-output arc through the partition view differs
       from the flat path by that much
   * - ``out1_i[8]`` output setup 39 ps better than sign-off
     - ``func_aged`` at fast
     - the fast aged view ages the clock cells only, and its arcs fold the
       clock path into the data path
   * - no hold or removal arc from ``rst_n`` and ``bus_rst_n``
     - ``shift`` and ``shift_aged`` at every corner
     - the views are written in the union of the modes, in which the resets
       have ``set_false_path -hold``, so the arcs that the shift modes check
       are missing

The first two are errors of the abstract itself, and the third needs a
view per mode. Until they are closed, the abstract's port slacks in those
cases are estimates. The copies of the constraints are not the cause: read
on the final layout with sign-off's parasitics, ``imc_top_func_aged_slow.sdc``
gave sign-off's slack within 0.2 ps at ``scan_out[0]`` and
``s_axi_rresp[0]``.

Open points
-----------

- The GDS files are copies and are not opened again here.
