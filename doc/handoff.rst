Hand-off
========

The SoC places ``imc_top`` as one hard block, and ``imc_top`` places the
partition ``imc_chan`` four times. ``make handoff`` builds the release for
chip integration in ``build/handoff/``, each level from its final layout
(``build/imc_chan/9_final.odb`` and ``build/imc_top/9_final.odb``) and its
own sign-off run. It never reruns a layout stage. A missing layout or
sign-off report stops the target. Nothing in the folder is committed, and a
clean checkout rebuilds it.

Either level can be another layout, chosen by the variables below, such as
the ECO levels of release 5.1, which its Makefile named. Release 6.0 hands
off the release layouts of both levels with the defaults.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF_TOP``
     - ``build/imc_top``
     - folder of the top's layout
   * - ``HANDOFF_TOP_STAGE``
     - ``9_final``
     - stage whose database and DEF are read
   * - ``HANDOFF_TOP_SIGNOFF``
     - ``build/signoff/imc_top/report.json``
     - the top's sign-off report
   * - ``HANDOFF_CHECKS``
     - ``build/checks``
     - project checks of that top, whose flat timing and trunk logs are
       reused while they are newer than both layouts
   * - ``HANDOFF_CHAN``, ``HANDOFF_CHAN_STAGE``, ``HANDOFF_CHAN_SIGNOFF``
     - ``build/imc_chan``, ``9_final``, ``build/signoff/imc_chan/report.json``
     - the same for the partition
   * - ``HANDOFF_CHAN_VIEWS``
     - ``build/imc_chan/views``
     - the partition views that the top is timed with
   * - ``HANDOFF_MASK_CHANGES``
     - empty
     - with 1, ``reports/mask_changes_imc_chan.txt`` and
       ``reports/mask_changes_imc_top.txt`` list the masks that differ from
       the release layouts of each level

Releases 1.1 and 2.1 handed off an ECO top with the release partition below
it: ``HANDOFF_TOP=build/imc_top_eco``, ``HANDOFF_TOP_STAGE=12_eco_final``
(release 1.1) or ``10_spare`` (release 2.1),
``HANDOFF_TOP_SIGNOFF=build/signoff/imc_top_eco/report.json`` and
``HANDOFF_CHECKS=build/checks/eco``. The files kept the names ``imc_top.*``.
Release 2.1's hand-off also held ``reports/mask_changes.txt``, the
layer-by-layer comparison of the release 2.0 top's GDS with the ECO top's,
and its mask set was made of the release 2.0 masks with only the changed
layers replaced. Release 5.1 hands off both ECO levels
(``build/imc_chan_eco`` and ``build/imc_top_eco`` at ``10_spare``), with the
mask list of each against release 5.0. Release 6.0 is a new layout at both
levels and writes no mask list (61 files and the file list, run 53).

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
     - the layout, sign-off run and verdict of each level, then every other
       file with its size, SHA-256, the commit and the make target that
       built it
     - the file list fails if the folder holds a file that no target built

Metal fill and density
----------------------

Both levels are delivered without metal fill. Their GDS holds filler cells
in the standard-cell rows, but no fill shapes on any metal layer, and the
density rules were not checked (sign-off's DRC of each level notes "density
was not checked"). The SoC's metal fill must therefore cover the block's
whole area, and the SoC's density check must include it.

Constraints
-----------

The constraints in ``constraints/`` take their port delays from the mean
clock arrival at the registers, through a procedure of the sign-off
installation that returns a reference register pin. The hand-off copies
must read on their own, also against the abstract, where no register pin
exists. Each copy is therefore written in a session of its own level, mode
and corner role, on the final layout with the hand-off's SPEF of that corner
and propagated clocks. The reference register's arrival is then added
to every port delay, so the copy names ports and clocks only.

The corner role matters for two reasons:

- The clock arrival differs by corner, so one port delay cannot serve every
  corner. On the release 1.1 top the late arrival of ``clk`` at its
  reference register is 2.48 ns at slow and 1.05 ns at fast.
- Sign-off's timer counts from the reference register's late arrival on max
  paths and from its early arrival on min paths, for inputs and outputs
  alike. The values follow that rule. The layout tool's own timer takes the
  early arrival for an output's max path, which made the output setup
  slacks about 0.29 ns worse than sign-off's on the release 1.0 top.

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
measured on the release 1.0 top at the slow corner:

- Setup and hold checks and the minimum period carry them. A late cell
  derate of 1.5 moved the setup arc of ``chirp_start`` from -1.823 ns to
  -1.537 ns, and the aged views differ from the fresh ones in these arcs.
- Clock-to-output arcs and the clock tree paths carry none. They were
  identical in the fresh and the aged view, and with a late cell derate of
  1.5. The timer that reads the view applies the derates of its own
  constraints to them, as to any cell.

On the release 1.0 top, the driving cell on the ports made no difference to
the model. The top's
constraints set it whatever the session, and a view written without it was
identical byte for byte. Nor do the loads and slews set on the ports in the
writing session: with ``set_load 0`` on every output, or an input transition
of 0 or 0.141 ns on the inputs and ``clk``, the view was the same file. A late
cell derate of 1.5 set globally, on every instance or on every library cell
moved the clock-to-output arcs of the top by 2 ps at most.

Writer of the views
~~~~~~~~~~~~~~~~~~~

The views are written by the layout tool. Since its clock-to-output arcs
miss sign-off by more than 10 ps in a few cases (below), we also wrote the
ten views of the release 1.0 top with OpenROAD's ``write_timing_model``. That session
read the final DEF over the kit's technology and cell LEF and the
partition's LEF and Liberty views, the hand-off's SPEF of the corner and
the constraints of the mode as the current views do. Its model differs from
the layout tool's in three ways:

- No arc carries a derate of the session, the checks included, so each aged
  view equals the fresh view of its corner apart from the library name.
- Each output has only the late clock-to-output arc, which a reader also
  takes for min paths. The layout tool writes an early and a late arc.
- Its arcs depend on the output load alone, not on the clock slew.

We read both back on the release 1.0 layouts (run 15c) and held each port
slack against the timed layout (see the read-back below):

.. list-table::
   :header-rows: 1

   * - row
     - timed layout
     - layout tool's view
     - OpenROAD's view
   * - ``scan_out[0]`` output setup, ``func`` at slow
     - 2.6301 ns
     - -12.0 ps
     - -146.4 ps
   * - ``out1_i[8]`` output setup, ``func_aged`` at fast
     - 3.0754 ns
     - +29.9 ps
     - -11.5 ps
   * - ``rst_n`` hold and removal, ``shift`` at slow
     - 1.1519 ns
     - -4.6 ps
     - +99.3 ps
   * - port slacks within 10 ps, all ten views
     - 8,030
     - 7,328
     - 149

OpenROAD's views closed none of the misses and opened misses at almost
every other port, for example 114 ps at the ``rx`` inputs in ``func`` at
slow, where the derates of the paths inside the top are missing. The
layout tool therefore keeps writing the views.

The top's views time the partitions through ``build/imc_chan/views``, the
views with which the top was signed off. Those are written without a mode,
so their checks carry the aged derate of every cell at every corner, and
their clock-to-output arcs take the top's derates like any other cell.

Reports
-------

``aged_timing.txt`` first names the layout and sign-off run of each level.
It lists the worst setup and hold slack of each mode and
corner from the sign-off run of each level and from the flat timing of the
top (``make flat-timing``, slow and fast only, at sign-off's RC corners),
inside the partitions and across their edge, with the verdict of flat
timing on the same layouts. The flat timing and the trunk logs are those of
the project checks of the hand-off's top (``make project-checks``, or the
ECO top's project checks in release 2.1), and are remade with the same
settings only when a layout is newer. A flat timing that fails is carried, as the
trunk report is. It then
lists the ten worst setup endpoints of ``func_aged`` at the slow corner and
the ten worst hold endpoints at the fast corner of each level, timed in
OpenROAD on the final DEF with the hand-off's SPEF, with the fresh slack of
the same endpoint beside each. The layout tool's timer read the
partition's worst SRAM read 13 ps worse than sign-off's, so it times no
path of this report. The trunk reports are the lines of ``make trunk-report`` for each
level, headed by the layout that was read. They are copied whatever their
outcome, since the miss is part of the release.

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
of both kinds. Sign-off reports only the worst item of each kind, so where a
hold check anywhere in the top is worse than the worst removal, its report
gives no figure for the port of that removal (likewise for recovery and
setup). In the shift modes that is the case for ``rst_n``.

For those rows the reference is the port's own slack, timed on the whole
final top (``make handoff-reference``). A session per mode and corner reads
the top's final DEF (``12_eco_final`` for release 1.1) with the partition
views of the top's sign-off, the hand-off's
SPEF of the corner and ``constraints/imc_top.sdc`` with the mode and corner
role set as sign-off sets them. It lists, for every port, the worst slack of
each kind of check (setup, hold, recovery, removal, output setup and output
hold, named from the timer's report of the path). The worst of all kinds on
one side is the figure that the abstract gives. The session runs in
OpenROAD, sign-off's timer, because the layout tool's timer reads the port
budgets of the project's constraints otherwise and timed the top's outputs
up to 0.33 ns worse.

Before a timed figure stands in, the session must give every sign-off item
that names a port of the top, of the same kind at the same port, within
1 ps. A mismatch fails that row and every timed row of its mode and corner.
The 10 ps tolerance and the ports compared are the same as before.

``make handoff-readback-bad`` removes the input delays of ``rx0_i[0]`` from
a copy of the ``func`` constraints at the slow corner, and the read-back
stops on that port. ``make handoff-reference-bad`` times ``func`` at the
slow corner with the min-RC SPEF, and every agreement row of that view
fails. On the ECO layout both fail as they must. The first stops on
``rx0_i[0]``, and the second fails 2 of its 6 rows, which are its two
agreement rows.

Results on the ECO layout (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``make handoff`` on the release 1.0 partition and
the ECO top, compared with the ECO top's sign-off report of run 17
(``HANDOFF_TOP_SIGNOFF=build/signoff/imc_top_eco_rec/report.json``). The
release run's own ``make handoff`` compares with that run's report, the
default. 92 comparisons pass and 3 fail, so ``make handoff`` still fails
at its last step. A second ``make handoff`` redid only the file list, which
it left as it was, and the comparison, which is redone while it fails.

The ECO top's report names a port in 40 slack items, against 46 in release
1.0. Its worst hold path now runs between two coefficient registers of
``u_coef_bank`` inside the top in six views where release 1.0's started at
``chirp_start`` or ``scan_in[14]``, so those items give no port row. The
release 1.0 column is that release's read-back on run 15c's layouts,
against its own sign-off report.

.. list-table::
   :header-rows: 1

   * - comparison
     - modes and corners
     - release 1.0
     - release 1.1 (ECO)
   * - timed layout against each sign-off item that names a port
     - every mode and corner
     - within 0.5 ps (46 pass)
     - within 0.5 ps (40 pass)
   * - ``rst_n`` removal
     - ``shift``, ``shift_aged``, every corner
     - 4.6 to 5.7 ps worse than the timed layout (5 pass)
     - 4.4 to 5.4 ps worse than the timed layout (5 pass)
   * - ``out0_i[11]`` output setup
     - ``func_aged`` at fast
     - 29.7 ps better (1 fail)
     - 29.5 ps better (1 fail)
   * - ``out0_i[11]`` output setup
     - ``func_aged`` at slow
     - 12.8 ps worse (1 fail)
     - 12.9 ps worse (1 fail)
   * - ``scan_out[4]`` output setup
     - ``shift_aged`` at slow
     - 16.5 ps worse (1 fail)
     - 16.2 ps worse (1 fail)
   * - every other item and the bounds over all ports
     - every mode and corner
     - 53 pass
     - 47 pass
   * - total
     -
     - 104 pass, 3 fail
     - 92 pass, 3 fail

The three misses are the same ports, modes and corners as in release 1.0,
and each figure lies within 0.3 ps of release 1.0's. In ``func`` at slow the
same ``out0_i[11]`` arc passes at 9.2 ps (9.3 ps in release 1.0).

Results on the release 5.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the working folder of the release run (run 46) built 62
files and the file list (326 MB) from the partition and top of release 5.0,
with the ``--record`` runs' reports. The read-back gives 88 passes and 3
misses, so ``make handoff`` still fails at its last step:

.. code-block:: text

   mode       corner check         port               reference  from      read-back  result
   func_aged  fast   output_setup  out0_valid            2.3267  sign-off     2.3575  FAIL
   func_aged  slow   output_setup  out0_valid            1.5218  sign-off     1.5079  FAIL
   shift_aged slow   output_setup  scan_out[0]          27.3760  sign-off    27.3628  FAIL

``out0_valid`` reads 30.8 ps worse at fast and 13.9 ps better at slow, and
``scan_out[0]`` 13.2 ps better, the kinds of miss of every release.
``chirp_start``'s input setup, which missed in release 4.0, now passes.
7,375 of the 8,030 port slacks of the abstract lie within 10 ps of the
timed layout. No new attempt was made.

Results on the release 4.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the working folder of the release run (run 39) built 62
files and the file list (324 MB) from the partition and top of release 4.0,
with the release run's reports. The read-back gives 91 passes and 4 misses,
so ``make handoff`` still fails at its last step:

.. code-block:: text

   mode       corner check         port               reference  from      read-back  result
   func       typ    setup         chirp_start           2.1494  sign-off     2.1378  FAIL
   func_aged  fast   output_setup  out0_valid            2.2039  sign-off     2.2383  FAIL
   func_aged  slow   output_setup  out0_valid            1.4096  sign-off     1.3908  FAIL
   shift_aged slow   output_setup  scan_out[14]         26.7730  sign-off    26.7596  FAIL

The misses are the kinds of every release: ``out0_valid`` reads 34.4 ps
worse at fast and 18.8 ps better at slow, ``scan_out[14]`` 13.4 ps better,
and ``chirp_start``'s input setup 11.6 ps better. The output stages of
release 4.0 sit behind clock gates, so the clock insertion that the model
writer folds into ``out0_valid``'s arc now holds a gate as well. 7,409 of the
8,030 port slacks of the abstract lie within 10 ps of the timed layout. No
new attempt was made.

Results on the release 3.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the working folder of the release run (run 33) built 62
files and the file list (326 MB) from the 150 MHz partition and top, with
the release run's reports. The read-back gives 103 passes and 5 misses, so
``make handoff`` still fails at its last step:

.. code-block:: text

   mode       corner check         port               reference  from      read-back  result
   func       fast   setup         chirp_start           2.6178  sign-off     2.6026  FAIL
   func       typ    setup         chirp_start           2.3515  sign-off     2.3353  FAIL
   func_aged  fast   setup         chirp_start           2.5867  sign-off     2.5715  FAIL
   func_aged  fast   output_setup  out0_valid            2.2792  sign-off     2.3062  FAIL
   shift_aged slow   output_setup  scan_out[0]          27.0220  sign-off    27.0068  FAIL

``out0_valid`` at fast reads 27.0 ps worse and ``scan_out[0]`` at slow
15.2 ps better, the two kinds of miss of every release. ``chirp_start``'s
input setup at fast and typical reads 15.2 to 16.2 ps better; it is the
input side of the same cause, the clock insertion of its register in the
top folded into the arc without sign-off's derates. 7,608 of the 8,030 port
slacks of the abstract lie within 10 ps of the timed layout. No new attempt
was made.

Results on the release 2.1 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the working folder of the release run (run 28) built 62
files and the file list (320 MB) from the partition of release 2.0 and the
ECO top, with the release run's reports. Its ``mask_changes.txt`` listed 11
changed layers, Metal1 to TopMetal1 and Via1 to TopVia1, all in the top's
own cell, and no other difference. The read-back gives 96 passes and the
same 3 misses as release 2.0, so ``make handoff`` still fails at its last
step:

.. code-block:: text

   mode       corner check         port               reference  from      read-back  result
   func_aged  fast   output_setup  out0_valid            2.8386  sign-off     2.8736  FAIL
   func_aged  slow   output_setup  out0_valid            1.7735  sign-off     1.7603  FAIL
   shift_aged slow   output_setup  scan_out[0]          27.3370  sign-off    27.3217  FAIL

The fast arc reads 35.0 ps better and the two slow arcs 13.2 and 15.3 ps
worse, against 11.7 and 13.5 ps in release 2.0. No new attempt was made.

Results on the release 2.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the clone of the release run (run 24), at commit
5302caf, built 65 files and the file list (320 MB) from run 23's layouts and
the release run's reports. The timed layout agrees with every sign-off item
that names a port within 1 ps, and the read-back gives 96 passes and 3
misses, so ``make handoff`` still fails at its last step:

.. code-block:: text

   mode       corner check         port               reference  from      read-back  result
   func_aged  fast   output_setup  out0_valid            2.8385  sign-off     2.8735  FAIL
   func_aged  slow   output_setup  out0_valid            1.7727  sign-off     1.7610  FAIL
   shift_aged slow   output_setup  scan_out[0]          27.3580  sign-off    27.3445  FAIL

The ports moved with the new layout (``out0_valid`` in place of
``out0_i[11]``, ``scan_out[0]`` in place of ``scan_out[4]``), but the three
misses are of the same two kinds as before: a clock-to-output arc at fast
that reads 35.0 ps better, and two at slow that read 11.7 and 13.5 ps worse.
7,600 of the 8,030 port slacks of the ten views lie within 10 ps of the
timed layout. No new attempt was made; the causes below still hold.

Cause of the misses
~~~~~~~~~~~~~~~~~~~

The three misses are clock-to-output arcs of the top. We traced the same
kind of arc on the release 1.0 layouts (run 15c) at the ports that run 14's
report named, by timing each path once on the final top with the hand-off's
SPEF and the project's constraints, in a session set up as those of ``make
handoff-reference``. There ``scan_out[0]`` at slow misses by 12.0 ps in
``func`` and 22.1 ps in ``func_aged``, and ``out1_i[8]`` in ``func_aged``
at fast by 29.9 ps.

``scan_out[0]`` at slow. The path takes 0.67 ns of clock tree to
``u_chan0``, the partition's clock-to-output arc and five cells of top logic
to the port. In ``func`` the read-back arrival is 4.986 ns against 4.974 ns
timed flat, a miss of the same size as on run 14's layouts, where two causes
were measured. The view gives the ``clk`` pin the capacitance of the whole
clock port net (39.2 fF) as one load, so the port's driving cell is slower
than into the routed net. The late arc also stood about 10 ps above the
path, while the early arc matched within 1 ps. In the aged modes the reader
derates the whole arc by the late cell derate of 1.092, top wire included,
where sign-off derates that wire by 1.05.

``out1_i[8]`` in ``func_aged`` at fast. The arc holds the clock tree from
``clk`` to ``u_out_align.i_stage[3][24]`` (1.081 ns timed flat), which the
reader derates as a data cell by 1.05. Sign-off derates those clock cells by
1.092. The read-back arrival is 1.405 ns against 1.435 ns, so the read-back
slack is 29.9 ps better.

The misses in both releases follow the same two patterns.
``out0_i[11]`` in ``func_aged`` at fast leaves ``u_out_align`` as
``out1_i[8]`` does and reads better. ``out0_i[11]`` in ``func_aged`` and
``scan_out[4]`` in ``shift_aged``, both at slow, read worse, from the
lumped clock pin, the late arc and the aged derate on top wire.

We made two attempts at these causes on release 1.0. OpenROAD's writer
(above) moved ``out1_i[8]`` to 11.5 ps but ``scan_out[0]`` to 146 ps and
opened misses at nearly every port, so that 11 of the 61 rows of the
abstract passed. In the layout tool's writer, neither the
loads and slews on the ports nor any form of late cell derate in the writing
session changed the clock-to-output arcs by more than 2 ps. All three misses
are therefore limits of the model writer: it writes delay arcs without the
session's derates, folds clock cells, data cells and wire into one arc, and
lumps the clock net into one pin capacitance. No derate that a reader sets
can match sign-off on both parts of such an arc. No new attempt was made on
the ECO layout. The rows are kept as failing comparisons, and the
abstract's port slacks in these cases are estimates.

Apart from the rows above, which are the ports that sign-off's report names,
7,330 of the 8,030 port slacks of the ten views of the ECO top lie within
10 ps of the timed layout (7,328 in release 1.0). Most of the others are in
the aged modes (622 to 652 of about 800 ports a view within 10 ps), for the
derate causes above. These figures are not judged. The ``set_max_delay``
bound of ``rst_n`` and ``bus_rst_n`` in the functional modes ends at a pin
inside the top, which the abstract cannot hold, so at the abstract that
bound reads 0.9 to 2.2 ns better than on the layout.

Open points
-----------

- The GDS files are copies and are not opened again here.

Results on the ECO layouts (release 5.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the ECO layouts of run 49 ``make handoff`` builds 63 files and the file
list (326 MB), the two mask lists among them. Each level differs from
release 5.0 in Metal1, Via1, Metal2, Via2 and Metal3 only. The read-back
passes 88 of 91 comparisons and misses the same three as release 5.0:
output setup of ``out0_valid`` in ``func_aged`` by 30.7 ps (fast) and
13.6 ps (slow), and of ``scan_out[0]`` in ``shift_aged`` by 13.1 ps (slow).
