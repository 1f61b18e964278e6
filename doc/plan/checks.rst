Project checks
--------------

The sign-off command judges function, timing, layout and the decks of each
level. A few targets of the specification fall outside it, and we cover them
with checks of our own. Each is a make target of the checks include, ends
with a non-zero exit when it fails or cannot run, and has a second target
that runs it on a broken copy of its input, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - target
     - what it measures
     - limit
     - failing case
   * - ``eq-chan``
     - the netlist of the globally placed partition against its RTL
     - equivalence proved (exit 0) within 600 s
     - one NAND gate turned into a NOR gate (``eq-chan-bad``)
   * - ``register-names``
     - register instances of both synthesized netlists against their RTL
       names, and every name of a module against all its other objects
     - no tag left, no name for two objects
     - a tag put back on one register (``register-names-tag``), a wire
       declared under a register's name (``register-names-clash``)
   * - ``floorplan-check``
     - the placed partition against the floorplan, scan and spare-cell rules
       (``floorplan-check-top`` for the placed top, ``floorplan-plan`` for
       the top's floorplan stage in CI)
     - every rule of the floorplan check below
     - one broken copy of a layout for each rule, all run by
       ``floorplan-bad``
   * - ``scan-shift``
     - a pattern shifted through every chain of both levels and unloaded
     - every unloaded bit as loaded, no X
     - one scan data pin of the partition tied low (``scan-shift-bad``)
   * - ``trunk-report``
     - every clock trunk segment off Metal4 and Metal5, or narrower or closer
       than double the layer's default
     - zero segments
     - the trunk rule taken off the clock net (``trunk-report-bad``)
   * - ``reset-crossing``
     - registers with a live asynchronous reset whose output reaches a
       register of the other clock through logic
     - none
     - the run bit of the control register cleared on its asynchronous pin
       (``reset-crossing-bad``)
   * - ``flat-timing``
     - setup and hold of the whole chip, both netlists with their parasitics
       at sign-off's RC corners, in every mode at the slow and fast corners
     - inside a partition within 10 ps of the partition's sign-off, then no
       negative slack from a register to any timing check across the
       partition edge, and the crossing margins at least the SoC's skew
       allowance (0.270 ns late, 0.234 ns early), clock-gate enables included
     - the slow corner timed with the partitions' min-RC parasitics
       (``flat-timing-bad``), a crossing margin lowered to 0.200 ns
       (``flat-crossing-bad``), and a clock gate's enable path slowed in a
       copy of the constraints (``flat-gate-bad``)
   * - ``gated-clocks``
     - leaf wire, extent and clock skew of each clock gate's group in the
       top's coefficient store, at the slow and fast corners
     - a measurement, with no limit. It fails when the stage cannot be read
       or no gate clocks a register
     - a stage never written, and a unit without clock gates
       (``gated-clocks-bad``)
   * - ``measure``
     - outline, utilization, channel widths, clock insertion and skew
     - channels at most 60 um
     - the second partition moved 25 um south (``measure-bad``)
   * - ``power-feed-check``
     - the top's feed points for IR drop against its final layout
     - equal to the committed ones
     - the first TopMetal2 strap taken out (``power-feed-check-bad``)
   * - ``power-breakdown``
     - sign-off's power of each level by unit and class
     - every sign-off group and the total within 0.01 mW of the report
     - the partition's instance table cut after 60,000 rows, and the power
       of one SRAM doubled (``power-breakdown-bad``)
   * - ``fft-schedule``
     - the FFT engine's butterfly order against the frame schedule
     - every read finds the result it needs, one use of the shared
       multiplier a cycle, the energy unit's bins in phases 71 to 78
     - every stage in index order (``fft-schedule-bad``)

Release 2.1's ECO top had four more checks of its own, which ``make
signoff`` ran with the others: the start check of the rebuilt release 2.0
top's GDS against the released one's fingerprint, the mask comparison of the
two tops, the equivalence of the ECO netlist with the patched synthesis, and
the ECO stage's check of the map against the cone endpoints. Its patched
copy also ran the unit testbenches, the testbench with the RTL probes, the
sign-off function checks and early sign-off in ``make ci``. These targets
stay in the ECO include for the next change and fail while no patch is open
(the specification's ECO section). ``make ECO_TEST=1`` opens a test change
for them, so that their failing cases can still be run.

Four more targets run testbenches in the simulator or check their cases,
outside the sign-off command, and all are part of ``make ci``:

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - target
     - what it runs
     - limit
     - failing case
   * - ``unit``
     - the runs of the unit testbenches below
     - every run exits 0 and ends with ``BENCH PASS``
     - a changed expected output, the memory's port collision and a missing
       file list (``unit-bad``)
   * - ``bench-window``
     - the decision window testbench on both ``bus_clk`` phases of the grid
     - ``STATUS.ADAPT`` of every frame as the bench's decision model gives it
     - the model's sample edges one edge late and one edge early
       (``bench-window-bad``)
   * - ``bench-probes``
     - the twelve testbench runs with ``RTL_PROBES``, which adds the checks
       of ``cfg_en`` and ``tap_clr`` on the top's own nets at the partition
       ports (199 frames in the ``chirp`` run), counts the canceller's
       skipped updates in the ``skip`` run and the nonzero writes of taps 4
       to 7 in the ``workload`` run
     - every run ends with ``BENCH PASS`` and the probes report frames
     - ``tap_clr`` of ``frame_ctrl`` left open (``bench-probes-bad``), port
       B's write word of ``u_mem_tap`` tied to zero (``bench-taps-bad``)
   * - ``bench-cases``
     - the committed cases in ``tests/cases`` against those that
       ``tests/gen_cases.py`` writes from the current model
     - equal, file by file, and taps 4 to 7 written nonzero on every
       channel of the ``workload`` case
     - one expected output of the ``skip`` case changed
       (``bench-cases-bad``), the model at one lane
       (``bench-cases-lanes-bad``)

The protocol checks of the partition (below) run inside every simulation
that contains ``imc_chan``, so they have no target of their own. Their
failing case, ``bench-protocol-bad``, is part of ``make ci`` as well.

The cases are written with the model at two lanes. For every case the
generator counts the tap words that the model writes back in frames that
adapt or clear, and prints the fewest nonzero writes of one of taps 4 to 7
on each channel. These counts go into header words 12 to 15. The generator
stops unless the ``workload`` case has them on every channel, and the
``workload`` run fails on a zero count. With ``RTL_PROBES`` the run also
counts the nonzero words on port B of each partition's ``u_mem_tap`` at
addresses 8k + 4 to 8k + 7 and fails on a tap that is never written
nonzero. The two counts are printed side by side but not compared, because
the model runs five blocks past the last slot:

.. list-table::
   :header-rows: 1

   * - channel
     - fewest nonzero writes of taps 4 to 7, model
     - nonzero writes of taps 4, 5, 6 and 7, RTL
   * - 0
     - 763
     - 757, 749, 736, 731
   * - 1
     - 767
     - 758, 750, 743, 735
   * - 2
     - 766
     - 759, 751, 744, 734
   * - 3
     - 766
     - 755, 749, 740, 734

Every case has them on every channel, since the noise of the cases alone
moves the taps. With the model at one lane (``bench-cases-lanes-bad``) the
generator stops on the ``workload`` case, and with port B's write word tied
to zero (``bench-taps-bad``) the ``workload`` run reports all 16 taps of the
four channels.

Unit testbenches
~~~~~~~~~~~~~~~~

Each unit testbench drives one unit or the partition on its own and prints
``BENCH PASS`` as its last line only when every check passed. ``make unit``
runs them all, prints one line for each run, lists the runs that failed as
misses and ends with the counts. A run that does not build or start counts
as failed. The partition's stream runs take their vectors from the
reference model, which ``make unit`` writes into ``build/unit/vectors``.

.. list-table::
   :header-rows: 1

   * - run
     - testbench
     - stimulus
     - result
   * - ``memory``
     - ``mem_2p256x32``
     - writes and reads on both ports, the clear
     - pass
   * - ``memory_1p_lower``, ``memory_1p_upper``
     - ``mem_1p256x32``
     - both requesters taking turns, a read held across the other
       requester's write, the idle pins, ``test_mode``, the clear of the
       lower or the upper half, a write after the clear
     - pass
   * - ``nlms_1_lane``, ``nlms_2_lanes``
     - ``nlms``
     - 42 frames in three locks (canceller section), one and two MAC lanes
     - pass, 1,764 and 3,108 checks
   * - ``axil_regs_seed_1``, ``axil_regs_seed_2``
     - ``axil_regs`` with ``frame_ctrl`` and ``coef_bank``
     - random accesses, seeds 1 and 2
     - pass
   * - ``frame_ctrl_seed_1``, ``frame_ctrl_seed_2``
     - ``frame_ctrl`` with ``coef_bank``
     - random strobes, seeds 1 and 2
     - pass
   * - ``chan_bypass``
     - ``imc_chan``
     - 160 slots, canceller off
     - pass, bit-exact
   * - ``chan_seed_1`` to ``chan_seed_4``
     - ``imc_chan``
     - 160 slots, canceller on, adapting and tap-clear frames
     - pass, bit-exact
   * - ``chan_branch_sum``
     - ``imc_chan``
     - coefficients at the branch sum limit of 46,300
     - pass, bit-exact
   * - ``chan_protocol``
     - ``imc_chan``
     - the top's strobes and per-frame controls for three frames after the
       lock, with no fault (protocol checks below)
     - no error, three energies
   * - ``chan_reset``
     - ``imc_chan``
     - 13 partition resets, in each edge of a slot and during the clear
     - pass
   * - ``hbrot_seed_1``, ``hbrot_seed_2``
     - ``hbrot``
     - 4,000 random requests: forward and inverse rotations, FFT twiddle
       products and the inverse output's priority
     - pass
   * - ``sfb_seed_1``, ``sfb_seed_2``
     - ``sfb``
     - history reads by phase from the first frame after a start, terms,
       coefficients and output rounding
     - pass

All 21 runs pass on the RTL of release 5.0 (``make unit``), so no unit run
is a miss. The whole target takes about 3 s. Before the target existed the partition's
stream testbench passed with its vector files missing, because unknown
expected words matched the unknown outputs that they caused. It now fails
when any vector file is short or missing.

In the failing case the changed output word of ``chan_wrong_output`` fails
its run with one error at slot 99, ``memory_collision`` exits 1 on
the wrapper's assertion although its last line is ``BENCH PASS``,
``memory_1p_turns`` and ``memory_1p_stale`` exit 1 on the single-port
wrapper's two-operation and written-since-clear checks, and the missing file
list stops the simulator. The target lists all five as misses
and fails.

Decision windows
~~~~~~~~~~~~~~~~

The boundary decision at edge B takes ``CH_MASK`` at B - 3, ``THR_ON`` and
``THR_OFF`` at B - 1 and ``CTRL.ADAPT_MODE`` at B (the interface's edge
table). The ``mask`` run of the top's testbench tests only the edges of the
mask's window. The decision window testbench
(``tests/bench/decision_window_tb.sv``) writes each of these registers
exactly at the last edge that counts for B and at the first that does not,
with a channel mask set, and reads ``STATUS.ADAPT`` in every frame.

Only channel 3 carries a signal, a tone at -fs/4 of 8,000 LSB, whose block
energy the reference model puts at 2,104,394 in the third block after lock
and about 3.8e6 to 4.0e6 from then on. The other channels are silent and
report 0. The counted sum is therefore 0 or above 2,000,000, and the
thresholds are 16,384, 65,536 or 0xFFFFFFFF, so the bench's model of
the decision needs no energies: it takes the mask, thresholds and mode of
each boundary from the edges at which the writes were performed and applies
the hysteresis and the mode. Channel 3 is left out of the sum in frames 2
and 3, while its energy builds up.

A ``bus_clk`` edge falls on every other ``clk`` edge, so one grid phase
reaches only half of the window edges. The ``bus`` run locks the grid on an
odd edge, which puts B on a ``bus_clk`` edge, and the ``between`` run on an
even one. Every case has its own boundary, three frames after the last, and
sets its registers in the frame before.

.. list-table::
   :header-rows: 1

   * - run
     - write at
     - counts for B
   * - ``bus``
     - ``CTRL`` at B - 2, and at B twice (mode 1 to 0 and 0 to 3)
     - B - 2 only
   * - ``bus``
     - ``THR_ON`` at B - 2, ``THR_OFF`` at B
     - B - 2 only
   * - ``bus``
     - ``CH_MASK`` at B - 4 and B - 2
     - B - 4 only
   * - ``bus``
     - ``CH_MASK`` at B - 6, then ``CTRL`` at B - 2 after its response
     - both
   * - ``bus``
     - ``CH_MASK`` at B - 4, then ``CTRL`` at B after its response
     - the mask only
   * - ``bus``
     - ``CTRL`` at B - 2, then ``CH_MASK`` at B + 2 (the order of DR-26)
     - the mode only
   * - ``between``
     - ``CTRL`` at B - 1 twice (mode 2 to 0 and 1 to 3), and at B + 1
     - B - 1 only
   * - ``between``
     - ``THR_OFF`` at B - 3, ``THR_ON`` at B - 1
     - B - 3 only
   * - ``between``
     - ``CH_MASK`` at B - 5 and B - 3
     - B - 5 only
   * - ``between``
     - ``CH_MASK`` at B - 5, then ``CTRL`` at B - 1 after its response
     - both
   * - ``between``
     - ``CTRL`` at B - 3, then ``CH_MASK`` at B + 1
     - the mode only

Each case is chosen so that the flag of B differs between a write that
counts and one that does not. The bench also checks that every write is
performed exactly at the edge it aims at, that a second write sent as soon
as the first one's response is seen is performed four ``clk`` edges after
it, and that ``LOCKED`` and ``READY`` stay set. Both runs pass in the
simulator and in Verilator, 38 frames each. The testbench is an extra bench
of the top's sign-off configuration, so the sign-off coverage and mutant
checks run it too. The sign-off bench check runs only the design's own
testbench. ``CTRL.CANC_EN`` and ``MU`` are not tested at their window edges.

In the failing case the model samples every register one edge late, or one
edge early. The late model fails the ``bus`` run on both ``CTRL`` writes at
B and on the pair with ``CTRL`` at B, and the ``between`` run on ``THR_ON``
at B - 1 and ``CH_MASK`` at B - 3. The early model fails the ``bus`` run on
``THR_ON`` at B - 2, ``CH_MASK`` at B - 4 and the same pair, and the
``between`` run on both ``CTRL`` writes at B - 1. Every window edge is
therefore caught by one of the two.

Partition protocol
~~~~~~~~~~~~~~~~~~

The partition relies on the top's frame and sample protocol in its clock
gates, its held inputs and the turns of its single-port memories. The rules
are given in the interface document (section Port protocol), and each one is
an immediate assertion at the end of ``imc_chan``. The checks use the ports
and the sequencer's ``run``, ``phase`` and ``hold``, and add no logic to the
netlist (their two registers drive nothing that synthesis keeps). Like the
SRAM wrappers' checks they start after the first reset and are active while
``rst_n`` is high and ``test_mode`` is low, except the ``test_mode`` check,
which is active at every edge after the first reset. The per-frame controls
are compared with the frame registers by case equality, so a control that
stays unknown for a whole frame (``adapt`` when the detector's energies are
unknown) counts as held, and one that turns unknown inside a frame counts as
a change. Every simulation that contains the partition runs the checks: the
twelve testbench runs, the reset X-check, the decision window testbench, the
partition's unit runs and sign-off's bench, coverage and mutant runs.

The protocol testbench (``tests/unit/chan/chan_protocol_tb.sv``) drives one
partition as ``frame_ctrl`` does. The reset is released at edge 6, the grid
locks at edge c0 = 200, a sample and ``smp_acc`` follow every 12 edges, and
new per-frame controls are loaded at every frame boundary. Its plusarg
``+fault`` breaks one rule at one edge, and the run stops after that edge,
before the fault reaches the units. With no fault the run is ``chan_protocol``
of ``make unit``. ``make bench-protocol-bad`` runs every fault and passes only
if each run fails with its own error, once, and with no other error of the
protocol checks:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - fault
     - edge
     - error
   * - ``frm_start_alone``
     - 202, the lock, ``smp_acc`` left low
     - ``frm_start without smp_acc``
   * - ``smp_zero_alone``
     - 243, end of phase 40
     - ``smp_zero without smp_acc``
   * - ``strobe_with_clr``
     - 214, end of phase 11, with ``smp_acc``
     - ``sample strobe together with clr``
   * - ``frm_start_in_clear``
     - 100, with ``smp_acc``
     - ``frm_start while the partition clears``
   * - ``frm_start_off_grid``
     - 214, end of phase 11, with ``smp_acc``
     - ``frm_start at the end of phase 11``
   * - ``smp_acc_off_grid``
     - 208, end of phase 5
     - ``smp_acc at the end of phase 5, off the slot grid``
   * - ``smp_acc_missing``
     - 214, end of phase 11
     - ``no smp_acc at the end of phase 11``
   * - ``smp_acc_before_lock``
     - 178, sample count already restarted
     - ``smp_acc without frm_start while the partition does not run``
   * - ``control_change``
     - 243, ``cfg_mu`` one higher
     - ``per-frame controls changed, seen at the end of phase 40``
   * - ``test_mode_change``
     - 243, ``test_mode`` rises with ``rst_n`` high
     - ``test_mode changed while rst_n is high``
   * - ``scan_en_alone``
     - 243, one cycle
     - ``scan_en without test_mode``

The target also fails when a check stays silent. With the ``smp_zero`` check
replaced by ``assert (1)``, it reported 10 of 11 faults caught and named
``smp_zero_alone``.

Release 4.0 is the protocol's reference, since the top is unchanged, so we
ran the checks on its RTL (commit fc3ff16, exported with ``git archive``)
with the assertion section added:

.. list-table::
   :header-rows: 1

   * - run
     - result on release 4.0 with the checks
   * - ``make bench``, the twelve runs
     - all ``BENCH PASS``, no error, 38 s
   * - ``make unit``, 17 runs
     - all pass, no error, 4 s
   * - ``make reset-xcheck``
     - ``XCHECK PASS``, no error
   * - ``make bench-window``
     - both runs pass, no error
   * - protocol testbench, no fault and the eleven faults
     - no error, then exactly one error in each fault's run, its own
   * - sign-off's design, bench, coverage and mutant checks
       (``--only design,bench,coverage,mutants``)
     - all pass (128 s), the same as without the checks: lines 100%
       (1,145 of 1,145 against 1,137 of 1,137), branches 100% (542 of 542
       against 538 of 538), mutants 28 of 30 and 18 of 20 with the same
       draw, verdicts and survivors
   * - ``make synth-chan``
     - the netlist equals the release's line for line, 35,624 cells and
       3,814 registers

The lock check was left out there, because the export has no lock folder
beside it.

On the release 5.0 RTL of commit 18acfce with the checks added, whose units
still run release 4.0's port tables on the single-port memories, the
protocol checks report no error in the twelve testbench runs, the reset
X-check, the decision window runs or ``chan_protocol``, and
``bench-protocol-bad`` catches all 11 faults. The runs themselves fail on the
single-port wrapper's check (two operations in one cycle), and the
partition's stream runs do not build, because their file list does not name
the single-port wrapper.

Random start state
~~~~~~~~~~~~~~~~~~

Flops without a reset power up at any value. The testbench starts them at
unknown, and a four-state ``if`` takes an unknown condition as false, so a
run from unknown can pass where a real start value would not. ``make
unreset-start`` therefore runs the testbench with a second top that gives
every flop without a reset a drawn value at time 0. Each partition draws its
own flops again whenever its synchronized reset falls, so the resets in
mid-frame start from drawn values too. The reset synchronizer stages are drawn
at time 0 only, because a stage drawn high inside a reset would end that
reset early.

The flops are read from both synthesized netlists: every flop whose
``RESET_B`` is tied high (``scripts/unreset_start.py``, which also writes the
second top). The list therefore follows the RTL, and a register that loses its
reset joins it at the next run. On the release 5.0 RTL the list holds:

.. list-table::
   :header-rows: 1
   :widths: 14 44 10 32

   * - unit
     - registers
     - flops
     - reset
   * - ``u_seq``
     - ``g_held[0..3].addr``, ``g_held[0..3].data``, the held samples of
       ``u_mem_ana``
     - 160
     - none
   * - ``u_afb``
     - ``sample_q``
     - 32
     - none
   * - ``u_sfb``
     - ``sample_q``
     - 32
     - none
   * - ``u_fft16``
     - working set ``g_work[*].fwd_re_q``, ``fwd_im_q``, ``inv_re_q``,
       ``inv_im_q`` (1,280); ``sum_*``, ``diff_*``, ``sum2_*``, ``trivial_*``,
       ``drain_*`` (210); ``g_error_buffer[*].error_i_q``, ``error_q_q``
       (128); ``spectrum_d_*``, ``spectrum_r_*`` (64); ``s2_quarter``,
       ``s2_trivial``, ``s3_trivial``
     - 1,685
     - none
   * - ``u_hbrot``
     - ``prod_re``, ``prod_im``, ``prod_sum``
     - 114
     - none
   * - ``u_nrg``
     - ``tap_re``, ``tap_im``, ``square_re``, ``square_im``
     - 96
     - none
   * - ``u_rst_sync``
     - ``stage``
     - 2
     - none
   * - partition
     -
     - 2,121 of 4,288
     -
   * - ``u_coef_bank``
     - ``g_coef[*].g_byte[*].value``
     - 768
     - synchronous, ``bus_rst_n``
   * - ``u_axil_regs``
     - ``ctrl_run_q``, ``canc_en``, ``chirp_clr``, ``adapt_mode``, ``mu``,
       ``ch_mask``, ``g_delta[*].value``, ``g_thr[*].value_on``,
       ``value_off``, ``event_clear_toggle``, ``event_clear_mask``,
       ``bus_live``
     - 99
     - synchronous, ``bus_rst_n``
   * - ``u_frame_ctrl``
     - ``drop_count``, ``empty_count``, ``chirp_count``, ``relock_count``,
       ``events``, ``clearing``, ``locked``, ``ready``, ``clk_live``
     - 64
     - synchronous, ``rst_n``
   * - ``u_ifd``
     - ``adapt``
     - 1
     - synchronous, ``rst_n``
   * - ``u_rst_sync_clk``, ``u_rst_sync_bus``
     - ``stage``
     - 4
     - none
   * - top
     -
     - 936 of 2,082
     -

Synthesis maps the inverse working set, the spectrum registers and
``u_nrg``'s tap registers with a synchronous clear, which is the zero that
their data inputs take outside a load. No reset reaches them. The
canceller's holding registers of ``u_mem_ref`` and ``u_mem_tap`` reset on
their asynchronous pins and are not in the list.

Three runs of the testbench are repeated with five seeds each: the sustained
workload and the two runs that assert ``rst_n`` in the middle of a frame and
then run the stream again. In ``reset_clk`` the four resets in traffic fall
in phases 71 to 74 of partition 0's frame and the ``test_mode`` reset in
phase 80, and in ``reset_both`` in phases 73 and 75. Each of them therefore
comes while ``g_held[3]`` holds a sample that is due in phase 85. The pins are
compared with the model as in every run of the testbench. On the release 5.0
RTL (commit e8ad8fd) every run passes, and the 15 runs take 44 s:

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - result in each
   * - ``workload``
     - 1 to 5
     - ``BENCH PASS``, 1,015 outputs checked
   * - ``reset_clk``
     - 1 to 5
     - ``BENCH PASS``, 129 outputs checked
   * - ``reset_both``
     - 1 to 5
     - ``BENCH PASS``, 77 outputs checked

In the failing case (``unreset-start-bad``) ``u_chan0.u_seq.g_held[0].data``
is forced to 0x5A5A5A5A for the whole ``workload`` run with seed 1. The
analysis reads the forced word back from ``u_mem_ana``, and the run ends
with ``BENCH FAIL``:

.. code-block:: text

   ERROR edge 1239: channel 0 of segment 0 slot 0 (rx edge 216, due 1240): expected f7e1 01a6, got 28cd 2cc9
   4040 errors: 4040 data mismatches, 0 outputs off the latency

Six of the twelve errors that the testbench prints name channels 1 to 3,
off by one or two LSB. We take these to come through the adapt flag, since
the interference detector sums the energy of all four channels. The target
passes only when the run misses with data mismatches.

Not covered:

- The SRAM arrays start as the kit's models leave them. The wrapper's
  written-since-clear check covers every read of a word that the clear left.
- The top's flops are drawn at time 0 only, not again at later resets.
- Only these three runs were repeated, on the RTL alone. The draws are
  random, not every value.

Equivalence
~~~~~~~~~~~

The job compares the netlist of the partition's last CI stage, global
placement, with the RTL. The scan outputs are taken off both, ``scan_en`` and
``test_mode`` are held at 0, and ``rst_n`` is held low for two clocks before
the comparison. Registers are matched by behaviour as well as by name, and
the four SRAMs are compared at their pins.

We give the checker no synthesis stages as hints. On the clock-gated
partition of run 07 the job with hints had no answer after 34 minutes. Its
open points named a relation between the registers that names alone do not
give (at ``u_mem_ref`` ``A_DIN[31]``), and without hints the same netlist
ended with no answer after 281 s, with 1,456 registers that the reset leaves
unset. The partition with its own reset synchronizer (commit f67e3a9) proves
in 8 s without hints and in 12 s with the stages of its own synthesis. Stages
from another synthesis run than the netlist's stalled the ladder and took
113 s, and that can happen whenever the flow is rebuilt in part. So the job
writes the netlist and the reference in one recipe and runs without hints.

Equivalence with a release
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eq-release-chan`` and ``make eq-release-top`` compare the RTL,
synthesized, with the RTL of release 3.0 (``git archive`` of commit
1d64ee8), from reset, with every output compared in every cycle. The SRAMs
are boxes compared at their pins, and both designs take a copy of the
unchanged SRAM wrapper in which each pin counts only where the macro reads
it. The partition of release 3.0 proves equal to itself in 27 s, and the
failing case (``eq-release-chan-bad``, the release's energy unit taking
``tap_im`` for ``tap_re``) ends NOT-EQUIVALENT.

On release 4.0 neither proves, and neither is part of ``make ci`` or
``make signoff``. The partition's inputs are free in the job, and the gating
of release 4.0 rests on the top's frame and sample protocol: the
counterexample drives ``smp_acc`` together with ``smp_zero`` and
``frm_start`` off the 96-cycle grid, which the top never does. A job with
free inputs needs the rules of the interface's port protocol as
assumptions. The top with
its partitions as boxes differs at ``out0_i`` for the same reason, since its
output stages load only when the partitions can change their outputs. The
trace against release 3.0 (below) stands in for a proof on the twelve
testbench runs.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/floorplan_check.tcl`` reads one stage of a level and holds it, with
the flow's settings, to the floorplan section. Partitions, SRAMs, rows,
blockages, pins and supply wires are found in the database, so an object is
measured where it stands. The SRAMs are found by query (``find_macro`` of the
flow), so ``u_mem_ref`` is ``one_lane.u_mem_ref.u_sram`` at one lane and
``two_lanes.u_mem_ref.u_sram`` at two without a change to the check. Every
line names its rule first (``pass: clock pins: ...`` or ``FAIL: clock pins:
...``), and the script ends in an error when any rule fails. ``make
floorplan-check`` runs it on the placed partition in CI. ``make
floorplan-check-top`` runs it on the placed top in ``make signoff`` and ``make
project-checks``, because the top is placed only on the routed partition.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - rule
     - level
     - holds
   * - ``keep-outs``
     - both
     - no row and no cell centre within the keep-out of a macro, 10 um
       around an SRAM and 1 um around a partition
   * - ``pin edges``
     - both
     - every signal pin on its edge: in the partition ``rx_*`` on the west
       and every other pin on the east, at the top the edges of the table of
       top pins
   * - ``clock pins``
     - both
     - ``clk`` (and ``bus_clk`` at the top) on the flow's
       ``clock_pin_layer`` (Metal5) at the east edge, within 20 um of the
       die's mid-height
   * - ``sram places``
     - partition
     - ``u_mem_ana`` in R0 at the north-west corner of the core,
       ``u_mem_syn`` in R0 at the north-east corner, ``u_mem_ref`` and
       ``u_mem_tap`` in MX on the core's south edge and abutting each other,
       and every signal pin of an SRAM on the long edge that faces the logic
   * - ``sram ties``
     - partition
     - delay pins on a tie-high, BIST enables on a tie-low
   * - ``partition repeat``
     - partition
     - die height plus the top's ``channel`` is a whole number of half
       TopMetal2 strap pitches (the top's ``strap_tm2_pitch``)
   * - ``partition order``
     - top
     - the top's macros, north to south, are the flow's ``partitions`` in
       their order
   * - ``partition orientation``
     - top
     - every partition in R0
   * - ``aspect``
     - top
     - die width over die height from 1.35 to 1.45
   * - ``repeat``
     - top
     - the distance between the bottoms of neighbouring partitions is a
       whole number of half strap pitches. The pitch is the most common
       spacing of the TopMetal2 VDD straps, or the grid's setting before the
       grid is drawn
   * - ``channels``
     - top
     - every channel between neighbouring partitions above 0 and at most
       60 um
   * - ``gap``
     - top
     - at most 60 um from the partitions' east edge to the top column, which
       starts where the rows east of the partitions first leave every
       placement blockage
   * - ``utilization``
     - both
     - standard-cell area over row area, 0.03 below to 0.07 above the flow's
       target, without the rows and cells under placement blockages and
       without the spare cells
   * - ``scan chains``
     - both
     - every chain from its ``scan_in`` to its ``scan_out`` pin, every scan
       flop on a chain and on ``scan_en``, and the partition's four chains
       within one flop of each other
   * - ``spare cells``
     - both
     - whole groups of the mix, at least 0.8% of the other cells, every input
       tied
   * - ``routing layers``
     - both
     - signal layers end at or below TopMetal1, the supply grid tops out on
       TopMetal1 in the partition and on TopMetal2 at the top, and no pin lies
       above that layer

The partition takes the channel and the strap pitch from the top's settings
(``flow/imc_top.tcl``), not from its own ``strap_step`` and
``channel_rows``. A change on either side that takes the partition off the
top's strap grid therefore fails the partition's check as well.

Release 7.0 changed three rules for the landscape outline at two lanes:

- ``aspect`` holds width over height again, as the requirements' rectangle
  asks. Release 6.0 held its portrait die to height over width.
- ``sram places`` no longer names a corner for the reference and tap SRAMs.
  Their place along the south edge follows the canceller's placed density
  (centred under it from 8df785d on), so the check holds only that both
  stand in MX on the south edge and abut. With the pair moved together into
  the south-east corner by hand, both of its lines still pass.
- ``clock pins`` is new. It holds the pin where the trunk starts, which the
  pin edges rule alone let move anywhere along the east edge.

The pin edges do not depend on the outline. The top's table names, edge
for edge, the ports that ``flow/floorplan_top.tcl`` constrains: ``rx*``
west, ``out*``, ``clk`` and ``bus_clk`` east, ``s_axi_*``, ``chirp_start``
and ``bus_rst_n`` north, ``rst_n``, ``test_mode`` and ``scan_*`` south. The
check keeps its own table and does not read the script's constraints, so a
change of either must be made in both. The mid-height fence of the top
(region ``mid_height``) is no placement blockage, so its cells and the rows
under it count as top logic in the utilization, and the check prints the
region's own fill.

Planned top
^^^^^^^^^^^

CI does not route the partition, so it cannot place the top. ``make
floorplan-plan`` writes an abstract and slow and fast timing views of the
placed partition (``scripts/plan_views.tcl``) into
``build/checks/plan/views``, builds the top's floorplan stage from them in
``build/checks/plan`` with the flow's own script, and runs the check with
``RULES=floorplan``. That holds the keep-outs, pin edges, clock pins,
partitions and the outline rules, and lists utilization, scan chains, spare
cells and routing layers as not held, since a floorplan has no placed cells,
chains, spares or grid. The outline rests only on the partition's size and
the top's netlist, so the die is the one that the routed views give.

Failing cases
^^^^^^^^^^^^^

Every rule has a broken copy of a layout of its own, written by
``scripts/def_edit.tcl`` from the placed partition's DEF or the planned
top's floorplan DEF into ``build/checks/floorplan``. The script names
components by glob pattern (``'*u_mem_ref.u_sram'``), so no case depends on
the lane branch. ``make floorplan-bad``, part of ``make ci``, runs every case
and passes only if each one fails the check with a ``FAIL:`` line of its own
rule. A case that passes, fails only on another rule, or cannot be written
fails the target.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - target
     - rule
     - what breaks
     - the check reads
   * - ``floorplan-keepout-bad``
     - ``keep-outs``
     - the spare inverter ``spare_0_inv_1_0`` put 5 um below ``u_mem_ana``
     - no cell centre within 10.0 um of a macro (1 found)
   * - ``floorplan-pin-bad``
     - ``pin edges``
     - ``rx_valid`` 5 um inside the west edge
     - every pin on its edge (1 off: rx_valid:inside)
   * - ``floorplan-clock-bad``
     - ``clock pins``
     - ``clk`` 40 um north, still on the east edge
     - clk on Metal5 at the east edge, +40.21 um from mid-height
   * - ``floorplan-sram-bad``
     - ``sram places``
     - ``u_mem_ref`` one row (3.78 um) north
     - u_mem_ref and u_mem_tap MX on the south edge of the core (MX at
       y = 7.56), and side by side
   * - ``floorplan-sram-orient-bad``
     - ``sram places``
     - ``u_mem_ana`` mirrored about its vertical axis (MY), pins still south
     - u_mem_ana R0 in the north-west corner of the core (MY)
   * - ``floorplan-check-ties-bad``
     - ``sram ties``
     - ``A_DLY`` of ``u_mem_ana`` taken off its tie-high
     - delay pins tied high and BIST enables tied low (1 not)
   * - ``floorplan-repeat-chan-bad``
     - ``partition repeat``
     - the partition's die one row taller
     - 608.58 um, 16.100 half pitches
   * - ``floorplan-utilization-bad``
     - ``utilization``
     - every third row taken out, the outermost rows kept
     - 0.875 against 0.53
   * - ``floorplan-scan-bad``
     - ``scan chains``
     - the scan input of the first flop in the nets' order taken off its net
     - chain 1: 295 flops, ends at '', 953 flops left out, chains not
       balanced
   * - ``floorplan-layers-bad``
     - ``routing layers``
     - ``rx_valid`` on TopMetal2
     - no pin above TopMetal1
   * - ``floorplan-check-bad``
     - ``spare cells``
     - input ``A`` of ``spare_0_nand2_1_0`` taken off its tie net
     - every spare input tied (1 not)
   * - ``floorplan-order-bad``
     - ``partition order``
     - ``u_chan1`` and ``u_chan2`` exchanged
     - north to south: u_chan0 u_chan2 u_chan1 u_chan3
   * - ``floorplan-orientation-bad``
     - ``partition orientation``
     - ``u_chan3`` mirrored about its horizontal axis (MX)
     - u_chan3 in R0 (MX)
   * - ``floorplan-aspect-bad``
     - ``aspect``
     - die 200 um wider, the east pins moved with its edge
     - die width over height 1.477
   * - ``floorplan-repeat-bad``
     - ``repeat``
     - ``u_chan3`` one row south
     - 608.58 um below ``u_chan2``, 16.100 half pitches
   * - ``floorplan-channel-bad``
     - ``channels``
     - ``u_chan0`` ten rows (37.8 um) north, the die 37.8 um taller, the
       clock pins kept at its mid-height
     - 79.38 um below ``u_chan0``
   * - ``floorplan-gap-bad``
     - ``gap``
     - the blockage between the partitions and the top column 25 um wider
     - 65.00 um

The first eleven cases edit the placed partition, the last six the planned
top. In 16 cases the rule named is the only one that fails. The SRAM case
also fails both keep-out lines, because the rows under the moved macro are
not cut. The channel case keeps its repeat on the grid (642.60 um, 17 half
pitches) and its width over height at 1.372. Release 6.0 had failing cases only for the outline
rules, the SRAM corner, the ties and the spares.

Results on the landscape outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These come from the partition placed with the flow of 8df785d (147-row core,
11-row channels) and the planned top built from it. The top of release 7.0 is
not yet placed, so ``floorplan-check-top`` ran only on release 6.0's placed
top (the build of run 54).

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - run
     - result
     - time
   * - ``floorplan-check``
     - every rule passes: repeat 604.80 um (16 half pitches), utilization
       0.587, the SRAM pair abutting at x = 1,358.40 to 2,764.06 um, four
       chains of 1,248 flops, 31 spare groups (0.92%)
     - 0.5 s
   * - ``floorplan-plan``
     - every floorplan rule passes: width over height 1.394 (3,345.60 x
       2,400.30 um), repeats 604.80 um, channels 41.58 um, gap 40.00 um, top
       column 140.96 um wide, clock pins 11.13 um below and 11.55 um above
       mid-height
     - 4 s with its views
   * - ``floorplan-bad``
     - 17 of 17 cases fail on their own rule
     - 21 s
   * - ``floorplan-check-top``, release 6.0
     - fails on ``aspect`` alone (0.698, the portrait die), every other rule
       passes
     - 0.2 s

The three CI targets take 25 s, measured from empty ``build/checks/plan``
and ``build/checks/floorplan`` folders with the placed partition and the
top's netlist already built, since CI builds both for other steps. Most of
it goes into writing the 17 broken copies, about a second each.

Gated clocks
~~~~~~~~~~~~

In release 6.0 one coefficient byte's gated clock reached its flops over a
950 um leaf, two neighbouring flops were clocked 0.42 ns apart, and only the
hold repair closed it (run 52). ``make gated-clocks`` measures each clock
gate's group in the top's coefficient store, so that the placement of the
gates with their registers can be judged on every top.

``scripts/gated_clocks.tcl`` takes every instance under ``u_coef_bank``
whose Liberty cell is a clock-gating cell, which finds the ``u_gate`` of each
``cg`` wrapper by its cell and not by its name. It follows the gate's output
through the buffers and inverters that the tree builder put below it to the
clock pins of registers. For each gate it reports:

- the registers and the leaf nets that reach them;
- the longest leaf wire, routed length from the database on a routed stage
  and the net's half-perimeter before routing;
- the reach, the wire from the gate to its farthest leaf with every net of
  the tree on the way counted whole;
- the box that holds the gate and its registers;
- the spread of the rising clock's late arrival over the registers, at the
  slow and at the fast corner, with the derates taken off.

A routed stage is extracted with the kit's nominal rules for both corners,
and an earlier one is estimated from the placement with each corner's wire
capacitance factor, so the skews are estimates and not sign-off's. The table
lists the longest leaf first, and a summary line gives the longest leaf
wire and the worst skew with their gates. ``GATED_STAGE`` picks the stage
(``9_final`` by default, any stage from ``6_cts`` on), ``GATED_TOP`` and
``GATED_VIEWS`` another top folder and its partition views, and
``GATED_SCOPE`` another unit. The target fails when the stage's database is
missing, when the stage comes before the clock tree, and when no gate
under the unit clocks a register. ``make gated-clocks-bad`` asks for a stage
that was never written and for ``u_rst_sync_clk``, which holds registers but
no gate, and passes only if each stops on its own error.

.. list-table:: Release 6.0's top, the build of run 54
   :header-rows: 1
   :widths: 16 26 24 34

   * - stage
     - longest leaf wire
     - worst skew in a group
     - groups
   * - ``9_final``
     - 543.6 um routed (``u_cg_read``)
     - 0.058 ns at the slow corner (``u_cg_syn_prefetch``)
     - 101 groups of 960 registers
   * - ``6_cts``
     - 480.8 um half-perimeter (``u_cg_read``)
     - 0.039 ns at the fast corner (``g_coef[10].g_byte[1]``)
     - 101 groups of 960 registers

At the final stage 80 of the 96 coefficient bytes have their eight
registers on one leaf. The high bytes of coefficients 0 to 15 are spread
over about 1.2 mm of the column and take two to five leaves, with a reach of
up to 1,440.7 um but a skew of at most 0.037 ns. The read, analysis and
synthesis gates clock 16 to 96 registers, and the two prefetch groups span
2.1 and 2.3 mm, since their registers feed all four partitions. The 950 um and 0.42 ns of release 6.0 were read on the trial top
of 157a0c1, which is not kept, so the script has not measured that layout.
The release 7.0 top is not built yet and has not been measured.

Scan shift
~~~~~~~~~~

The chains are traced in the netlist itself, from each ``scan_in`` pin through
buffers, inverters and scan flops to its ``scan_out`` pin, and at the top
through the partitions' own chains. A chain that forks, ends elsewhere,
holds no flop or takes flops of two clock ports stops the check. The testbench then runs both clocks together
at 40 ns with ``test_mode``, ``scan_en`` and ``rst_n`` high, shifts a pattern
of 2L + 2 bits into each chain of L flops, and compares the last L + 2 bits
that leave it. The kit's cell models run without timing, so the check proves
the connection of the chains, not their hold margins, and capture is not
exercised.

Trunk report
~~~~~~~~~~~~

At the top the trunk is every clock net from the ``clk`` port to the four
partition clock pins. In a partition it is every net of the ``clk`` tree that
drives no register or macro, through buffers, inverters and clock gates. The
width of each routed segment is read from its shape and the spacing from its
net's rule. The router narrows the wire and drops to a lower layer to reach a
pin, so a segment of up to 2 um is taken as pin access on any layer and
width. A longer one that a real trunk needs to reach a Metal3 pin is still
listed. The report gives every trunk net with its segment count and wire
length on each layer, then every segment off the rule.

Supply feed
~~~~~~~~~~~

Sign-off computes the top's IR drop from the feed points in
``signoff/imc_top.feed.toml``: both ends of every TopMetal2 strap on the
die's west and east edges. ``make power-feed`` writes the file from the final
DEF, and ``power-feed-check`` writes it again from the layout at hand and
fails on any difference, so that the feed follows the grid. In its failing
case (``power-feed-check-bad``) one strap is taken out of the DEF.

FFT schedule
~~~~~~~~~~~~

The check reads the butterfly order from the table in ``fft16`` and lays
both passes of one frame out by phase: the inputs, the decode, read and
write-back of every butterfly, the drain of the inverse outputs, the
spectrum read and the errors of subbands 4 to 7. Every read of a working
set position must find the result of the stage before, or the input for
stage 0, and nothing newer. No position may be written twice in one cycle.
The inverse set's operand multiplexer may serve one butterfly or one drain
read a cycle. The multiplier may take one product a cycle, counting all 32
rotations and every butterfly whose twiddle is neither 0 nor 4. The forward pass must end
by phase 78 and give the energy unit its eight bins in phases 71 to 78. In
index order, as in its failing case, four butterflies meet a rotation on the
multiplier (phases 7, 10, 57 and 60). With the errors delivered in cycle 3
of a slot (``--error-cycle 3``), the error of subband 5 overwrites position 5
before it drains, and the check fails too. So it does with the drain
moved to phase 30 (``--drain-phase 30``), where output 0 meets the last
butterfly of the inverse pass on the multiplexer.

Power activity
~~~~~~~~~~~~~~

``make power-activity`` shows where the activity of the testbench's
sustained workload (``+test=workload`` at 6.667 ns) goes in the RTL, and
writes its tables to ``build/power/activity.txt``. The simulator runs the
testbench with a second top (``tests/power/activity_dump.sv``) that dumps
partition ``u_chan0`` and the top's own units, so the testbench stays as it
is. The four partitions run one schedule, so their clock gates and register
edges are equal, while their data differ by channel. With the dump moved to
``u_chan1``, ``u_chan2`` and ``u_chan3`` in turn, the share of edges with D
equal to Q stayed within 0.4 points of that of ``u_chan0`` (71.2% to 71.6%
against 71.3%). The window runs from the release of ``rst_n`` to the end of
the run.
Registers and clock gates are taken from both synthesized netlists, and
every register bit is found in the dump under its RTL name.

The tables give:

- every clock gate, with its clock, the flops that it clocks and its enable
  duty (``en`` high and ``scan_en`` low at the gate's clock edges)
- for each unit, the register clock edges per ``clk`` cycle and the share of
  them at which D equals Q, for free-running and gated registers apart, and
  the register groups with most such unchanged loads
- for each shared multiplier and adder, the operand toggles per cycle and
  the share of them in cycles whose result the result register does not
  load, or loads and later drops (each row states its definition)
- for each SRAM port, the cycles with ``MEN`` high against writes and reads
  whose data lands in its register in the next cycle and is used. A
  single-port macro (``u_mem_ana``, and with one lane ``one_lane.u_mem_ref``
  and ``one_lane.u_mem_tap``) has one row for its one port, and a second
  table splits its accesses between requester A, requester B and the clear

In the RTL an edge at which D equals Q is one that leaves the register as
it was. Operand toggles are counted between the settled values of
consecutive cycles, so glitches are not counted. A ``bus_clk`` register
gives at most half an edge per ``clk`` cycle.

The script fails on a missing input or a line that it cannot parse, on a
register or clock gate of either netlist that is not in the dump, on a dump
that ends before the run's end time from the simulator, on a register that
changes away from a clock edge, on a gate whose pulses differ from the
edges at which its enable was high, and on a single-port macro whose
``MEN``, writes or reads differ in any cycle from those that the wrapper's
select gives from its requesters' and the clear's inputs. In its failing case
(``power-activity-bad``) the dump is cut after half of its lines, and the
script stops at the end check.

The SRAM rows and the canceller's per-lane rows follow the lane count that
``ACTIVITY_LANES`` gives the script (``--lanes``, 2 from release 7.0).
With two lanes both ports of ``two_lanes.u_mem_ref`` and
``two_lanes.u_mem_tap`` have a row, and the lane multipliers, operand
pre-adders, update shifter, tap rounding and reference squares have one row
per lane. Before it reads the dump, the script requires the partition
netlist's SRAMs to be those of that lane count. In
``power-activity-lanes-bad`` a copy of the RTL with ``NLMS_LANES`` = 1
(36,763 cells, 4,289 registers) is given to the two-lane tables, and the
target passes only when the script stops with::

   the SRAMs are not those of two MAC lanes: two_lanes.u_mem_ref.u_sram
   (missing), two_lanes.u_mem_tap.u_sram (missing), one_lane.u_mem_ref.u_sram
   (RM_IHPSG13_1P_256x32_c2_bm_bist), one_lane.u_mem_tap.u_sram
   (RM_IHPSG13_1P_256x32_c2_bm_bist). The tables cover NLMS_LANES = 2 only

The single-port select check has no failing case of its own in the
Makefile. A one-off run of the script with ``one_lane.u_mem_ref``'s
requesters read from ``one_lane.u_mem_tap``'s wrapper stopped on it
(``MEN`` differing in 8,863 cycles).

On the two-lane RTL of 96a6cbe (``make power-activity``, 29 s with both
syntheses) ``u_chan0`` has 4,961 registers and 103 clock gates and takes
284.0 free-running and 916.6 gated register edges a cycle, 61.6% of them
with D equal to Q. The canceller's memories show the second lane's traffic
in the same 13,409 cycles:

.. list-table::
   :header-rows: 1

   * - port
     - enabled cycles
     - writes
     - reads, all landed and used
   * - ``two_lanes.u_mem_ref`` A
     - 6,763
     - 1,263
     - 5,500
   * - ``two_lanes.u_mem_ref`` B
     - 5,663
     - 1,263
     - 4,400
   * - ``two_lanes.u_mem_tap`` A and B, each
     - 7,607
     - 3,207
     - 4,400

The writes include the 167 of the clear. ``make sram-power`` labels the
current RTL 7.0 and dumps its wrappers under ``two_lanes``. Releases 4.0
and 2.1 have one lane, so their workload misses the expected outputs of the
two-lane cases. Their dumps may therefore end with ``BENCH FAIL`` when every
error is a data mismatch, while the stimulus and the bus traffic stay those
of the current RTL. The three dumps ran, but the report was not made,
because it needs sign-off's power of a two-lane layout.

On the RTL of release 3.0 the window holds 13,409 ``clk`` cycles, and the
target takes 25 s from an empty build folder, both syntheses included:

.. list-table::
   :header-rows: 1

   * - figure
     - ``u_chan0``
     - top's own logic
   * - registers, clock gates
     - 3,814, 67
     - 2,079, 106
   * - register clock edges per cycle, free-running / gated
     - 787.0 / 658.2
     - 1,145.5 / 0.1
   * - edges with D equal to Q, free-running / gated
     - 81.7% / 58.9%
     - 95.9% / 99.0%

On the release 5.0 RTL (``make power-activity`` on 94d1b27, the same 13,409
cycles) ``u_chan0`` has 4,288 registers and 116 clock gates, against 3,814
and 98 on release 4.0's RTL (fc3ff16), and takes 269.0 free-running and
735.5 gated register edges a cycle (253.0 and 709.1), 61.8% of them with D
equal to Q (61.4%). The top's own logic is the same in both, 2,082 registers
and 145 clock gates. The SRAM port rows of both releases stand in the power
section.

Skipped updates
~~~~~~~~~~~~~~~

The ``skip`` run drives the one case in which the error of every channel
saturates in adapting frames. Each channel carries a tone at the centre of
one positive subband (0, 3, 5 and 7, so that slots 0 and 7 are among them)
at 36,000, clipped to full scale, and a tone of 6,000 in the mirrored
negative subband. ``ADAPT_MODE`` forces adaptation and ``MU`` is 2. The taps
learn the pair for 16 frames, and then the positive tone changes sign for
10 frames, so the error is about twice the desired sample and saturates. A
slot that saturates keeps its taps, so the error stays saturated until the
sign comes back. The last 16 frames run with the sign restored, because the
testbench checks no output of the last 1,024 cycles of a segment, and the
generator stops when a skip falls where its effect would go unchecked.

The model counts the skipped slots of each channel, and the generator
writes the counts into the case's header. The testbench compares every
output with the model's, prints the counts and fails when a channel has
none or the case fewer than 20. With ``RTL_PROBES`` it also counts the
slots in which each canceller loads ``upd_skip`` at ``acc_done`` of an
adapting frame, and these must equal the model's counts. At two lanes the
case keeps 34 skipped updates (35 at one lane), and the RTL probes count the
same:

.. list-table::
   :header-rows: 1

   * - channel
     - subband
     - skipped updates, model and RTL
     - first skip
   * - 0
     - 0
     - 7
     - frame 23, slot 0
   * - 1
     - 3
     - 9
     - frame 21, slot 3
   * - 2
     - 5
     - 9
     - frame 21, slot 5
   * - 3
     - 7
     - 9
     - frame 21, slot 7

Sign-off takes at most twelve runs of a bench, so it runs ``skip`` after
``fullscale`` as one run, ``fullscale+skip``, which took 0.99 s in Verilator
at two lanes against the bench's 40 s (all 12 runs: 5.6 s of simulation in
``signoff run --only lock,design,bench`` of ``imc_top``, 5.0 s of
``imc_chan``). In the failing case (``bench-skip-bad``) the shift stage
loads ``sft_upd_en`` without the skip term, and the run fails on the
outputs from slot 120 on (491 data mismatches at two lanes).

Release trace
~~~~~~~~~~~~~

Release 7.0 changes the canceller from four taps to eight and the value of
``ID``, and ``make trace-release`` shows that nothing else changes at the
pins and bus-readable registers. It compares the RTL with that of release
6.0, taken from its release commit with ``git archive``
(``TRACE_RELEASE``, 1f5d0b1, one lane, no patch, ``TRACE_RELEASE_PATCH``
empty). A checkout without the commit stops the target. Each of the
testbench's 12 runs is simulated on both RTLs at 6.667 ns with the same
testbench and committed cases and a second top
(``tests/trace/release_trace.sv``), which writes one line of text at every
``clk`` edge and one at every ``bus_clk`` edge. A line is taken a quarter
period after its edge and holds these values in hexadecimal, with ``x`` for
a wholly unknown digit and ``X`` for a partly unknown one:

.. list-table::
   :header-rows: 1

   * - line
     - signals
   * - ``clk``
     - the output pins ``out0_i`` to ``out3_valid`` and ``scan_out``, every
       port of ``u_chan0`` to ``u_chan3`` except ``clk``, and the registers
       of ``STATUS``, ``EVENTS``, ``DROP_CNT``, ``EMPTY_CNT``, ``CHIRP_CNT``
       and ``RELOCK_CNT`` with ``clk_live``, taken at the register bank's
       inputs
   * - ``bus_clk``
     - the AXI4-Lite output pins, ``ID``, the fields of ``CTRL``, ``DELTA``,
       ``THR_ON``, ``THR_OFF``, ``CH_MASK`` and the 48 coefficients of the
       store

Tracing starts at the first edge with both ``rst_n`` and ``bus_rst_n``
released and goes on through later resets to the end of the run, which the
last line records. ``scripts/trace_compare.py`` then compares the two traces
line by line. The check fails on any differing value, an unknown in one RTL
against a value in the other included, on a trace that is missing, cut short
or of another length, and on a run of the current RTL that does not end
with ``BENCH PASS`` (of the release's RTL too, unless its verdict is not
judged, as below). It prints the first ten differences of each run with the
edge and the signal.

Registers of the read and write pipelines (``read_hold``, ``write_data``,
``coef_bank.read_data`` and others) are not traced. The bus sees them only
through ``s_axi_rdata`` and ``s_axi_rresp``, and release 4.0 loads several of
them only in the cycle that uses them, so their values between accesses
differ by design. A difference that is expected at the traced signals goes in
a list that ``TRACE_ALLOWED`` names, one line each: the signal, the
condition (``always`` or ``NAME=VALUE`` pairs read from the release's line of
the same edge) and the reason.

Both sides run the same cases, so that they get the same stimulus and the
same bus traffic from the testbench. These are the two-lane cases, whose
expected outputs a one-lane RTL cannot meet after its first adapting frame,
and whose ``ID`` it does not return. We therefore do not judge the release's
verdict (``TRACE_RELEASE_VERDICT`` is ``ignore``, ``--release-verdict
ignore``): its runs must still finish with ``BENCH PASS`` or ``BENCH FAIL``
and leave a whole trace, and the current RTL must pass. We did not run the
release on cases written at one lane instead. The two sides would then read
two sets of cases that must agree in every input and in every value by
which the testbench places its bus accesses (the first saturating frame,
the saturating channels), and the release would still fail the read of
``ID`` and the check of taps 4 to 7. The release's failures are data
mismatches alone, but for the read of ``ID`` in ``axi``, ``chirp`` (its
``resume`` part) and ``mask``.

Up to the first frame that adapts, both RTLs compute the same function,
because taps that were never updated are zero. Every one of the 12 runs
adapts, so the list (``tests/trace/release_6_0_allowed.txt``) names for
each run the signals that its taps reach, from the first edge at which
``u_chan0.adapt`` is high (``since=u_chan0.adapt=1``). A signal may be a
pattern, and an entry of a run is stale, and fails, when it allows nothing
or when one signal that it matches never differs in that run:

- ``ID`` in every run, and ``s_axi_rdata`` where the release reads
  0x494D4303 from ``ID``
- the output data of all four partitions and their pins in every run
- ``sts_sat`` of the channels whose saturation follows the taps differently:
  all four in ``fullscale+skip``, 1 and 3 in ``reset_clk``, 0 in
  ``reset_bus`` and 1 in ``reset_both``
- ``EVENTS`` in ``reset_clk``, whose ``SAT`` bit only release 6.0 sets

On the RTL of 96a6cbe every run passes with these differences alone, and
the target takes 56 s. ``out_valid``, ``nrg_data``, ``sts_ready``, the
other partition ports, ``STATUS``, the counters, the bus pins other than
read data of ``ID`` and every configuration register are equal at every
edge of every run. The first difference other than ``ID`` comes at least
587 edges after the adapt flag first rises:

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` edges
     - ``bus_clk`` edges
     - first edge with the adapt flag high
     - first difference but ID
     - allowed differences
   * - ``workload``
     - 13,409
     - 6,704
     - 792
     - 1,379
     - 194,626
   * - ``chirp``
     - 20,210
     - 10,105
     - 20
     - 1,379
     - 180,672
   * - ``offgrid``
     - 7,397
     - 3,698
     - 780
     - 1,475
     - 94,298
   * - ``fullscale+skip``
     - 21,379
     - 10,689
     - 20
     - 1,295
     - 219,699
   * - ``relock``
     - 4,912
     - 2,456
     - 600
     - 1,343
     - 24,936
   * - ``reset_clk``
     - 7,734
     - 3,867
     - 20
     - 1,276
     - 14,773
   * - ``reset_bus``
     - 4,547
     - 2,273
     - 20
     - 1,259
     - 4,913
   * - ``reset_both``
     - 4,547
     - 2,273
     - 20
     - 1,295
     - 4,885
   * - ``axi``
     - 6,816
     - 3,408
     - 28
     - 1,375
     - 58,139
   * - ``coef``
     - 5,047
     - 2,523
     - 20
     - 1,391
     - 17,511
   * - ``adapt``
     - 6,209
     - 3,104
     - 408
     - 1,391
     - 77,240
   * - ``mask``
     - 40,503
     - 20,251
     - 786
     - 1,673
     - 175,173

The ``fullscale+skip`` row is that of the run with its fourth segment
(below), for which the target passed again in 52 s.

In the failing case (``trace-release-bad``) channel 0's first valid stage in
``out_align`` is set instead of cleared while the grid is off. This puts one
extra pulse on ``out0_valid`` after each lock. The check reports
42 differences, all on ``out0_valid`` (the first at edge 219 of ``workload``),
and every run of the current side also ends with ``BENCH FAIL``.

Reset crossings
~~~~~~~~~~~~~~~

The check reads the synthesized netlist of the top with the partitions as
boxes. A source is a register whose ``RESET_B`` or ``SET_B`` is driven by
anything other than a tie cell through buffers, or an output of a partition,
whose registers reset on their asynchronous pins. Its domain is the clock
port that its clock pin reaches back through buffers and clock gates. Scan
data and scan enable pins are left out, since they only shift, with both
clocks alike.

Power reports
~~~~~~~~~~~~~

``make power-breakdown`` splits sign-off's power of the partition and of the
top into units and classes. It reads each level's sign-off folder: the
instance table, the final netlist, the pin activity and the report. A cell
with a hierarchical name belongs to its first unit (``u_fft16``). A cell that
the tools named goes to the unit of most of its loads, or to that of its
drivers where it drives only ports and partitions. The classes are:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - sign-off group
   * - flop clock
     - each flop's clock pin transitions times the clock pin energy of the
       typical Liberty at 0.2 ns slew
     - sequential
   * - flop data
     - the rest of each flop's power
     - sequential
   * - clock gates
     - integrated clock gates that drive a clock
     - clock
   * - clock tree
     - every other cell whose outputs are all clocks
     - clock
   * - repair
     - the buffers of timing and electrical repair (``rebuffer``, ``split``,
       ``fanout``, ``wire``, ``load_slew``, ``max_length``, ``max_cap`` and
       ``hold`` cells)
     - combinational
   * - other logic
     - every other cell
     - combinational
   * - SRAMs, partitions
     - the SRAMs, and each partition at the power of its own sign-off
     - macro

Each group and the total must equal the report within 0.01 mW. A missing
file, a line that does not parse, a netlist cell missing from the table or a
group off the report fails the target, and no table is written then. Sign-off
charges a clock pin the sum of its rise and fall energy on every transition.
The 74 flops whose data never changes in run 34 draw 0.0212 to 0.0215 pJ per
clock transition, which the Liberty gives at about 0.2 ns of slew.

``make power-place`` gives the same table for a layout stage of the
partition (``STAGE``, default ``5_place``), so that a change can be judged
before routing. The stage's netlist replaces all four partitions in the
testbench, which runs the ``workload`` case at 6.667 ns with the top's RTL.
The nets of ``u_chan0`` are counted from the partition's reset release to the
end of the run, the window of sign-off's power. The power session then reads
the stage at the typical corner, with the placement's wire estimate or, at
``9_final``, the nominal extraction, gives each pin its net's activity, and
writes an instance table in sign-off's form. ``make power-place-top`` does the
same for the top's own cells, with each partition at its sign-off figure.

The session runs in OpenROAD from the stage's DEF. The layout tool charges an
input pin only the mean of its rise and fall energy (``POWER_TIMER=layout``),
so its clock pins cost half of sign-off's. OpenROAD gives no power to the 242
cells that an SRAM output drives alone, 0.307 mW at sign-off. We calibrated
both on the layouts of run 33 against sign-off's figures of run 34:

.. list-table::
   :header-rows: 1

   * - level, stage
     - OpenROAD, mW
     - layout tool, mW
     - sign-off, mW
   * - ``imc_chan``, ``5_place``
     - 39.877
     - 34.978
     - 43.981
   * - ``imc_chan``, ``6_cts``
     - 44.133
     - 39.090
     - 43.981
   * - ``imc_chan``, ``7_groute``
     - 44.315
     - 38.080
     - 43.981
   * - ``imc_chan``, ``9_final``
     - 43.266
     - 38.393
     - 43.981
   * - ``imc_top`` own cells, ``5_place``
     - 7.671
     - 5.171
     - 10.373
   * - ``imc_top`` own cells, ``9_final``
     - 10.323
     - 7.895
     - 10.373

At ``5_place`` the partition reads 4.10 mW under sign-off, and 3.72 mW of it
is in the clock group, whose tree is not yet built. At ``9_final`` it reads
0.72 mW under, 0.31 mW of it in the cells behind the SRAM outputs. The top's
own cells read 2.70 mW under at ``5_place``, where its clock tree draws
2.82 mW at sign-off. OpenROAD estimates ``7_groute`` from the placement,
since a DEF holds no global route. From a clean build folder a partition run
takes 78 to 97 s, and the top's 85 s at ``5_place`` and 122 s at
``9_final`` with its extraction.

``make leakage`` reports each level's leakage at the slow corner (1.08 V,
125 C) from its ``9_final`` database in the layout tool, split into SRAMs and
standard cells, and the top adds four times the partition's total from the
partition's own report. The Liberty gives a standard cell's leakage per input
state, and the timer weighs the states with its default probabilities, so
the figure holds no activity of the workload. The script stops on a missing
database or Liberty file, on a cell without a Liberty cell, when the classes
do not add up to the timer's own total within 0.1%, and when the partition's
report has no total line. ``make leakage-bad`` runs it after a good run in
four failing cases and passes only when each run stops with its own
message:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - message
   * - ``leakage-missing``
     - an empty build folder
     - ``no database build/leakage/bad/empty/imc_chan/9_final.odb``
   * - ``leakage-cut``
     - the top with the partition's report cut before its total
     - ``no total in build/leakage/bad/cut.rpt``
   * - ``leakage-no-liberty``
     - the partition with ``PDK_ROOT`` on an empty folder, so that the SRAM
       Liberty files are missing
     - ``no Liberty build/leakage/bad/no_kit/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib``
   * - ``leakage-no-class``
     - the partition with ``PARTITION_MASTER`` set to the scan flop
       ``sg13g2_sdfrbpq_1``, so that the flops fall in no class while the
       timer still counts them
     - ``classes add to 26.050 uW, the level reports 38.516 uW``

All four stopped as listed on the release 5.0 layouts of run 46, read
through ``LEAKAGE_BUILD``, where the good run reads 38.516 uW for the
partition and 167.304 uW for the block. ``PARTITION_MASTER`` names the
master that the top counts at its own report, ``imc_chan`` unless set. On
run 40's databases both levels take 1.5 s together.
OpenROAD, reading the partition's final DEF with the same Liberty, gave
36.670 uW against the layout tool's 36.386 uW. The SRAMs read the same in
both, so the 0.8% lies in the states that each timer assumes for the
standard cells.

Flat timing
~~~~~~~~~~~

Each mode and corner is timed in a session of its own: the top's netlist and
parasitics and, for each of the four partition instances, the partition's
netlist and parasitics read at its instance path. A second session times the
top with the partitions' timing views, as the top's own sign-off does.

Both levels are extracted as sign-off extracts them. The kit's extraction
rules are nominal only, so max RC is their capacitance times 1.12 and min RC
their capacitance times 0.88, with the resistance unchanged. The slow corner
is timed with max RC and the fast corner with min RC. The extraction reads
each level's final DEF over the technology LEF, which gives the kit's via
resistance (20 ohm a cut on Via1 to Via4). The stage databases hold the wire
estimate's 2 ohm instead. On the layouts of run 14 the parasitics of both
levels at both RC corners are equal to sign-off's.

The check has two steps, and the second runs only when the first passes:

- Inside the partitions. The worst path that starts and ends in one partition
  instance, with no port, must agree with the partition's own sign-off figure
  within 10 ps in every mode and corner. Where the partition's worst path
  starts or ends at a port, its figure only bounds the inner paths from
  below, and flat timing must not read more than 10 ps under it.
- Across the edge. Paths from a register through a partition pin are
  grouped as the broadcast with the per-frame controls, the static
  configuration (``cfg_*``), reset and scan, and the results out of the
  partitions. Every group must have slack >= 0 in every mode and corner, the
  aged modes included, and so must the paths between ``clk`` and ``bus_clk``.

A path ends at any timing check inside the chip: a data or asynchronous
pin of a register or an SRAM, or the enable (``GATE``) of an integrated clock
gate. The ends are the timer's own list of checked pins without the
top-level ports, since the timer's ``all_registers`` lists the SRAMs but
leaves out the clock gates, whose Liberty model is a state table. A crossing group ends at every
check that its capturing clock times, clock-gate enables included, and its
worst path must be captured by that clock. The log counts the ends by kind
(``ends`` lines). ``make flat-gate-bad`` derates the cell that drives the
enable of the coefficient store's analysis clock gate eight times over in a
copy of the top's constraints, and the comparison must fail on that gate's
``bus_clk`` to ``clk`` setup alone.

Setup stands for every late check, recovery included, and hold for every
early one, as in sign-off's figures. The port budgets count from the mean
clock arrival at the registers, which here takes in the partitions'
registers, so paths to and from ports are left to the top's sign-off. In
the shift modes the partitions' reset and scan pins are reached only from
ports, so that group is empty there. The table and every group's worst path
are written to ``build/checks/flat/compare.txt``.

The first step reads the partition's sign-off report, which must name the
checksum of the DEF that the check extracted. On placed layouts, or beside a
report of another layout, the check therefore fails before it compares.

Each session runs in OpenSTA, eight at a time. The layout tool's timer,
which ran the check before, gave an SRAM output 26% more slew than
sign-off's timer on the same parasitics (0.1202 ns against 0.0951 ns at
``u_mem_tap`` ``B_DOUT[26]``) and read 13 ps less setup inside the
partitions in run 15b. In OpenSTA the figures equal the partition's
sign-off.

Results of release 2.0
^^^^^^^^^^^^^^^^^^^^^^

Worst slack in ns on the release 2.0 layouts of run 23, with the partition's
sign-off from the same run. A blank inside figure means that the partition's
worst path starts at a port (``rx_valid`` or ``rx_q``), so its figure only
bounds the paths inside.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - inside, flat
     - partition sign-off
     - across the edge, flat
     - across the edge, views
   * - ``func``, slow, setup
     - +0.6241
     - +0.6241
     - +2.842
     - +0.849
   * - ``func``, slow, hold
     - +0.2508
     - +0.2508
     - +0.523
     - +0.864
   * - ``func``, fast, setup
     -
     - +3.0208
     - +5.414
     - +4.548
   * - ``func``, fast, hold
     - +0.0877
     - +0.0877
     - +0.249
     - +0.310
   * - ``func_aged``, slow, setup
     - +0.3492
     - +0.3492
     - +2.631
     - +0.679
   * - ``func_aged``, slow, hold
     - +0.2377
     - +0.2377
     - +0.439
     - +0.782
   * - ``func_aged``, fast, setup
     -
     - +3.0003
     - +5.380
     - +4.514
   * - ``func_aged``, fast, hold
     - +0.0855
     - +0.0855
     - +0.215
     - +0.289
   * - ``shift``, slow, hold
     -
     - +0.3710
     - +0.523
     - +0.864
   * - ``shift``, fast, hold
     - +0.1254
     - +0.1254
     - +0.249
     - +0.310
   * - ``shift_aged``, slow, hold
     -
     - +0.3220
     - +0.439
     - +0.782
   * - ``shift_aged``, fast, hold
     - +0.1161
     - +0.1161
     - +0.215
     - +0.289

Setup in the shift modes has 23 ns or more everywhere. Across the edge the
worst hold is +0.215 ns in ``func_aged`` and ``shift_aged`` at the fast
corner, on the results out of the partitions (``u_chan1/u_odly.out_q[11]``
into ``u_out_align``), where the views read 74 ps more. Out of the partitions
the views read hold up to 0.34 ns higher than flat timing at the slow corner,
and the flat figure is the one judged.

The figures of the failing case are those of the release 1.0 layouts
(run 15c). With the partitions' min-RC parasitics at the slow corner, setup
inside read +0.4964 ns against the partition's +0.4088 ns and hold +0.2060
against +0.2288, and the check stopped before judging the edge.

On run 14's layouts, before the check moved to sign-off's RC corners and its
extraction, it read +0.513 ns setup and +0.109 ns hold between registers
inside the partitions, where the partition's sign-off read +0.383 and
+0.049 ns. The database's via resistance left the wire resistance at a fifth
of sign-off's, and the layout tool's extraction read 4% more wire
capacitance than the open extractor from the same rules.

Results on the release 2.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every project check passed on the final layouts of the clean sign-off run of
release 2.0 (run 23).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, final partition netlist
     - proved (exit 0)
   * - scan shift, partition
     - 4 chains of 959, 959, 959 and 960 flops, 3,845 bits compared, none
       wrong
   * - scan shift, top
     - 16 partition chains as above, 1,063 flops on ``clk`` and 1,021 on
       ``bus_clk``, 17,468 bits compared, none wrong
   * - trunk report, partition
     - 0 of 3,244 segments on 281 trunk nets off the rule
   * - trunk report, top
     - 0 of 57 segments on 8 trunk nets off the rule
   * - reset crossings, top
     - 1,147 sources, none reaching the other clock
   * - flat timing
     - inside within 0.1 ps of the partition's sign-off, worst across the
       edge +2.631 ns setup and +0.215 ns hold (``func_aged``)
   * - supply feed
     - 58 feed points on ``VDD`` and 59 on ``VSS``, equal to the committed
       ones

Measured figures at the slow corner, without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die
     - 2,844.00 x 514.08 um (5.53:1)
     - 3,071.52 x 2,199.96 um (1.40:1)
   * - core
     - 2,834.40 x 506.52 um
     - 3,051.36 x 2,177.28 um
   * - utilization
     - 0.613 of the rows
     - 0.684 of the rows in the 147.20 um top column
   * - channels between partitions
     -
     - 41.58, 37.80 and 41.58 um
   * - ``clk`` insertion at the registers (skew)
     - 1.478 to 1.684 ns (0.206 ns)
     - 2.163 to 2.243 ns (0.079 ns)
   * - ``clk`` insertion at the SRAMs or partition pins (skew)
     - 1.459 to 1.552 ns (0.093 ns)
     - 0.626 to 0.638 ns (0.012 ns)
   * - ``bus_clk`` insertion at the registers (skew)
     -
     - 2.144 to 2.238 ns (0.094 ns)

At the fast corner the partition's registers see 0.685 to 0.782 ns, and the
top's ``clk`` registers 0.931 to 0.980 ns.

Results on the first routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the first layouts of both levels routed after commit
430c73c, with the RTL of commit f67e3a9.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, globally placed partition
     - proved in 8 s
   * - scan shift, partition
     - 4 chains of 1,069 flops, 4,284 bits compared, none wrong
   * - scan shift, top
     - 16 partition chains of 1,069 flops, 1,060 flops on ``clk`` and
       1,015 on ``bus_clk``, 19,215 bits compared, none wrong
   * - trunk report, partition
     - 265 of 4,460 segments on 117 of 320 trunk nets fail (178 on Metal3,
       72 on Metal2, 10 on Metal1 and 5 on TopMetal1), the longest 146 um
   * - trunk report, top
     - 10 of 56 segments on 8 trunk nets fail, in the last 15 to 18 um into
       each partition's Metal5 clock pin, drawn on Metal1 and Metal3, and in
       3 um of default width on Metal5
   * - reset crossings, top
     - 1,147 sources, none reaching the other clock
   * - flat timing, with the layout tool's nominal extraction
     - worst slack between registers 0.323 ns setup (``func_aged``, slow)
       and 0.103 ns hold (``func_aged``, fast)

In the failing cases the equivalence check found a difference at
``u_mem_syn`` ``A_ADDR[7]``, the scan shift read 548 wrong bits on chain 1
(and the trace alone stops at flop 1,029 of that chain), the trace stopped on
chain 17 of the top when one of its flops was clocked from ``clk``
(``scan-shift-mixed``), the trunk
report
listed two more segments on the clock net, the reset crossing check listed
342 endpoints of the run bit, and the measurement read a channel of
66.58 um. Flat timing of the placed
layouts, before hold repair, also failed with -0.214 ns of hold.

Measured figures of these release 1.0 layouts at the slow corner, without
derates:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die
     - 2,959.20 x 551.88 um
     - 3,176.16 x 2,351.16 um (1.35:1)
   * - core
     - 2,949.60 x 544.32 um
     - 3,156.00 x 2,328.48 um
   * - utilization
     - 0.582 of the rows
     - 0.645 of the rows in the 136.64 um top column
   * - channels between partitions
     -
     - 41.58, 37.80 and 41.58 um
   * - ``clk`` insertion at the registers
     - 1.567 to 1.744 ns
     - 2.184 to 2.284 ns
   * - ``clk`` insertion at the SRAMs or partition pins
     - 1.417 to 1.507 ns
     - 0.598 to 0.601 ns
   * - ``bus_clk`` insertion at the registers
     -
     - 2.034 to 2.156 ns

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off command's mutant check on the release 1.0 RTL left eight
survivors among the mutants drawn in ``imc_chan`` and six among those drawn in
``imc_top``. Three of them change what the ports show, and the testbench now
catches each of them:

- ``rst_mux`` of the partition's reset synchronizer, with its ``test_mode``
  input stuck at 0, holds every partition in reset under ``test_mode``. The
  ``reset_clk`` run now ends with a ``rst_n`` pulse under ``test_mode`` and
  expects ``DELTA`` at its reset value and ``STATUS.READY`` high in reads
  180 cycles after the release.
- ``nlms`` without the positive limit of the error's real part wraps that part
  instead of saturating it. No case drove the real part past 32,767, so the
  ``fullscale`` case has a third segment with louder references. Its errors
  reach both limits of both parts at least eight times each before the last
  checked output, and the run compares every output with the model.
- ``nlms`` of ``u_chan3``, with the update decode (``upd_n``) stuck at 1,
  issues two extra tap updates in every slot. The slot's own updates
  overwrite both before any read, but an extra update that saturates raises
  ``sts_sat``. It does so in the first slot after a restart with adaptation
  forced on, because the register set that the slot has not filled still
  holds the taps and samples of the last lock and the step exponent is still
  cleared. The ``coef`` run now reads ``EVENTS.SAT`` late in its second
  segment, where the model has no saturation.

The sign-off command judges mutants with the testbench alone, and with the
decision window testbench as an extra bench of the top. The unit runs do not
count there, so a survivor that a unit run catches stays a survivor in the
command's figures. We still answer each survivor with a unit run wherever a
unit output, a port or a register shows the change, and we apply the change
by hand to a scratch copy of the RTL to see the run fail.

The release 5.0 draws come from ``make function-chan`` and ``make
function-top`` on the release 5.0 RTL (commit 6d9ee33). Both levels pass, with eight survivors. Six
of them are now caught by a unit run:

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - drawn in
     - place and change
     - caught by
     - what fails
   * - ``imc_chan`` (13)
     - ``imc_chan.v`` line 532: the read enable of ``u_mem_syn`` port A also
       high during its writes
     - every partition run (``chan_bypass``, ``chan_seed_1`` to
       ``chan_seed_4``, ``chan_branch_sum``, ``chan_protocol``,
       ``chan_reset``)
     - The two-port wrapper's check reports a read and a write on port A in
       one cycle, and the run exits 1.
   * - ``imc_chan`` (15)
     - ``rst_mux.v`` line 9: the select of the partition's reset bypass
       inverted, so the partition takes ``rst_n`` past its synchronizer
     - ``chan_reset``
     - ``sts_ready`` rises 128 edges after the release instead of 130, and
       falls with the pin instead of two edges later (39 errors).
   * - ``imc_chan`` (22)
     - ``chan_odly.v`` line 151: ``out_valid`` without its reset
     - ``chan_reset``
     - The reset whose second edge is an ``out_valid`` edge leaves
       ``out_valid`` high for one cycle in reset (1 error).
   * - ``imc_chan`` (95)
     - ``sfb.v`` line 99: ``read_i`` set to 4 instead of 0 in a clear and
       before lock
     - ``sfb_seed_1``, ``sfb_seed_2``
     - The read addresses of the first frame after a start differ.
   * - ``imc_top`` (108)
     - ``sfb.v`` line 68, ``u_chan0``: ``read_last`` never true
     - ``sfb_seed_1``, ``sfb_seed_2``
     - ``rd_en`` stays high after phase 93.
   * - ``imc_top`` (111)
     - ``axil_regs.v`` line 315: ``read_step1`` without its reset
     - ``axil_regs_seed_1``, ``axil_regs_seed_2``
     - ``coef_read`` is high in the first bus cycle of a reset that falls at
       the edge accepting a coefficient read (2 errors in each run).

The ``chan_reset`` run is new. It resets one partition thirteen times. Twelve
resets come in traffic, one in each edge of a slot and 3 to 6 edges long, and
one comes in the middle of the clear. The run checks that the partition
still works at the first edge that samples ``rst_n`` low, that every output
is at its reset value from the second, that ``sts_ready`` rises 130 edges
after the first edge that samples the release, and that ``out_valid`` comes
1,020 edges after every slot's ``rx_valid`` once the partition has locked
again at the earliest edge that the port protocol allows. The register bank
runs now also reset the bus domain in each half cycle of a coefficient read
and read the word back after the release, and check ``bvalid``, ``rvalid``,
``coef_write`` and ``coef_read`` low in every bus cycle of reset.

None of these six changes a port of the top:

- Mutant 13 drives the written word on ``A_DOUT``, but the output register
  of ``chan_odly`` loads only in the cycle after a read access, and a write
  in that cycle changes ``A_DOUT`` only at the edge that ends it. Sign-off's
  check runs without the wrapper's assertion.
- In function, mutant 15 moves the partition's reset two edges earlier at
  both ends. The top's own reset holds the valid bits of ``out_align`` low
  from the same edge, and the top waits 160 cycles after its release before
  it locks. Under ``test_mode`` the partition's reset comes two edges after
  the pin instead, and the ``reset_clk`` run reads the registers 180 cycles
  after the release.
- Mutant 22 holds ``out_valid`` for one edge, and the top's reset falls two
  edges earlier, or at the same time under ``test_mode``, and holds the
  valid bits of ``out_align`` low.
- Mutant 95 moves only the synthesis reads of the first frame after a lock.
  That frame reads inverse blocks -3 to -8, which the clear left at zero, and
  the count is back at 0 at its end.
- Mutant 108 lets the reads go on through phases 93 to 44, which is 48 reads
  more, so the count is back at output 0, term 0 when the next frame's reads
  start in phase 45. The extra words land outside phases 48 to 95, where the
  shared MAC takes the synthesis terms, and none of them meets a write of
  port A on its address.
- Mutant 111 keeps ``read_step1`` for one bus cycle into the reset. The
  coefficient bank's read register has an asynchronous reset, so the extra
  enable loads nothing, and the next read loads it again in its own step 1.

Two survivors change no unit output, port or register, so no test can catch
them. Both are proved equal to the RTL (``make eq-mutants``, below), and the
table gives the cycle-level reason. Applied by hand, both leave every
partition unit run passing.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - drawn in
     - place and change
     - why nothing shows it
   * - ``imc_chan`` (99)
     - ``fft16.v`` line 449: position 0 of the forward working set never
       takes a bottom result (``s3_bottom == position`` stuck at 0)
     - Butterfly i of stage s pairs u with u + 8/2^s, and a spectrum read
       takes an odd bottom position, so ``s1_bottom`` is never 0 while
       ``s1_valid`` is high. The stage 2 and stage 3 tags load only with
       their valid bits, so ``fwd_bottom`` of position 0 is never true in
       the RTL either. Run 34 drew the same change and proved it
       equivalent. Sign-off's own proof of release 5.0 stopped at its limit
       of eight frames without an answer.
   * - ``imc_top`` (101)
     - ``afb.v`` line 86, ``u_chan0``: ``read_branch`` without its reset
     - ``hold`` is high in reset and for the 128 edges of the clear that
       follows every release. It opens the read gate and loads 0 at the
       first edge after the release. Until then ``reading`` and ``rd_addr``
       are held by the reset, and no read can start before the lock.

Each mutant's change is kept as a patch in ``tests/mutants/``, written from
the change that sign-off's mutant list gives for it. ``make eq-mutant-99``
and ``make eq-mutant-101`` apply it to a copy of the RTL, synthesize the
copy, and prove the netlist equal to the unchanged RTL from a two-cycle
reset. Every input is free but ``scan_en`` and ``test_mode``, which are held
at 0, and every start value of the netlist's registers without reset must
act as some start value of the RTL's. Synthesis proves its own steps from
the copy that it read to the netlist, so the result holds for the mutated
RTL.

On the whole partition both proofs ran out of their 600 s with no answer,
because the search found no relation between the registers. So each is
proved on the smallest design that holds its reason:

- Mutant 99 on ``fft16`` alone. The reason lies inside the unit, so the
  proof holds whatever the unit's inputs do.
- Mutant 101 on ``afb_reset_env`` (``tests/mutants/afb_reset_env.v``), which
  connects the partition's reset synchronizer, ``chan_seq`` and ``afb`` as
  ``imc_chan`` does and leaves every other input free. ``afb`` alone is not
  equal, since its ``clear`` input is free there and a reset may end with
  no clear.

.. list-table::
   :header-rows: 1

   * - target
     - design, change
     - result on the release 5.0 RTL
   * - ``eq-mutant-99``
     - ``fft16``, ``fft16_bottom_position_0.patch``
     - equal, 90 s, 325 compare points, 1,746 registers in the netlist
   * - ``eq-mutant-101``
     - ``afb_reset_env``, ``afb_read_branch_no_reset.patch``
     - equal, below 1 s, 93 compare points
   * - ``eq-mutant-bad``
     - ``fft16`` with the same change on position 1
     - different, first at ``mul_im[0]``
   * - ``eq-mutant-bad``
     - ``afb`` alone with mutant 101's change
     - different, first at ``rd_addr[0]``

The targets print one line for each proof, such as::

   mutant fft16_bottom_position_0.patch against the RTL: equal
   mutant afb_read_branch_no_reset.patch against the RTL: equal

Only an answer of equal passes. An answer that is not reached within the
budget fails the target as undecided. ``eq-mutant-bad`` passes only when both
of its cases end with a difference. The proofs are not part of ``make ci``.
Sign-off's mutant check still counts both mutants as survivors, since it
judges mutants by its testbench runs alone.

Against release 4.0 the list has changed as follows:

- The ``chan_seq`` mutant that sets ``phase`` to 16 instead of 0 while held
  is now caught by the ``reset_bus`` run (mutant 11 of the top).
- The inverted select of the partition's reset bypass (mutant 15) is new.
  Release 1.0 drew the same select stuck at 0, which the ``reset_clk`` run
  catches.
- The other seven are the same changes as in release 4.0, with new numbers
  (12, 20, 95, 98, 101, 110 and 113 there).

The numbers are those of each draw, which does not move with the testbench
but does with the RTL. In release 1.0 the list also held the ``fft16``
mutant that removes the write of a butterfly's bottom result to position 0,
and the clock gate of the canceller's second desired-sample register, which
release 2.0 no longer has. Mutants caught, against the bars of 26 of 30 over
all modules and 14 of 20 in control logic:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - release 1.0 run
     - release 1.1 RTL, new checks
     - release 2.0 RTL
     - release 3.0, run 34
     - release 4.0 RTL
     - release 5.0 RTL
   * - ``imc_chan``
     - all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 27 of 30
   * - ``imc_chan``
     - control logic
     - 16 of 20
     - 16 of 20
     - 17 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20
   * - ``imc_top``
     - all modules
     - 27 of 30
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 29 of 30
     - 30 of 30
   * - ``imc_top``
     - control logic
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 17 of 20
     - 17 of 20

The release 5.0 draws set aside five mutants by the check's rule, without
proof, and replaced them. In ``imc_chan`` they are a clock gate's test pin
and the clear value of ``shift`` in the canceller. In ``imc_top`` they are a
test pin, the ``run`` term of the reference address gate and the clear term
of the energy result's gate. The decision window testbench catches no
further mutant, since the survivors of the top lie outside the boundary
decision.

Survivors at two lanes
^^^^^^^^^^^^^^^^^^^^^^

Sign-off's draws on the release 7.0 RTL left nine survivors, five in
``imc_chan`` and four in ``imc_top``. Six are release 6.0's changes under
new numbers, in modules that release 7.0 did not touch. Three are new: the
second lane's shifter, the FFT's drain count and the test hold of the
two-port wrapper that now holds the reference delay lines.

The shifter clamps the update term of each lane and part at 2^18 in half
LSB, that is 8.0 in tap units. A term passes the clamp only when
``MU * e * s_i / (P + DELTA)`` is above 8, and the 40 LSB of noise in the
cases keep ``P`` too large for that. Before this change no case took lane
1's terms past the clamp (the largest imaginary term was 181,533 in half
LSB, in the third ``fullscale`` segment), while lane 0's imaginary term
passed it four times there. The ``fullscale`` case therefore has a fourth segment of 160 slots,
with a tone at the centre of every positive subband, no noise, and only the
analysis bank's leakage in the mirrored subbands, with ``MU`` and ``DELTA``
at 0 and adaptation forced on. Its update terms pass the clamp in both
signs on both lanes (451 imaginary terms of lane 1 above it), and its shift
reaches -3 on lane 1 with a nonzero term. The generator stops unless
``fullscale`` takes a lane 1 imaginary term above 2^17 LSB, which is past
the clamp after rounding, and ``bench-cases-lanes-bad`` sees that stop at
one lane.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - drawn in
     - place and change
     - kind
     - what catches it, or why nothing can
   * - ``imc_chan`` (18)
     - ``nlms.v`` line 1036, lane 1's positive clamp of the imaginary term
       removed (``over_im`` of ``g_sft[1]`` stuck at 0)
     - caught
     - ``fullscale+skip``, from slot 8 of the fourth segment
       (``bench-clamp-bad``), and the canceller's unit test (``make
       nlms-mutants``, ``nlms_lane1_over_im.patch``)
   * - ``imc_chan`` (13)
     - ``imc_chan.v`` line 532, ``u_mem_syn`` read enable high in writes
     - unit run
     - every partition run, on the wrapper's check of a read and a write
       on port A in one cycle. No port shows it (release 5.0's mutant 13).
   * - ``imc_chan`` (22)
     - ``chan_odly.v`` line 151, ``out_valid`` without reset
     - unit run
     - ``chan_reset`` (``out_valid 1 after edge 14197, expected 0``). The
       top's reset holds ``out_align`` (release 5.0's mutant 22).
   * - ``imc_chan`` (97)
     - ``sfb.v`` line 99, ``read_i`` cleared to 4
     - unit run
     - ``sfb_seed_1`` (``rd_addr: got 11, expected 51``). The first frame
       reads blocks that the clear left at zero (release 5.0's mutant 95).
   * - ``imc_chan`` (100)
     - ``fft16.v`` line 449, position 0 never takes a bottom result
     - equivalent
     - ``eq-mutant-99``: a spectrum read never has bottom position 0
   * - ``imc_top`` (111)
     - ``sfb.v`` line 68, ``read_last`` never true
     - unit run
     - ``sfb_seed_1`` (``rd_en: got 1, expected 0``). The extra reads meet
       no write (release 5.0's mutant 108).
   * - ``imc_top`` (104)
     - ``afb.v`` line 86, ``read_branch`` without reset
     - equivalent
     - ``eq-mutant-101``: the clear after every reset loads it first
   * - ``imc_top`` (27)
     - ``fft16.v`` line 561, ``drain_m`` without reset
     - equivalent
     - ``eq-mutant-drain``: ``run`` is low in every reset and clear, and
       the count loads 0 while ``run`` is low, before any drain read uses it
   * - ``imc_top`` (98)
     - ``mem_2p256x32.v`` line 39, port A's ``MEN`` not held low under
       ``test_mode`` (``two_lanes.u_mem_ref``)
     - equivalent in function
     - ``eq-mutant-test-hold`` with ``test_mode`` at 0. Under
       ``test_mode`` the block does not cancel, and leaving it clears every
       memory, so no supported sequence shows the extra accesses.

``eq-mutant-drain`` proves the patch in ``fft16_reset_env``
(``tests/mutants/fft16_reset_env.v``), which connects the reset
synchronizer, ``chan_seq`` and ``fft16`` as ``imc_chan`` does. In
``fft16`` alone, with ``run`` and ``clear`` free, it differs at
``drain_index[0]``, which is the failing case. ``eq-mutant-test-hold``
proves ``mem_2p256x32`` with the SRAM as a box compared at its pins, and
with ``test_mode`` free it differs, which is the other new failing case.
The rule against pulses on the SRAM's inputs between clock edges is dropped
for that proof, because the SRAM samples them only at the edge and the rule
alone left it undecided. Sign-off still counts the eight remaining
survivors, since it judges mutants by the top-level testbench alone.
