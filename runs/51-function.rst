Run 51: function checks of the release 6.0 RTL
==============================================

Release 6.0 keeps release 5.1's function, with ECO 3 written into the RTL
at 7999715. This run closed the function side of the derivative on branch
commits 5100c92 to 6a9d6e3: the cases regenerated with ECO 3's model, the
testbench reading them from ``tests/cases``, a run that saturates the error
on every channel, the ECO configurations retired and the trace taken
against release 5.1. Every figure below was made in the working folder of
the branch, with 3 or 4 threads but for ``make ci``. No layout was built
beyond the partition's global placement and the planned top's floorplan of
``make ci``.

Sign-off function checks
------------------------

``make function THREADS=3`` at 6a9d6e3 (``signoff run ... --only
lock,design,bench,coverage,mutants`` on ``signoff/imc_chan.toml`` and
``signoff/imc_top.toml``):

.. code-block:: text

   imc_chan  PASS  bench     15 of 15 items passed, 107 s
             PASS  coverage  lines 100 % (1229 of 1229), branches 100 % (587 of 587)
             PASS  mutants   all: 27 of 30 caught (1 others proved equivalent, 2 set aside)
                             control: 19 of 20 caught (5 others proved equivalent)
   imc_top   PASS  bench     16 of 16 items passed, 161 s
             PASS  coverage  lines 100 % (1661 of 1661), branches 100 % (811 of 811)
             PASS  mutants   all: 30 of 30 caught (3 others proved equivalent, 1 set aside)
                             control: 18 of 20 caught (3 set aside)

The lock check said N/A, because the branch's working folder has no lock
folder beside it. The limits files are those of main, unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.1, ECO levels on the patched copy
     - release 6.0, run 51
   * - ``imc_chan`` mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ``imc_top`` mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20 (17 of 20 in ``make ci``)
   * - ``imc_top`` branches
     - 810 of 811
     - 811 of 811
   * - ``imc_chan`` lines and branches
     - 1229 and 587 of 1229 and 587
     - the same
   * - simulation time of the 12 runs in Verilator (``imc_top``)
     - 5.34 s
     - 5.24 s

The first run at 43fa04e, before the testbench change below, gave the same
mutant figures and the top's branches at 810 of 811. The missing branch was
the clear mask of an ``EVENTS`` write without the strobe of byte 0
(``axil_regs.v`` line 300). The ``relock`` run now makes that write and
reads ``RELOCK`` still set. On a copy of the bank that ignores the strobe
the run fails (``read of 018: 0000000c, expected 00000001``).

The two mutants drawn in ECO 3's logic are caught by ``fullscale+skip``,
and each of its two parts catches them alone: 30, ``mul_upd_en &&
!upd_skip`` stuck at 1 in ``sft_upd_en``, and 94, ``acc_done`` stuck at 0
in the load of ``upd_skip``. The top's mutant 101 (``afb.v`` line 86,
``read_branch`` without reset) was set aside by the check's rule in both
runs of ``make function``, but not in ``make ci`` (below), where the
analysis that sets it aside did not finish and it counted as a survivor.
``make eq-mutants`` at 6a9d6e3 still proves it and the partition's mutant
99 of release 5.0 equal to the RTL (``mutant afb_read_branch_no_reset.patch
against the RTL: equal``, and the same for ``fft16_bottom_position_0.patch``,
87 s for both).

``make ci`` (``.ci/run``) ran once on the branch after the merge of main,
at 0a53929. It passed from the cases check to early sign-off of both levels
in about 13.5 minutes, with the planned top's floorplan and its outline
failing cases, and the two function checks ran side by side at 4 cores
each, 8 in all for about 10 minutes. Its function figures equal those above
but for the top's control draw, 17 of 20 with 101 as the third survivor.

Survivors
~~~~~~~~~

The six survivors are the changes that survived at release 5.0 and 5.1, in
unchanged modules. None changes a port of the top (the specification's
mutant section gives the reason for each), so the top-level testbench
cannot catch them, and a unit run answers each. We applied each change by
hand to a scratch copy of the RTL and ran the unit runs on it:

.. list-table::
   :header-rows: 1

   * - drawn in
     - place and change
     - unit runs
     - first error
   * - ``imc_chan`` (13)
     - ``imc_chan.v`` line 532, ``u_mem_syn`` read enable high in writes
     - ``chan_bypass``, ``chan_seed_1`` fail
     - port A read and write in one cycle
   * - ``imc_chan`` (15)
     - ``rst_mux.v`` line 9, bypass select inverted
     - ``chan_reset`` fails
     - ``sts_ready 1 after edge 134, expected 0``
   * - ``imc_chan`` (22)
     - ``chan_odly.v`` line 151, ``out_valid`` without reset
     - ``chan_reset`` fails
     - ``out_valid x after edge 7, expected 0``
   * - ``imc_chan`` (96)
     - ``sfb.v`` line 99, ``read_i`` cleared to 4
     - ``sfb_seed_1``, ``sfb_seed_2`` fail
     - ``rd_addr: got 11, expected 51``
   * - ``imc_top`` (108)
     - ``sfb.v`` line 68, ``read_last`` never true
     - ``sfb_seed_1``, ``sfb_seed_2`` fail
     - ``rd_en: got 1, expected 0``
   * - ``imc_top`` (111)
     - ``axil_regs.v`` line 315, ``read_step1`` without reset
     - ``axil_regs_seed_1``, ``axil_regs_seed_2`` fail
     - 6 errors in each run

Skipped updates
---------------

The ``skip`` case of ``tests/gen_cases.py`` saturates the error of all four
channels in adapting frames. ``make bench-probes`` at 43fa04e:

.. code-block:: text

   fullscale+skip    4.6 s  exit 0  BENCH PASS
   skipped updates by channel: 8 9 9 9, 35 in all (model)
   skipped updates by channel: 8 9 9 9 (RTL)
   run fullscale+skip: 1194 outputs checked, 1533 slots driven, 0 empty, 0 dropped strobes

In the top's sign-off bench at 6a9d6e3 the run took 0.77 s of Verilator's
wall time, the longest run (``mask``) 1.44 s and all twelve 5.24 s, against
the design's 40 s. ``make bench-skip-bad`` loads ``sft_upd_en``
without the skip term and fails on every channel:

.. code-block:: text

   skip            1.5 s  exit 0  BENCH FAIL
   ERROR edge 2679: channel 0 of segment 0 slot 120 (rx edge 1656, due 2680): expected d24a 134a, got d269 1346

Release trace
-------------

``make trace-release`` at 6a9d6e3 against release 5.1 (b08cbdc with the
``rtl/`` part of ``eco/release_5_1.patch``), with no allowed difference:
``TRACE PASS: 12 runs equal at every edge`` in 53 s. The two RTLs are equal
line for line, since ECO 3 went into the RTL unchanged.
``make trace-release-bad`` fails with ``TRACE FAIL: 42 differences in 1
signals``, all on ``out0_valid``.

Unit testbenches and failing cases
----------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make unit``
     - 21 passed, 0 failed. The canceller's skip segment skips 39 updates
       at one lane and 25 at two, 7 and 8 of them in slot 7
   * - ``make bench-probes``
     - 12 runs pass, ``cfg_en`` and ``tap_clr`` checked in 199 frames
   * - ``make bench-window``, ``make fft-schedule``
     - pass
   * - ``make unit-bad``
     - fails as it must, 5 misses of 5
   * - ``memory-turns-bad``, ``memory-stale-bad``, ``bench-probes-bad``
     - pass, each on its own error
   * - ``bench-protocol-bad``
     - 11 of 11 faults caught with their own error
   * - ``bench-cases-bad``, ``bench-skip-bad``
     - fail as they must

ECO include without a patch
---------------------------

With ``ECO_PATCH`` empty every ECO target stops with ``ECO: no patch is
open``. The test change (``make ECO_TEST=1``) was checked as far as the
release 6.0 layouts allow, which do not exist yet:

- ``eco-src`` applies ``eco/test/invert.patch`` exactly.
- ``eco-cones-chan`` gives one endpoint, ``u_nlms.e_valid D``. The top's
  cone comparison, run by hand with release 5.0's partition abstract, gives
  ``u_axil_regs.read_hold[0] D``.
- The stage ``10_spare``, run by hand on release 5.0's routed partition and
  top from run 50, routes both maps with 3 nets on Metal2 and Metal3 and no
  wiring fault. With the endpoint's connection taken out of the map (the
  failing case of ``eco-map-bad`` and ``eco-map-bad-chan``), it stops with
  ``ECO cannot be applied: endpoint u_nlms.e_valid/D has no spare cell in
  its cone`` and the same for ``u_axil_regs.read_hold[0]/D``.

Not run: ``eq-eco-bad``, ``mask-diff-bad`` and ``start-check-bad``, which
need the release 6.0 layouts, and gatesim, which needs the final netlists.
