Run 23: clean sign-off of release 2.0
=====================================

``make THREADS=8 signoff`` in a fresh clone of commit aab251a with an empty
``build/`` rebuilt both levels from the frozen RTL and ran ``signoff run`` on
the partition and the top and the project checks. It took 38 minutes. The
DEF of both levels equals, byte for byte, that of the working folder's run
22 flow at the same inputs and thread count.

Every sign-off check passed at both levels except ``record``, which compares
the main figures with ``runs/signoff.csv`` and still held release 1.1's
(``synth_cells`` 35,234 against 41,356, ``die_area_um2`` 1.462e6 against
1.6331e6, and so on). At the top ``levels`` failed only because it reads the
partition's verdict:

.. code-block:: text

   SIGNOFF FAIL imc_chan (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL imc_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The release run 24 recorded the new figures with ``--record``, on these
layouts. The reports are ``23-imc_chan-signoff.txt`` and
``23-imc_top-signoff.txt``, flat timing ``23-flat-timing.txt``.

Project checks
--------------

All passed: scan shift through every chain (3,845 bits in the partition's
four chains and 17,468 in the top's two chains and the partitions', 0 wrong),
the trunk report (0 of 3,244 segments in the partition and 0 of 57 in the
top off the rule), the reset crossings (1,147 asynchronously reset sources,
0 reaching the other clock), flat timing (0.0 ps inside the partitions, worst
across the edge +2.631 ns setup and +0.215 ns hold in ``func_aged``), the
measured figures, the four-state reset simulation, the supply feed list and
the equivalence of the partition's final netlist with the RTL.

Sign-off's own ``rtl`` comparison of the partition leaves 343 of 12,742
compare points (products of the shared multiplier, ``u_hbrot.prod_im`` and
others) to 20,000 random cycles. The project's ``eq-chan-final`` proves the
same netlist equal to the RTL at every compare point.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``imc_chan`` 1.1 (run 17)
     - ``imc_chan`` 2.0
     - ``imc_top`` 1.1 ECO (run 17)
     - ``imc_top`` 2.0
   * - cells after synthesis
     - 41,356
     - 35,234
     - 6,873
     - 6,873
   * - standard cells with scan, before repair (um2)
     - 623,967
     - 538,115
     -
     -
   * - final cell area (um2)
     - 707,248
     - 622,415
     - 227,215
     - 226,297
   * - die (um)
     - 2,959.20 x 551.88
     - 2,844.00 x 514.08
     - 3,176.16 x 2,351.16
     - 3,071.52 x 2,199.96
   * - die area (mm2)
     - 1.633
     - 1.462
     - 7.468
     - 6.757
   * - wire length (m)
     - 2.435
     - 2.149
     - 1.121
     - 1.025
   * - power at the workload (mW)
     - 40.59
     - 39.08
     - 171.94
     - 165.88
   * - setup ``func`` / ``func_aged``, slow (ns)
     - +0.679 / +0.409
     - +0.624 / +0.349
     - +0.896 / +0.581
     - +0.849 / +0.679
   * - hold ``func`` / ``func_aged``, fast (ns)
     - +0.095 / +0.092
     - +0.088 / +0.085
     - +0.148 / +0.139
     - +0.139 / +0.132
   * - setup ``shift`` / ``shift_aged``, slow (ns)
     - +23.535 / +23.324
     - +23.978 / +23.801
     - +23.496 / +23.342
     - +23.729 / +23.571
   * - hold ``shift`` / ``shift_aged``, fast (ns)
     - +0.124 / +0.111
     - +0.125 / +0.116
     - +0.148 / +0.139
     - +0.139 / +0.132
   * - static IR drop, worst rail
     - 0.051%
     - 0.063%
     - 0.165%
     - 0.179%

The top's power counts each partition with its own run's power. The
partition's aged setup slack fell by 60 ps. Its worst path now runs from the
FFT's registered set select (``u_fft16.inv_select``) through the working
set's read multiplexer into the difference register (``diff_re[17]``), the
read and the subtraction that release 2.0 puts into one cycle.

Not run here: the hand-off, which run 24 builds.
