Run 57: surviving mutants at two lanes
======================================

Sign-off's mutant checks of run 56 passed their bars on the release 7.0 RTL
but left nine survivors, five drawn in ``imc_chan`` and four in
``imc_top``. We took each one, asked whether the top-level testbench can see
it at a port or a bus-readable register, and answered it with a test, a
proof or a written reason. The RTL did not change. Every figure below was
made in the branch's working folder at 2fe98dc with 4 threads, and the
function checks with ``signoff run signoff/imc_chan.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/mut_chan`` and the
same for ``imc_top`` (``mut_top``).

Lane 1's clamp
--------------

Mutant 18 of ``imc_chan`` removes the positive clamp of lane 1's imaginary
update term (``nlms.v`` line 1036, ``over_im`` of ``g_sft[1]``). A term
passes the clamp when it is above 2^18 in half LSB, which needs
``MU * e * s_i / (P + DELTA)`` above 8 in tap units. We ran the model over
every committed case and recorded the shifted term of each tap. With 40 LSB
of noise in the cases ``P`` stays large, and lane 1's largest imaginary
term was 181,533 (``fullscale``, third segment). Lane 0's passed the clamp
four times in the same run, which is why only lane 1's clamp survived.

A top-level case can reach it. The ``fullscale`` case now has a fourth
segment of 160 slots with a tone of 3,000 LSB at the centre of every
positive subband and no noise, so the mirrored subbands hold only the
analysis bank's leakage. With ``MU`` and ``DELTA`` at 0 and adaptation
forced on, 451 imaginary terms of lane 1 lie above the clamp, and the terms
of both lanes pass it in both signs. The model with the clamp removed
changes 66 of the segment's 74 checked outputs, from output 8 on. The
generator now stops unless ``fullscale`` has such a term, and at one lane
(``bench-cases-lanes-bad``) it stops on this and on the taps 4 to 7 check.

In sign-off's rerun the mutant is caught by ``fullscale+skip``:

.. code-block:: text

   ERROR edge 16337: channel 3 of segment 3 slot 8 (rx edge 15314, due 16338): expected 03a0 0c04, got 03a1 0c04
   ERROR edge 16349: channel 3 of segment 3 slot 9 (rx edge 15326, due 16350): expected 06f3 0698, got 06f2 0698

``make bench-clamp-bad`` applies the same change
(``tests/mutants/nlms_lane1_over_im.patch``) to a copy of the canceller and
must see ``fullscale`` fail, which it does with the same first error. The
patch is also the fifth mutant of ``make nlms-mutants``, where the unit test
catches it (``tap im, frame 64 slot 0: got ffffd400, expected 00007fff``).
The new segment also drives the shift to -3 on lane 1 with a nonzero term,
so the top-level cases now reach the left shifts that the design review's
DR-94 found only in the unit test.

Survivors without a port
------------------------

The other eight change nothing that the ports show in a supported sequence.
Six are release 6.0's changes in untouched modules, and the unit runs of run
51 still catch four of them. We applied each by hand to a scratch copy of
the RTL and ran the unit run. The two new ones are proved equal to the RTL
with the project's mutant proofs.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 30 18

   * - survivor
     - change
     - kind
     - what catches it, or why nothing can
     - command
   * - ``imc_chan`` 18
     - lane 1's positive clamp of the imaginary term removed
     - caught
     - ``fullscale+skip``, fourth segment, slot 8
     - ``make bench-clamp-bad``, ``make nlms-mutants``
   * - ``imc_chan`` 13
     - ``u_mem_syn`` read enable high in writes
     - unit run
     - wrapper check, ``port A read and write in one cycle``
     - ``make unit UNIT_RUNS=chan_bypass`` on the copy
   * - ``imc_chan`` 22
     - ``out_valid`` without reset
     - unit run
     - ``chan_reset``, ``out_valid 1 after edge 14197, expected 0``
     - ``make unit UNIT_RUNS=chan_reset`` on the copy
   * - ``imc_chan`` 97
     - ``read_i`` cleared to 4
     - unit run
     - ``sfb_seed_1``, ``rd_addr: got 11, expected 51``
     - ``make unit UNIT_RUNS=sfb_seed_1`` on the copy
   * - ``imc_chan`` 100
     - position 0 never takes a bottom result
     - equivalent
     - no spectrum read has bottom position 0
     - ``make eq-mutant-99``
   * - ``imc_top`` 111
     - ``read_last`` never true
     - unit run
     - ``sfb_seed_1``, ``rd_en: got 1, expected 0``
     - ``make unit UNIT_RUNS=sfb_seed_1`` on the copy
   * - ``imc_top`` 104
     - ``read_branch`` without reset
     - equivalent
     - the clear after every reset loads it first
     - ``make eq-mutant-101``
   * - ``imc_top`` 27
     - ``drain_m`` without reset
     - equivalent
     - ``run`` is low in every reset and clear and loads the count with 0
     - ``make eq-mutant-drain``
   * - ``imc_top`` 98
     - port A's ``MEN`` of ``u_mem_ref`` not held low under ``test_mode``
     - equivalent in function
     - only ``test_mode`` shows it, and leaving test mode clears the memory
     - ``make eq-mutant-test-hold``

``make eq-mutants`` proved all four patches equal in 88 s:

.. code-block:: text

   mutant fft16_bottom_position_0.patch against the RTL: equal
   mutant afb_read_branch_no_reset.patch against the RTL: equal
   mutant fft16_drain_count_no_reset.patch against the RTL: equal
   mutant mem_2p256x32_test_hold_a.patch against the RTL: equal

The drain count is proved in ``fft16_reset_env``, which connects the reset
synchronizer, ``chan_seq`` and ``fft16`` as the partition does. In
``fft16`` alone it differs at ``drain_index[0]``. The test hold is proved on
``mem_2p256x32`` with ``test_mode`` at 0 and the SRAM as a box, and with
``test_mode`` free it differs. Both are new failing cases of
``eq-mutant-bad``. The first try of the test hold ended undecided, on the
equivalence check's rule against pulses on the SRAM's inputs between clock
edges, so the mutant proof now drops that rule when the unit holds an SRAM.
Mutant 98 shows that sign-off's rule for setting aside scan-mode mutants did
not take this one, although it only changes behaviour under ``test_mode``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 56
     - run 57
   * - ``imc_chan`` mutants, all
     - 27 of 30 (1 equivalent, 3 set aside)
     - 28 of 30 (the same)
   * - ``imc_chan`` mutants, control
     - 18 of 20 (4 equivalent, 1 set aside)
     - 18 of 20 (the same)
   * - ``imc_top`` mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - survivors answered by a top-level test, a unit run, a proof
     - 0, 4, 2 (release 6.0's answers)
     - 1, 4, 4
   * - lines and branches, both levels
     - 99.842 / 99.838 % and 99.882 / 99.881 %
     - the same
   * - ``fullscale+skip`` in Verilator, simulated time
     - 128 us
     - 143 us
   * - all 12 runs in Verilator, ``imc_chan`` and ``imc_top``
     - 5.6 and 5.9 s
     - 4.1 and 4.9 s

The draws did not move, since the RTL did not change. The wall times depend
on the load of the machine, and both stay far below the bench's 40 s. Bench
and coverage passed at both levels, and the lock check said N/A because the
branch's folder has no lock folder beside it. Both limits files are equal to
the locked ones (``cmp``).

Other checks
------------

- ``make trace-release``: ``TRACE PASS`` in 52 s. ``fullscale+skip`` now has
  21,379 ``clk`` edges and 219,699 allowed differences, all under its
  existing entries.
- ``make eq-mutant-bad``: all four cases differ, as they must (20 s).
- ``make nlms-mutants``: all five caught. ``nlms-mutants-bad``,
  ``bench-cases-bad``, ``bench-taps-bad`` and ``bench-skip-bad`` behave as
  their failing cases must.
- ``make bench RUN=fullscale+skip`` in the simulator: pass in 6.9 s.
- The unpatched ``chan_bypass``, ``chan_reset`` and ``sfb_seed_1`` pass.

Not run: ``make ci`` as a whole, the other unit runs on the patched copies,
the netlist runs of sign-off and every layout check. Sign-off still counts
the eight survivors without a port, because it judges mutants by the
top-level testbench alone.
