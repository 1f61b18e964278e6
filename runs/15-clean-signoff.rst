Run 15: clean sign-off runs
===========================

Each run is ``make signoff`` in a fresh clone of the commit named, with an
empty ``build/``: both levels from synthesis to GDS, ``signoff run`` on each,
and every project check. Runs 15a and 15b failed and were burned down by
class. Run 15c passed and is the release run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``imc_chan``
     - ``imc_top``
     - project checks
     - time
   * - 15a
     - 09b60f2
     - FAIL (electrical)
     - FAIL (levels)
     - pass
     - 40 min
   * - 15b
     - aae215f
     - PASS
     - FAIL (record)
     - flat timing fails
     - 43 min
   * - 15c
     - 6651150
     - PASS
     - PASS
     - pass
     - 53 min

Run 15a
-------

The partition failed on slew at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fft16.op_a_im[15]$_DFF_P_/D 0.8685 ns (at most 0.8), remap18320/X 0.8642 ns (at most 0.8)

An ``sg13g2_or4_1`` drove 615 um of wire to that flop. The flow read the net
below 0.8 ns for two reasons. The platform's wire estimate gives every via a
tenth of the kit's resistance (2 ohm a cut against 20), and the database
keeps that value for every later extraction. Sign-off's slow corner also has
12% more capacitance than the flow's nominal extraction. The flow now sets
the kit's via resistance again after reading the constraints, repairs slew
and capacitance 15% inside their limits, and gives the repair on extracted
wires a data slew limit of 0.68 ns, since that repair acts only on broken
limits. The top failed only because the partition had.

Two more changes went into the next run. The partition's timing views are
now timed on the parasitics that sign-off pairs with each corner (max RC,
min RC, nominal) from the open extractor, since flat timing had shown the
old views 29 to 92 ps optimistic for hold into the partitions. And with the
new repair, the router wrote 4.2 and 4.8 um of one trunk net at default
width beside a crowded pin (DRT-9919). A new stage after routing finds such
wires, clears the signal wires within 2 um and routes the nets again. In
this layout it rerouted 20 nets in one round and left no wire off the rule.

Run 15b
-------

The partition passed. The top failed only its record check, since the
recorded figures were still those of run 14:

.. code-block:: text

   fail cell_area_um2: 2.2469e+05, recorded as 2.3005e+05 (within 4.6e+03)
   fail setup_slack_ns: 0.69891, recorded as 0.54392 (within 0.147)

Flat timing read 13.2 and 13.7 ps less setup inside the partitions than the
partition's sign-off, in ``func`` and ``func_aged`` at the slow corner, on
the same path from ``u_mem_tap`` into the NLMS taps. The parasitics were the
same. The layout tool's timer gave the SRAM's ``B_DOUT[26]`` 0.1202 ns of
slew where sign-off's timer gives 0.0951 ns, for the same clock slew and
load. The flat sessions now run in OpenSTA, which agrees with the
partition's sign-off to 0.1 ps. The recorded figures were renewed with
``--record`` from run 15b's layouts.

Run 15c
-------

Both levels pass, and every project check passes on the same layouts. The
excerpts are ``15-imc_chan-signoff.txt`` and ``15-imc_top-signoff.txt``.

.. code-block:: text

   SIGNOFF PASS imc_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a fresh clone, and its line is
left out of the excerpts; in the working copy ``signoff lock`` gives LOCK
PASS. The die-area goals hold (1.633 mm2 against
1.65 mm2, 7.468 mm2 against 7.55 mm2), and so do the bench goals (latency
1,024 cycles, gap 12 cycles).

.. list-table::
   :header-rows: 1

   * - project check
     - result
   * - scan shift
     - pass, 4 chains of 1,069 flops in the partition (4,284 bits), 18
       chains at the top (19,215 bits), none wrong
   * - trunk report
     - pass, 0 of 4,056 segments in the partition and 0 of 69 at the top
       off the trunk rule
   * - reset crossing
     - pass, 1,147 asynchronously reset sources, none reaching the other
       clock
   * - flat timing
     - pass, inside the partitions equal to the partition's sign-off (0.0 ps
       in every row), across the edge worst +2.788 ns setup and +0.211 ns
       hold (``func_aged``), ``15-flat-timing.txt``
   * - measured figures
     - partition utilization 0.597, top logic 0.681, channels 41.58, 37.80
       and 41.58 um, clock skew at the registers 0.254 ns (partition) and
       0.093 ns (top), slow corner
   * - four-state reset simulation
     - pass, no unknown control output after reset
   * - supply feed
     - pass, the committed feed points equal those of the layout

Its layouts are the same bytes as those of run 15b, and its flat timing
table is the same.

Reproducibility
---------------

The layouts of the working tree at commit aae215f and of run 15b, built
from a fresh clone of that commit, are the same bytes:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, both builds
   * - ``imc_chan`` ``final.gds``
     - 03f26bee196e5eb6...
   * - ``imc_chan`` ``final.def``
     - identical (``cmp``)
   * - ``imc_top`` ``final.gds``
     - 3409244604143c55...
   * - ``imc_top`` ``final.def``
     - identical (``cmp``)

The GDS is written with zero library and structure dates. Before that, two
streams of one layout differed in about 1,500 bytes.

Trunk report
------------

.. list-table::
   :header-rows: 1

   * - level
     - run 14, off the rule
     - release run, off the rule
     - trunk nets
     - wire on Metal4 and Metal5
     - wire below Metal4 (pin access)
   * - ``imc_chan``
     - 1 (3 um of Metal3 at a buffer pin)
     - 0 of 4,056 segments
     - 296
     - 81.6 mm
     - 0.19 mm
   * - ``imc_top``
     - 10 (the last 15 to 18 um into the partition clock pins)
     - 0 of 69 segments
     - 8
     - 2.8 mm
     - 1.5 um

The partition's segment of run 14 was the router's detour around an
inverter whose input and output were both trunk nets, with a signal wire
and another trunk between them; every trunk cell now keeps two free sites
on each side. The top's ten were on the H-tree's leaf nets, which the flow
took for leaf nets because they drive a hardened block. They now carry the
trunk rule up to the partition's ``clk`` pin. That pin is on Metal5 in the
layout and in the LEF abstract, 1.0 x 0.4 um at mid-height of the east edge,
as wide as the trunk rule's Metal5 wire (0.4 um); the record of run 14 had
named it Metal3. The report lists every
trunk net with its segments and wire length per layer
(``15-trunk-report.txt``).

Timing of the release run
-------------------------

Worst slack in ns of every mode and corner. The levels' figures are
sign-off's. Flat timing (``15-flat-timing.txt``) times the slow and fast
corners only, and its figures are the worst between registers over the
whole chip, inside the partitions and across their edge.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``imc_chan`` setup / hold
     - ``imc_top`` setup / hold
     - flat setup / hold
   * - ``func``
     - slow
     - +0.679 / +0.235
     - +0.946 / +0.422
     - +0.679 / +0.235
   * - ``func``
     - typ
     - +2.583 / +0.178
     - +2.725 / +0.267
     - not timed
   * - ``func``
     - fast
     - +2.847 / +0.095
     - +2.973 / +0.149
     - +4.541 / +0.095
   * - ``func_aged``
     - slow
     - +0.409 / +0.229
     - +0.699 / +0.330
     - +0.409 / +0.229
   * - ``func_aged``
     - typ
     - +2.529 / +0.174
     - +2.696 / +0.225
     - not timed
   * - ``func_aged``
     - fast
     - +2.822 / +0.092
     - +2.973 / +0.141
     - +4.526 / +0.092
   * - ``shift``
     - slow
     - +23.535 / +0.403
     - +23.570 / +0.422
     - +33.329 / +0.403
   * - ``shift``
     - typ
     - +25.167 / +0.235
     - +25.956 / +0.267
     - not timed
   * - ``shift``
     - fast
     - +26.051 / +0.124
     - +27.261 / +0.149
     - +37.191 / +0.124
   * - ``shift_aged``
     - slow
     - +23.324 / +0.372
     - +23.417 / +0.330
     - +33.059 / +0.372
   * - ``shift_aged``
     - typ
     - +25.039 / +0.220
     - +25.862 / +0.225
     - not timed
   * - ``shift_aged``
     - fast
     - +26.027 / +0.111
     - +27.224 / +0.141
     - +37.176 / +0.111

IR drop
-------

Static drop at the sustained workload's power, typical corner. The top is
fed at both ends of every TopMetal2 strap on the die's west and east edges
(``signoff/imc_top.feed.toml``), the partition at its TopMetal1 pins.

.. list-table::
   :header-rows: 1

   * - rail
     - ``imc_chan`` (share 2.0%)
     - ``imc_top`` grid (share 1.0%)
     - sum (limit 3%)
   * - VDD
     - 0.051%
     - 0.165%
     - 0.216%
   * - VSS
     - 0.040%
     - 0.155%
     - 0.195%

