Run 55: the canceller at two lanes, timing in the RTL
=====================================================

With ``NLMS_LANES`` = 2 the filter sum ``acc <= base - sum of products``
takes five words a cycle against three, and the design review expected it
about 1 ns short at 6.667 ns in ``func_aged``. We synthesized ``nlms`` alone
at two lanes with ``make nlms-timing`` (``constraints/nlms.sdc``: the aged
slow corner, 0.22 ns of uncertainty, 1.0 ns on the unit's control and FFT
inputs, 5.4 ns on the SRAM read data, 1.5 ns on every output) at 96a6cbe and
after the change (07ab9ab), and synthesized and globally placed the
partition in both states (``make THREADS=4 gplace-chan``).

Cause
-----

Synthesis meets 6.667 ns for the lone unit in both states by its estimate
of the layout, because it buys the time with larger cells. To compare the
logic depth we synthesized both versions again at 6.0 and 5.5 ns
(``make nlms-timing NLMS_TIMING_PERIOD=5.5``), where it cannot. At 5.5 ns on
ideal clocks the release 7.0 start had every path of the error turn over
the period, not only the sum:

.. code-block:: text

   endpoint group   worst ns  worst path
   power             -0.924   sq_first -> power[25]
   square            -0.844   sq_index -> square[63]
   term_im           -0.775   mul_k1 -> term_im[23]
   acc_im            -0.586   mul_k1 -> acc_im[33]
   acc_re            -0.576   mul_k2 -> acc_re[34]
   op_b_sum          -0.526   acc_im -> op_b_sum[32]

In the partition the synthesis ended its latest path in the canceller's
squarer (``u_nlms.sq_index[1]`` to ``u_nlms.square[28]``), and at global
placement the operand select (``u_seq.phase[2]`` to ``u_nlms.op_a_sum[20]``,
-0.863 ns) was the canceller's worst. That path spends 2.8 ns on the phase
decode before it reaches the 16-way tap select.

Fix
---

Only the two-lane branches of ``rtl/nlms.v`` changed. At one lane the unit
synthesizes to the same 13,200 cells, 1,390 registers and 179,174.2 um2 as
before.

- The filter sum is kept as a sum word and a carry word. Each cycle compresses
  the two words and the four lane products in three carry-save levels, and
  the error stage adds the two words. The rounding half is part of the start
  value, so that add is the only one in the error stage.
- The normalized error loads a = -r and b = e_im + j e_re with b_sum = 0,
  which gives the same r e with no pre-add of e. e enters without its
  saturation select, because a slot whose error saturates skips its update.
- The operand select's set, tap and kind are decoded a cycle ahead from
  ``phase_next``. An assertion compares them with the direct decode in every
  simulation.
- Each squarer reads a sample register loaded a cycle earlier, so P is
  complete at the end of cycle 11 instead of 10, still before the reciprocal
  reads it in cycle 0.
- ``upd_skip`` takes ``err_sat`` alone, since no tap rounds in the error's
  cycle.

The error budget is unchanged: ne is in the product registers in cycle 7,
and the unit test's error-budget assertion held at both lane counts. The unit test passed at one
and two lanes, and the partition's stream runs ``chan_seed_1`` to
``chan_seed_4`` gave the same outputs as 96a6cbe, word for word.

Results
-------

.. list-table:: ``nlms`` alone at two lanes, ``func_aged`` slow corner
   :header-rows: 1

   * - figure
     - 96a6cbe
     - 07ab9ab
   * - cells / registers
     - 24,440 / 2,062
     - 24,623 / 2,205
   * - area
     - 312,371.5 um2
     - 321,075.2 um2
   * - 6.667 ns, synthesis's estimate of the layout
     - met by 0.04 ns, latest path ``sft_wzero`` to ``upd_skip``
     - met by 0.06 ns, latest path ``op_b_im`` to ``mul_k2``
   * - 5.5 ns, ideal clocks: filter sum (``acc_re``, ``acc_im``)
     - -0.576, -0.586 ns
     - +0.256, +0.315 ns
   * - 5.5 ns: error turn (``op_b_sum``), terms (``term_re``, ``term_im``)
     - -0.526, -0.614, -0.775 ns
     - -0.073, -0.387, -0.402 ns
   * - 5.5 ns: squares, power, reciprocal input (``u_recip.q``)
     - -0.844, -0.924, -0.720 ns
     - -0.727, -0.627, -0.360 ns
   * - 5.5 ns: lane multipliers (``mul_k1`` to ``mul_k3``)
     - -0.918 to -1.002 ns
     - -0.667 to -0.696 ns

The 143 new registers are the two carry words (72), the squarers' samples
(64), the operand pick (5) and the delayed square valid and first flags (2).

.. list-table:: Partition ``imc_chan`` at two lanes
   :header-rows: 1

   * - figure
     - 96a6cbe
     - 07ab9ab
   * - synthesis: cells / registers
     - 47,949 / 4,961
     - 48,844 / 5,104
   * - synthesis: area
     - 989,280.7 um2
     - 1,005,319.8 um2
   * - synthesis: estimate at 6.667 ns, latest path
     - +0.03 ns, ``u_nlms.sq_index[1]`` to ``u_nlms.square[28]``
     - +0.12 ns, ``u_hbrot.factor_diff[5]`` to ``u_hbrot.prod_re[28]``
   * - global placement, ideal clocks, before repair: canceller's worst
     - -0.863 ns, ``u_seq.phase[2]`` to ``u_nlms.op_a_sum[20]``
     - -0.813 ns, into ``u_nlms.sat``
   * - the same, whole partition
     - -0.937 ns, ``u_fft16.s1_inv`` to ``u_fft16.diff_im[19]``
     - -1.908 ns, ``u_fft16.s1_inv`` to ``u_fft16.diff_re[17]``

What was not checked
--------------------

- The placed figures are those of global placement before any repair, on
  the floorplan of 96a6cbe. Their worst paths run through unbuffered nets of
  high fanout (in a trial of the change one gate on the error's saturation
  select drove a 1.1 ns slew and cost 1.8 ns), and the FFT's worst moved by 1 ns between the two runs with no
  change to the FFT, so they do not rank the canceller's paths. The
  partition was not placed, repaired or routed past global placement.
- The lane multipliers are now the unit's deepest paths, as at one lane,
  and the squarer pair is as deep as a multiplier. Neither was restructured.
