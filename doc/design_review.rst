Springer-IMC design review
==========================

The plan was reviewed against the requirements before design work began,
again after the first specification, for the channel mask of release 1.1,
for the area recovery of release 2.0, for the metal-only ECO of release
2.1, for the 150 MHz timing plan of release 3.0, for the power plan of
release 4.0, for the single-port memories of release 5.0, for ECO 3 of
release 5.1, for the portrait outline of release 6.0 and twice for the
two-lane derivative of release 7.0, before and after its first synthesis
and placements. Each finding below is a case that fails on the plan as it then
stood. The fix is the one now in the specification.
The last column names the testbench run (``+test=NAME``), the assertion, the
project check (a make target) or the layout run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``chirp_start`` in mid-frame restarted the frame counter, so the FFT
       pass and canceller slots in flight were lost and later samples left at
       988 or 1,022 cycles.
     - serious
     - The frame grid runs free from lock. ``chirp_start`` only sets a tap
       clear for the next frame boundary.
     - ``chirp``: chirp starts at random phases on and off the grid, latency
       1,024 on every sample, gap at most 12.
   * - DR-2
     - Per-channel valids 3 or 12 cycles apart gave one channel 1,021 cycles
       of latency or a block shifted by a sample.
     - serious
     - One shared ``rx_valid``. A strobe off the 12-cycle grid is dropped and
       counted, and the grid does not move.
     - ``offgrid``: off-grid and missing strobes, ``DROP_CNT``, latency on
       every channel.
   * - DR-3
     - Rotating the stored 16-bit sample by 45 degrees overflows it
       (32767 + j32767 becomes j46341).
     - serious
     - Raw samples are stored. The half-bin rotation acts on the branch sums
       and inverse-FFT outputs at full width.
     - ``fullscale``: full-scale interference at every rotation phase,
       bit-exact against the model.
   * - DR-4
     - P updated by new minus dropped sample read a word already overwritten,
       so P stayed at its cleared value and the taps diverged.
     - serious
     - P is the sum of the four squares of the prefetched delay line.
     - ``workload``: bit-exact taps and errors against the model over
       interference on every subband.
   * - DR-5
     - Two lanes needed two reads and two writes of ``u_mem_tap`` in one cycle,
       and two-word taps with two lanes need 34 accesses per slot against 24.
     - serious
     - Prefetch in cycles 4 to 7 of the previous slot into a second register
       set. Two-word taps with one lane only. Per-cycle port tables.
     - Assertion in ``mem_2p256x32`` against two operations on one port and a
       write meeting another access of one address, active in every run.
   * - DR-6
     - An asynchronous ``bus_rst_n`` cleared ``cfg_*`` at an arbitrary instant
       while ``clk`` ran, so two partitions could see different values.
     - serious
     - Both resets pass a synchronizer, minimum lengths are stated, and no
       port accepts a transfer during its reset.
     - ``reset_clk``, ``reset_bus``, ``reset_both``: each reset alone and
       together at minimum length, mid-traffic, at each phase of a bus
       transfer, an access in the first cycle after.
   * - DR-7
     - Registering ``scan_en``, ``test_mode`` and ``rst_n`` at the partition
       pins put them on the chains or delayed them by two cycles.
     - serious
     - These ports are unregistered buffered nets, and the partition reset is
       bypassed under ``test_mode``.
     - Scan shift simulation through every chain of both routed netlists
       (``scan-shift``), passing on the layouts of the release run (run
       15c).
   * - DR-8
     - The partition outline left out the 10 um halos, so utilization was
       55.9 % and not 53 %.
     - serious
     - Halos are counted in the outline.
     - Floorplan check in CI, utilization measured from the placed database
       of each level.
   * - DR-9
     - The adapt flag of frame t arrived during slot 7 of frame t - 1.
     - lesser
     - The flag is latched with ``frm_start`` and holds for the frame.
     - ``adapt``: flag changing every frame, bit-exact.
   * - DR-10
     - Broadcast paths from the north end of the top column to partition 3
       ran up to 1.9 mm.
     - lesser
     - Coefficient bank, frame control and detector sit at mid-height, and
       both ends of every broadcast are registered.
     - Flat timing across the hierarchy at every corner (``flat-timing``):
       broadcast setup +2.879 ns in ``func_aged`` at the slow corner, run
       15c.
   * - DR-11
     - ``bus_clk`` and ``clk`` entered on different edges with zero skew
       assumed.
     - lesser
     - Both enter side by side at mid-height of the east edge, with trees
       balanced at the crossing registers.
     - Flat timing of every ``bus_clk`` to ``clk`` path (``flat-timing``):
       +1.055 ns setup in ``func_aged`` at the slow corner, run 15c.
   * - DR-12
     - The latency estimate counted block collection twice.
     - lesser
     - Exact latency table in the specification.
     - ``workload``: ``FIGURE latency_cycles``, held to 1,024 by the goal.
   * - DR-13
     - The FFT drain and ``u_mem_syn`` could put three operations on two
       ports in one cycle.
     - lesser
     - Per-cycle port table for every memory.
     - The wrapper assertion of DR-5.
   * - DR-14
     - Output registers balanced to the partitions' latency leave little of
       the 3.7 ns output budget.
     - lesser
     - An early clock branch is allowed for the ``out_align`` registers.
     - Sign-off slack on ``out*`` ports in every mode and corner, met in
       run 15c.
   * - DR-15
     - SRAM clock-to-output with OCV is 5.59 ns, aged 5.89 ns.
     - lesser
     - Every read port lands in a flip-flop at the macro's pins.
     - Sign-off setup at the slow corner in ``func_aged``: +0.409 ns on the
       partition's worst path, a ``u_mem_tap`` read into the NLMS taps,
       run 15c.
   * - DR-16
     - One partition view per corner serves both ``func`` and ``func_aged``,
       so aged hold across the partition boundary is 40 to 90 ps optimistic.
     - serious
     - Cross-boundary hold in the aged modes is judged by flat timing at
       sign-off's RC corners, once it agrees with the partition's sign-off
       within 10 ps inside the partitions.
     - Flat timing (``flat-timing``) on the layouts of run 15c: inside the
       partitions within 0.1 ps of the partition's sign-off in every mode and
       corner whose worst path runs between registers, then aged hold across
       the partition edge +0.211 ns in ``func_aged`` and ``shift_aged`` at the
       fast corner, where the views, now timed at sign-off's RC corners,
       read 8 ps more.
   * - DR-17
     - A change of sample phase (or a stray ``rx_valid`` at lock) left every
       later strobe off the grid, so all four channels stopped until reset.
     - serious
     - After eight consecutive empty slots the top clears the partitions and
       locks again, with a sticky event and a counter.
     - ``relock``: phase change and stray strobe after a clear.
   * - DR-18
     - A partition counting samples from its own ``sts_ready`` could take a
       strobe that the top ignored, one sample ahead of the frame grid.
     - serious
     - The top alone accepts samples. A partition writes a sample only on a
       registered ``smp_acc`` from the top.
     - ``reset_clk`` and ``relock``: lock at every phase after a clear,
       bit-exact.
   * - DR-19
     - An empty grid slot left the history value and the output undefined.
     - lesser
     - An empty slot writes a zero sample, advances every pointer and still
       produces its output 1,024 cycles later, and is counted.
     - ``offgrid``: missing strobes, ``EMPTY_CNT``, bit-exact.
   * - DR-20
     - A reset of one domain alone cleared registers feeding the other domain
       through reset-to-output arcs that STA does not time.
     - serious
     - Registers that feed the other domain take a synchronous reset through
       D, so every change is a timed path.
     - ``reset_clk`` and ``reset_bus`` in mid-traffic, and the sign-off
       timing of the crossing paths.

Release 1.1 adds the channel mask of the interference detector (``CH_MASK``)
as an ECO on the routed release 1.0 layout. The change was reviewed in the
same way, against the requirements and the changed specification. The rows
below failed on that specification, and each fix is now in it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - ``CH_MASK`` is cleared while the detector state is set, with
       ``THR_ON`` = 65536, ``THR_OFF`` = 0 and ``ADAPT_MODE`` 0. Every
       decision then compares S = 0 with ``THR_OFF``, and since 0 >= 0 the
       state and the flag stay 1 for good. The table for a cleared mask gives
       0. With ``THR_ON`` = 0 and ``THR_OFF`` = 16384 a set state clears at
       the first decision, so the alternation starts with 0 and not with 1.
     - lesser
     - The table gives the flag from the state as it stands. With S = 0 a
       clear state is set only if ``THR_ON`` is 0, and a set state stays set
       only if ``THR_OFF`` is 0. The flag is therefore 0 from the first
       decision when neither threshold is 0, keeps the state when only
       ``THR_OFF`` is 0, alternates from the state when only ``THR_ON`` is 0,
       and is 1 when both are 0.
     - ``mask``: its fourth segment clears the mask and walks through every
       ``ADAPT_MODE`` and both thresholds at 0 and not 0, with the state set
       and clear, ``STATUS.ADAPT`` and the outputs checked against the model.
   * - DR-22
     - With ``CH_MASK`` = 0x7 and an interferer of 4,000 LSB on channel 3
       alone, the interface leaves channel 3 out of S. The arithmetic
       section and the frame schedule still add all four energies and give
       no edge for the mask. A model that follows them sees nrg of about
       250,000 against ``THR_ON`` = 65536 and flags every frame, while a
       correct design flags none, so the bit-exact compare fails.
     - serious
     - The detector of the arithmetic section adds the nrg of channel N only
       where bit N of ``CH_MASK`` is set, taken at the third edge before the
       boundary, and the frame schedule says the same. The model takes the
       mask of each decision as an input.
     - ``mask``: the model takes the mask per decision. Writes at B - 5 and
       B - 3 with the grid locked on one ``bus_clk`` phase, and at B - 4,
       B - 2 and B with it locked on the other, every flag and output
       bit-exact against the model.
   * - DR-23
     - The four ``CH_MASK`` flops are the only new registers. The
       specification makes every flop a scan flop stitched by location after
       the first global placement, which the ECO does not rerun, and names no
       chain for them. Placed as plain flops they drop out of full scan, and
       the scan shift check still passes, because it traces only the flops
       that are on a chain.
     - serious
     - The ECO places the four as ``sg13g2_sdfrbpq_1`` on ``scan_en`` and
       stitches them into the ``bus_clk`` chain (bit 17) between two
       neighbouring flops of that chain, which grows by four flops. Every
       other chain keeps its release 1.0 length.
     - ``scan-shift`` on the ECO layout (``make project-checks-eco``): chain
       17 four flops longer (1,015 to 1,019), the other chains unchanged, all
       18 shifted without error. Sign-off's ``equiv`` and the ECO's own proof
       (``eq-eco``) hold the four flops to the patched synthesis.
   * - DR-24
     - Channel 3 saturates and is masked (``CH_MASK`` = 0x7) with the
       thresholds at reset. A real interferer of 1,050 LSB on channels 0 to 2
       gives nrg of about 17,200 on each, so S is about 51,700 against
       ``THR_ON`` = 65536 and no frame is flagged. On four working channels
       the same interferer gives about 68,900 and is flagged. The
       specification says that the other three keep adapting, but not that
       the thresholds apply to the masked sum.
     - lesser
     - The channel mask section states that the thresholds compare with the
       sum of the counted channels. To keep the detection amplitude, software
       scales ``THR_ON`` and ``THR_OFF`` by the number of set bits over four.
     - ``mask``: with channels masked, every flag against the model, which
       compares the thresholds with the masked sum. The scaling advice is
       software's and is not tested.
   * - DR-25
     - To mask a saturated channel software must know which one it is, but
       ``EVENTS.SAT`` is the OR of the four ``sts_sat`` and no register names
       the channel. A masked channel 3 that still saturates sets ``SAT`` again
       after every clear, so a later saturation of channel 0, which then
       drives S over ``THR_ON`` in every frame, shows nowhere.
     - lesser
     - None in release 1.1, because the ECO adds no other register. The
       channel mask section states that the channel to mask is found from the
       receiver's status outside the block, and that ``SAT`` cannot show a
       second channel while a saturating channel is masked.
     - None. The limit is stated in the channel mask section of the
       interface.
   * - DR-26
     - Software in ``ADAPT_MODE`` 2 writes ``ADAPT_MODE`` = 0 at B - 2 and
       ``CH_MASK`` = 0x7 four edges later, at B + 2. The mode counts for B
       and the mask only for B + 96, so decision B is automatic with the
       saturated channel 3 still counted. The state is set, and every channel
       adapts for one frame because of channel 3.
     - lesser
     - The channel mask section gives the order. ``CH_MASK`` is written
       first and ``CTRL`` only after its write response, so the ``CTRL``
       write is performed at least two ``bus_clk`` edges later. The mask
       window closes three edges before the mode's, so a mode that counts for
       B then always finds the new mask.
     - ``bench-window``: with a mask set, ``CTRL`` written at B - 1 and B,
       the thresholds at B - 2 and B - 1 and ``CH_MASK`` at B - 4 and B - 3,
       the mask first and ``CTRL`` after its response (both count for B),
       and this case's order (the mode counts, the mask only for B + 96),
       ``STATUS.ADAPT`` of every frame against the decision. ``mask``: the
       mask's own edges against the model. The order itself is software's.
   * - DR-27
     - The area recovery plan of release 2.0 summed to 91,000 um2 (14.6%),
       or 107,500 with its reserves, against the 124,967 um2 that a 20% cut
       of 623,967 um2 needs. With the corrections below it fell to about
       70,000 um2.
     - serious
     - The plan lists the exact changes with corrected savings (about
       77,000 um2, 12%), states the gap and why the FFT's working sets stay,
       and the measured figure goes into the run records and, if short, into
       the pending list.
     - ``make breakdown`` and the flat synthesis of each attempt, in the run
       records of release 2.0.
   * - DR-28
     - Merging the FFT's operand and sum-and-difference stages multiplies at
       c + 1. Forward stage 0 butterfly i then multiplies in phase 31 + 3i,
       the rotation of branch i + 9 (clashes at 34, 37, 40, 46 and 49, and no
       order of stage 0 is valid), and ``nrg_valid`` moves from phase 82 to
       81 at the partition's port.
     - serious
     - The merge is made without moving a phase: the decode is registered in
       the issue cycle and the working set is read straight into the sum and
       difference registers, so the product and the write-back stay at
       c + 2 and c + 3.
     - All twelve testbench runs compare ``nrg_data`` and ``nrg_valid``
       through the detector's flags, and the schedule check of the shared
       multiplier.
   * - DR-29
     - Writing the squares that ``nrg`` forms into ``u_mem_tap``: in phases
       76 and 77 both ports read slot 7's taps, and the oldest square of
       subband 7 must be read in phase 72 or 73 before the write of phase
       74 replaces it, or slot 7's P, r and the tap update differ. Buffering
       the squares costs 4,400 to 10,000 um2 against 9,000 saved. The change
       also clashed with removing port B's write register, did not fit two
       lanes and left the memory table stating that P is not stored.
     - serious
     - The change is dropped. The canceller keeps its squarers, and
       ``u_mem_tap`` holds the taps alone, as before.
     - None needed: the memory map and port table are those of release 1.1.
   * - DR-30
     - Letting synthesis remove constant and equal registers saves 68 flops,
       4,318 um2 with scan, not 10,000.
     - lesser
     - Dropped, also because the sign-off comparison with the RTL could no
       longer pair those registers.
     - None needed.
   * - DR-31
     - The three-multiplier canceller product needs 25 x 16 and two 24 x 17
       products (ne is 24 bits) and three pre-adders, so it saves about
       14,500 um2, not 18,000, and a pre-add, a product and a 42-bit sum in
       one cycle against release 1.1's +0.409 ns of aged setup slack.
     - lesser
     - Saving restated. The pre-sums or the product sums are registered
       where placed timing needs it.
     - The twelve testbench runs and the normalized-error assertion; placed
       and signed-off timing of the partition.
   * - DR-32
     - FFT stages 2 and 3 run one trivial butterfly a cycle in phases 16 to
       31 and 62 to 77, while non-trivial rotations hold the shared product
       registers in 16, 19, 22, 25, 63, 66, 69, 72 and 75. The rotator's
       trivial product of branch 0 needs its operand, which is valid only in
       phase 4.
     - lesser
     - Trivial products keep registers of their own, counted against the
       saving.
     - The twelve testbench runs and the schedule check.
   * - DR-33
     - The top column at 56% is about 148 um wide, so with a partition aspect
       of 5.45 the die is 2,961 x 2,171.5 um, 1.364:1, not 1.39:1, 0.014
       from the lower limit.
     - lesser
     - The partition's aspect becomes 5.6, which gives about 1.40:1 at any
       area near the target.
     - The die's aspect in the top's sign-off figures and the die-area goals
       in the configurations.
   * - DR-34
     - The spare cells had no count, tolerance or order against the scan
       stitch, and the clock of the top's spare flops was open, so a spare
       flop on the wrong clock could stop the scan shift check.
     - lesser
     - 1% of the level's cells in whole groups, at least 0.8%, fixed before
       the first global placement, so that the stitch after it takes the
       spare flops in; each spare flop of the top on the clock and reset of
       its group's domain, in that domain's chain.
     - ``make floorplan-check`` with its failing case, and the scan shift
       check through every chain.
   * - DR-35
     - The plan's breakdown table gave 51,946 um2 for the small units, whose
       figures add to 50,946, and the release 2.0 section named two trunk
       repeaters where the floorplan section names three buffers.
     - lesser
     - Corrected.
     - None needed.
   * - DR-36
     - The metal-only checks (the ``[frozen]`` table, the mask comparison)
       start from the release top as make rebuilds it. A rebuild that came
       out differently, after a tool change for example, would pass them,
       and masks would be swapped onto wafers whose base layers differ.
     - serious
     - The rebuilt release top's GDS must match a committed fingerprint of
       the released GDS, every cell and layer, before the ECO GDS and the
       mask comparison are made.
     - ``make start-check`` with ``start-check-bad``.
   * - DR-37
     - With ``ADAPT_MODE`` forcing adaptation off, ``CANC_EN`` set again
       clears the taps, which then stay zero, so nothing is cancelled.
       Release 2.0 kept the frozen taps, and no document said so.
     - serious
     - Kept as the change asks (the resume frame writes its taps from zero
       whether it adapts or not). The interface document states the case and
       what software must not do.
     - ``resume`` with adaptation forced off.
   * - DR-38
     - The new ``CH_MASK[0]`` to ``sat_q`` path has 0.263 ns of hold slack in
       ``func_aged`` at the fast corner, below the 0.284 ns ``bus_clk`` to
       ``clk`` margin published for release 2.0, and the ECO top's flat
       timing had not been run.
     - serious
     - Flat timing runs on the ECO top in its project checks, and the
       integration notes give release 2.1's margins.
     - ``make project-checks-eco`` (``flat-timing``), run 27.
   * - DR-39
     - The hand-off folder could be built from ECO results that predate the
       ECO stage, since old check folders were reused.
     - lesser
     - The release's hand-off is built only after a clean ``make signoff``,
       whose project checks rewrite the ECO's check folders.
     - Run 28.
   * - DR-40
     - ``CH_MASK`` cleared at W, a flag sampled at W and a clear of ``SAT``
       at W + 4: ``SAT`` reads 0, while the specification said it stays set
       whenever the mask counted the flag.
     - lesser
     - The outcome is stated as the flags sampled at or after the clear,
       each gated by the mask in force before its edge, and the mask after
       ``bus_rst_n`` is given.
     - ``sat_mask`` (pulse, mask write and clear trials).
   * - DR-41
     - The channel mask section still said that the mask acts on the
       detector's sum alone and that a masked partition reports ``SAT``.
     - lesser
     - Rewritten.
     - None needed.
   * - DR-42
     - The ``CANC_EN`` write window was given only in the top's section, and
       "cleared and set again between two boundaries" was ambiguous for
       writes that straddle a boundary.
     - lesser
     - ``CTRL`` fields and ``DELTA`` join the interface's window table, and
       the toggle case is defined by the frame window B - 96 to B - 1.
     - ``resume`` (writes at B - 1 and at B, toggle within one frame).
   * - DR-43
     - The top's section said the one-cycle ``tap_clr`` before lock reaches no
       partition, while the partition copies the per-frame controls in every
       cycle before lock.
     - lesser
     - Corrected: the pulse is copied and overwritten at the next edge while
       the canceller does not run.
     - ``resume`` (frames after reset and after a ``RUN`` restart).
   * - DR-44
     - The ECO section said only the touched nets are rewired, while the
       router moved 40 neighbouring nets, one of them a gated ``bus_clk``
       leaf, and the change touches 11 masks up to TopMetal1.
     - lesser
     - The section and the run record name the neighbours, the clock net and
       the masks.
     - ``make mask-diff``, run 26.
   * - DR-45
     - The old OR reused as channel 2's buffer, with all four inputs on one
       net, and the two inverters that drive nothing leave stuck-at faults
       that no pattern can test.
     - lesser
     - Noted in the ECO section. Full scan and the chain lengths are
       unchanged.
     - ``scan-shift`` through every chain.
   * - DR-46
     - The timing plan took the flow-to-sign-off offset from the tap read
       (0.15 ns), while sign-off's worst path, the FFT butterfly, reads
       +0.604 ns in the flow against +0.349 ns in sign-off (0.255 ns), so
       every gain needed was about 0.1 ns short. Run 30's 6.667 ns figures
       were read as the 7.35 ns ones less 0.683 ns.
     - lesser
     - The plan counts 0.255 ns, recomputes each class, and says that a
       layout built at 6.667 ns is not the 7.35 ns one less the period.
     - Run 30 (both layouts timed by class), sign-off of the release layouts.
   * - DR-47
     - ``bus_clk`` paths and the AXI ports lose 1.366 ns, not 0.683 ns, and
       were sorted only up to +1.2 ns in the partition's bound.
     - lesser
     - A class for every ``bus_clk`` endpoint; the top's endpoints were
       listed up to +2.0 ns, and none of ``bus_clk`` was below it.
     - Run 30, sign-off of the top at 6.667 ns.
   * - DR-48
     - The ``bus_clk`` to ``clk`` setup margin falls to 0.106 ns, less than
       the 0.12 ns step of the ``bus_clk`` balance, and any skew between the
       two clock pins in the SoC comes off it. ``clk`` to ``bus_clk`` had no
       figure.
     - serious
     - The crossing is a class of the top's repair, aiming at 0.25 ns. The
       integration notes give both directions and bound the pin skew by the
       margins.
     - ``make flat-timing`` on the release layouts.
   * - DR-49
     - The plan kept the release 2.0 core, but the floorplan script sized the
       core from the cell area at 53%, which at 6.667 ns gives
       2,853.60 x 510.30 um.
     - lesser
     - The partition's settings fix release 2.0's core (2,834.40 x 506.52 um,
       54.0% of the rows).
     - ``make floorplan-check``, run 32.
   * - DR-50
     - A tree net at the fanout limit made the SRAM clock advance skip to the
       next level, and where that level overshot the wanted advance the pin
       got none, silently. Run 31 also broke the fanout limit of 8 on two
       tree buffers.
     - serious
     - A full net gives way to the nearest net of the same parent. The stage
       fails when a pin's read misses the setup margin, an advance was wanted
       and no net gives one.
     - Run 32 (sign-off's electrical check); the stage seen to fail on run
       30a's tree with the bound set to 0.05 ns.
   * - DR-51
     - ``chirp_start`` and ``rx_valid`` had no budget at 6.667 ns; the
       floorplan section still gave the 7.35 ns share of the east budget;
       the reset minimum was stated only at 68 MHz; the plan quoted the
       port-register rule without macros (0.3 ns), where both levels hold
       macros (3% or 0.5 ns).
     - lesser
     - Corrected in the timing plan, the floorplan section, the top's reset
       section and the integration notes.
     - Sign-off's clocks check on both levels.
   * - DR-52
     - New clock-gate enables taken only from the schedule miss the loads
       that release 3.0 makes outside it: a clear, the grid off, reset
       through D and a tap clear. Examples: the output delay's frame count
       not cleared by a relock, configuration copies keeping the previous
       lock's values in frame 0, a tap-clear frame writing stale words.
     - serious
     - Every gate's enable holds each condition under which release 3.0
       loaded a value that is read later (load in phase 94, before lock or in
       a clear for the configuration copies; load or clear for the
       reciprocal and the canceller's registers; every edge while unlocked
       for the output stages). SRAM enables are unchanged.
     - ``make trace-release``: pins, partition ports and bus-readable
       registers equal to release 3.0 at every edge of all twelve runs
       (``relock``, ``reset_*``, ``coef``, ``adapt``, ``chirp`` among them).
       ``make eq-release-chan`` cannot prove it, because the partition's
       inputs are free there and the gating rests on the top's frame and
       sample protocol.
   * - DR-53
     - Gating the detector's sums on new energies moves the decision window:
       a ``CH_MASK`` write at B - 4 would no longer count, and a relock
       during interference would leave a stale total.
     - serious
     - The pair sums load in slot 7 phase 8 and the total in phase 9, the
       edges that the window of ``CH_MASK`` and the energies gives, and at
       every edge while the grid is off, where they clear. The comparisons
       stay ungated.
     - ``make bench-window`` (``bus`` and ``between`` runs),
       ``make trace-release`` (``STATUS``).
   * - DR-54
     - The partition goal rested on the repair row: without its 1.5 mW the
       plan gave 39.08 mW against 39.0.
     - serious
     - More RTL savings measured before any flow change: the canceller's
       operands, products and update terms held where the product is
       discarded, the sequencer's input and configuration registers, the
       output delay's pointers, and the FFT engine's decode and drain
       registers.
     - Sign-off's power of the partition with the release 3.0 flow.
   * - DR-55
     - A gated subtree built to the clock slew limit reads above 0.4 ns at
       sign-off, and unbalanced gated subtrees shift the SRAM clock advance
       and the worst paths between gated FFT groups.
     - serious
     - The tree keeps its 0.15 ns skew bound and is built to a leaf slew of
       0.20 ns at the slow corner with max RC, half the limit. The SRAM
       advance is planned before the tree and placed after it, as before.
     - Sign-off's clocks and electrical checks (runs 36 and 39); the SRAM
       advance in the clock-tree log.
   * - DR-56
     - Holding D on registers fed straight by an SRAM output adds a gate to
       the tightest read paths (tap memory into ``tap_word``).
     - lesser
     - No D hold on a register that an SRAM output feeds. The sample and tap
       words keep their plain load.
     - Sign-off's setup slack of the SRAM read class.
   * - DR-57
     - An enable from the other clock domain into a clock gate puts a
       crossing onto a pin that is timed before the flops.
     - lesser
     - Every enable comes from registers or pins of the gate's own clock:
       the register bank's gates from the ``bus_clk`` handshake, the others
       from ``clk`` registers. ``rx_valid`` enables its input gate inside
       the pin's budget.
     - Sign-off's crossings and gating checks.
   * - DR-58
     - Savings were overstated: the new gates draw power of their own, and a
       D held at zero toggles twice for every load.
     - lesser
     - Figures are taken from sign-off's power on the workload, not from
       the estimates.
     - ``make power-breakdown`` on the release layouts.
   * - DR-59
     - Judging each change at placement cannot see the clock tree or the
       repair after routing, and RTL activity leaves the new AND-OR nets to
       default propagation.
     - lesser
     - The flow's power report simulates the stage's netlist on the
       workload and can run after the tree and after routing.
     - ``make power-place`` with ``STAGE=6_cts`` and ``9_final``.
   * - DR-60
     - A repair that aims at sign-off and no more could remove the top's
       margin on the ``bus_clk`` to ``clk`` crossing, which the SoC's skew
       between the two clock pins comes off.
     - lesser
     - The crossing stays a repair class of the top with its own target.
     - ``make flat-timing``.
   * - DR-61
     - A mutant with a power-only enable stuck at one changes no port, so it
       would survive.
     - lesser
     - Sign-off replaces a mutant that a proof shows changes no output. New
       unit testbenches for the rotator and the synthesis bank catch the
       mutants that the changes there exposed.
     - ``make function-chan`` and ``make function-top``.
   * - DR-62
     - Gating the output stages on valid would change the data pins while
       ``outN_valid`` is low.
     - minor
     - The first stage loads at every edge while unlocked and in phase 11
       while locked, when the partitions change their outputs, and each
       later stage one edge after it.
     - ``make trace-release`` on ``outN_i`` and ``outN_q``.
   * - DR-63
     - The plan stated the scan chains of the partition only.
     - minor
     - The integration notes give the length of every chain at both levels.
     - ``make scan-shift``.
   * - DR-64
     - ``u_mem_syn`` on one port: the 48 synthesis reads fill phases 46 to
       93, where 13 inverse writes, 7 output-ring writes and 4 delayed
       output reads also fall, 72 operations in 48 phases (phase 55: the
       delayed read of slot 0 against the read of block f - 6; phase 47: the
       write of inverse output 3 against a read of block f - 4). The inverse
       writes cannot move later, because the same frame reads them.
     - serious
     - ``u_mem_syn`` stays two-port. Only ``u_mem_ana``, ``u_mem_ref`` and
       ``u_mem_tap`` become single-port.
     - The port tables of the single-port section; the wrappers'
       one-operation assertions in every simulation; ``make trace-release``.
   * - DR-65
     - The first area plan shrank only the macros and kept the logic, so
       the holding registers of the moved accesses were not counted.
     - serious
     - The holding registers (13 words, 416 data bits) are counted in the
       area plan, and the die goals were set from three single-port macros.
     - ``make breakdown``; the floorplan check on the placed partition;
       sign-off's goals on ``die_area_um2``.
   * - DR-66
     - A write of ``u_mem_ref`` moved past the frame's end took the new
       frame's ``head``: X_8 landed at 56 + ((head - 1) mod 4), over block
       f - 4, and slot 6 read wrong ages 0 and 3 in that frame.
     - serious
     - Every line word is written in its own frame, as its pair arrives.
       Only the desired samples wait, and their addresses (64 to 71) do not
       depend on ``head``. A held word carries its address wherever it has
       one.
     - ``make trace-release``; the canceller's unit testbench on the new
       tables.
   * - DR-67
     - The plan named a tap address hazard that cannot occur. The real limit
       is the canceller's one spare tap register: moving the read of w_2 of
       subband k + 1 from 12k + 11 to 12k + 13 loads the old w_2 into the
       filter.
     - lesser
     - The tap reads stay in phases 12k + 9 to 12k + 12, and the writes of
       subband k move to 12k + 13 to 12k + 16.
     - The canceller's unit testbench; ``make trace-release``.
   * - DR-68
     - Two lanes need 8 reads and 8 writes of ``u_mem_tap`` per slot, 128 a
       frame on one port, so the two-lane unit test could not pass on the
       single-port tables.
     - lesser
     - With two lanes the partition keeps the two-port macros and release
       4.0's port tables.
     - The two-lane canceller unit testbench in ``make unit``.
   * - DR-69
     - The held desired samples written in phases 0, 1, 2, 8 and 9 belong to
       the frame before. In the first frame after a clear there is none:
       X_7 comes from the FFT's output registers, which have no clear, so
       after a restart through ``CTRL.RUN``, a bus reset alone or a relock
       word 71 took the last X_7 from before the clear. Slot 6 read it as
       slot 7's desired sample, where release 4.0 read zero, and the output
       pins differed in frames 3 to 9 after the lock while ``out_valid``
       was low.
     - serious
     - A held write is made only after a locked frame has reached phase 80
       since the last clear (``pairs_seen``), and a clear drops every held
       write.
     - ``make trace-release`` (the ``relock``, ``reset_bus`` and ``coef``
       runs); the canceller's unit testbench, which holds the FFT pair
       through its clears.
   * - DR-70
     - The plan gave the requester select 0.2 ns of an empty cycle. The SRAM
       clock advance already spends that slack, and on a single-port macro
       the advance of the read is taken from the write and address paths,
       which now pass the select.
     - lesser
     - The advance of each single-port macro is set from its read and its
       input paths together.
     - Sign-off's timing of the routed partition in ``func_aged``; the run
       record gives both slacks at each SRAM clock pin.
   * - DR-71
     - The floorplan figures were those of four two-port macros. With three
       single-port macros and release 4.0's core kept, the rows would fill
       to about 49.6%, below the floorplan check's band.
     - lesser
     - The partition's core is derived again at 53% from the measured cell
       area, holding registers included.
     - ``make floorplan-check`` and ``make measure`` on the placed partition.
   * - DR-72
     - The rule that a read stays and a write moves was broken by every read
       of ``u_mem_ref``, and the canceller's prefetch and clock-gate tables
       still gave the two-port loads.
     - lesser
     - The rule reads that a read may move earlier within the window in
       which its register set is free. The canceller's tables give the
       single-port loads.
     - The canceller's unit testbench; ``make trace-release``.
   * - DR-73
     - The kit requires ``A_DLY`` tied high. The model and the Liberty
       ignore the pin, so a wrong tie would pass every simulation and
       timing check.
     - lesser
     - The single-port section states the ties: ``A_DLY`` high, ``A_BM`` all
       ones, every BIST input low.
     - The partition's floorplan check (``make floorplan-check``), whose tie
       rule finds every SRAM's ``A_DLY`` and ``B_DLY`` on a tie-high cell and
       its BIST enables on a tie-low cell in the placed layout; its failing
       case ``make floorplan-check-ties-bad`` takes ``u_mem_ana``'s
       ``A_DLY`` off its tie and fails on that rule alone. The equivalence
       proof of the final netlist also holds the wrapper's ties at the
       macro's pins.
   * - DR-74
     - The section claimed the same pins at every edge and named no check.
       Half of each single-port array is left out of the clear, and nothing
       showed that no read reaches such a word.
     - lesser
     - The wrapper checks in every simulation that each read finds a word
       cleared or written since the last clear began. The section lists its
       checks.
     - ``make unit``, ``make memory-stale-bad``, ``make trace-release``
       against release 4.0.
   * - DR-75
     - ECO 3 loads ``upd_skip`` from the next-state net of ``sat``, the end of
       the error path. The new branch and two gates could take setup from
       ``sat`` and leave too little for the spare flop at the aged slow
       corner.
     - serious
     - The branch stays on the next-state net, because the registers'
       outputs reach Metal4 and Metal5 and a branch there would reroute them
       whole. The slack of both endpoints is reported before and after the
       change.
     - Sign-off timing of ``imc_chan_eco`` in every mode, and the endpoint
       slacks of ``u_nlms.sat``, ``u_nlms.upd_skip`` (the spare flop) and
       ``u_nlms.sft_upd_en`` in the ECO run record.
   * - DR-76
     - The used spare flop might need a new clock, reset or scan connection,
       which would touch the clock tree, a reset net with wire above Metal3,
       or a scan chain.
     - serious
     - The spare flop was placed on ``e_valid``'s clock leaf and reset net
       and stitched into its chain when release 5.0 was built. The section
       says so, and the stage fails on any touched net with wire above
       Metal3.
     - The ``[frozen]`` clock tree and placement items of ``imc_chan_eco``,
       ``make scan-shift`` on the ECO layouts and ``eco_changes.tsv`` of
       stage ``10_spare``.
   * - DR-77
     - ``read_hold[0]`` takes an OR with the ID decode that is not gated by
       the read load. If ``read_addr`` moved under a read in flight, a read
       of another register could return bit 0 set.
     - serious
     - No change. ``read_hold`` loads only on ``read_step1``'s gated clock,
       and ``read_addr`` loads only on an accepted read, while
       ``s_axi_arready`` stays low until the response has gone. The section
       states this.
     - ``make eq-eco``, which proves the ECO top equal to the patched
       synthesis register by register, and the ``axi`` run, which reads
       ``ID`` among the other registers.
   * - DR-78
     - The section said that a relock in mid-slot never issues the cut
       slot's update. Update ops issued before the relock still pass the
       round stage.
     - lesser
     - Those ops drain within two cycles with their own slot's flag, and the
       new slot loads its flag in its cycle 5, before its update. The
       section says so.
     - ``relock`` on the patched cases, ``make trace-release`` against
       release 5.0.
   * - DR-79
     - The trace allows every output difference of a channel after its first
       skipped slot, so it cannot show a skip in the wrong slot, and no test
       had to saturate an error.
     - serious
     - The locked testbench compares every output of every run with the
       patched model's cases, and ``fullscale`` skips three updates. The
       canceller's unit testbench adds a skip segment at one and two lanes,
       with slot 7 and tap clears.
     - ``make bench-eco``, ``make unit-eco`` and the sign-off function
       checks of ``imc_chan_eco`` and ``imc_top_eco``. From release 6.0 the
       ``skip`` run saturates the error on all four channels (35 skipped
       updates), in ``make bench`` and the function checks of ``imc_chan``
       and ``imc_top``.
   * - DR-80
     - With two lanes slot 7's writes land in phases 95, 0, 1 and 2, not 1
       to 4 as the section said.
     - lesser
     - The section gives both lane counts.
     - ``make unit-eco`` (the two-lane canceller run).
   * - DR-81
     - The plan's 2.6:1 partition rounds to 192 rows, 733.32 um tall,
       repeating every 759.78 um, 20.1 half pitches of the top's 75.6 um
       TopMetal2 straps, so the top's grid script stops. Only 181, 191 and
       201 rows repeat on that grid, and only 191 lands in the band of 1.35
       to 1.45 tall. At 56% the top column is about 112 um wide, not 140 um,
       and with the 40 um gap the die is 1.446 tall, which top logic about
       4.5% smaller pushes out of the band.
     - serious
     - The partition core takes the row count nearest 2.6:1 whose repeat
       lies on the strap grid: 191 rows, repeat 756.0 um, 20 half pitches.
       The gap widens to 60 um, the channel limit, for a die of 2,107.68 x
       3,020.22 um (1.433 tall), neither utilization moved.
     - ``make floorplan-check`` (partition repeat) and ``make floorplan-plan``
       in CI, ``make floorplan-check-top`` (height over width, repeat,
       channels, gap), each with its failing case in
       ``make floorplan-bad``; sign-off's ``die_area_um2`` goals
       (run 53).
   * - DR-82
     - The ``bus_clk`` to ``clk`` crossing from the bank's threshold
       registers at the north end into ``ifd`` grows to about 1,500 um and
       loses about 0.3 ns, leaving about +0.19 ns, less than the 0.270 ns
       late ``bus_clk`` that the integration notes allow the SoC. The plan
       also named a configuration path to partition 3 that does not exist.
     - serious
     - A fence at mid-height of the column holds, through global placement,
       the bank registers with a timed path into ``clk`` (found by query),
       ``ifd``, ``frame_ctrl``, the registers that launch into partition
       inputs and both reset synchronizers. The wrong path is struck.
     - ``make flat-timing``: the four crossing classes in every mode and
       corner against the allowance, failing case ``make
       flat-crossing-bad`` (run 53).
   * - DR-83
     - With the four instances in R0 the pins of partitions 0 and 3 lie
       1.13 mm or more from the top column's middle. ``rx_valid``'s 3.8 ns
       partition budget assumed 0.91 mm, and the shift budget of 12 ns
       assumed 1.94 mm from the south edge to partition 0, now 2.86 mm.
     - lesser
     - Budgets derived again: ``rx_valid`` 4.3 ns and shift 13.0 ns in the
       partition's SDC, with ``rx_valid``'s pin at mid-height of the
       partition's west edge.
     - Partition sign-off with the derived budgets; the top's sign-off and
       flat timing of the ``rx_valid`` and shift paths (run 53).
   * - DR-84
     - The requirements fix a die about 1.4:1 wide, and the derivative is
       about 0.7:1.
     - lesser
     - The outline is stated as the derivative's own in the specification,
       the README and the release document. Release 5.1 stays the product
       at the requirements' outline.
     - The README's targets table, the release document and the pending
       row ``outline``.
   * - DR-85
     - The Makefile still applied ECO 3's patch to an RTL that held it, so
       ``make ci`` stopped at the patch and ``make signoff`` signed off the
       ECO levels of release 5.0, not the portrait layouts.
     - serious
     - The ECO configurations retire, no patch is open, ``make signoff``
       builds and signs off ``imc_chan`` and ``imc_top``, and the trace
       runs against release 5.1 with no allowed difference.
     - ``make ci``, ``make trace-release`` and a clean ``make signoff`` of
       the release commit (run 54).
   * - DR-86
     - The plan asked the top's hold repair to aim the clock crossings at
       the SoC's allowance, but the flow repaired every path to 0.1 ns, and
       release 5.1's hold margins stood only 0.031 and 0.068 ns above the
       allowance.
     - serious
     - In the layout flow's reading of the top's SDC only, the paths between
       the clocks carry 0.270 ns (late ``bus_clk``) or 0.234 ns (early) of
       uncertainty on top of the plain figure, so that setup and hold repair
       aim at the allowance. Flat timing fails any crossing below it.
     - ``make flat-timing`` and ``make flat-crossing-bad`` (run 53).
   * - DR-87
     - The floorplan check holds the derivative to its own band, so a clean
       sign-off would pass a die that departs from the requirements' outline
       with nothing to say so.
     - serious
     - The departure stands as the row ``outline`` in ``signoff/pending``,
       and the README and release document say that release 5.1 is the
       product at the requirements' outline.
     - ``signoff/pending`` and ``make floorplan-check-top`` (run 53).
   * - DR-88
     - The broadcast margins assumed sources at mid-height, but the fence
       is 809 um tall, so a launching register can sit 400 um off the middle
       (1.92 mm to partition 3's lowest pin), and ``rst_n`` was left out of
       the classes.
     - lesser
     - The section takes the distances from the fence's ends, accepts the
       smaller margin in writing and adds an ``rst_n`` row.
     - Flat timing's ``broadcast`` and ``reset_and_scan`` groups and the
       top's sign-off (run 53).
   * - DR-89
     - The plan's acceptance rule for the south-east SRAM pair (both
       macros inside the canceller's 80% box) cannot pass, since the pair
       is wider than the box.
     - lesser
     - The pair's centre must lie inside ``u_nlms``'s 80% box in x, and the
       fallback to the south-west corner applies if the canceller's
       centroid lies west of the core's middle.
     - ``scripts/unit_density.tcl`` on the placed partition (the
       specification's release 6.0 section).
   * - DR-90
     - The committed supply feed still listed release 5.1's points, 880 um
       outside the portrait die, and the integration notes gave 5.1's pins,
       clock insertion and outline.
     - lesser
     - The feed is written again from the final DEF, and the integration
       notes gain a release 6.0 section.
     - ``make power-feed-check`` and the hand-off (run 53).
   * - DR-91
     - The plan counted the second lane as 256 flops. Two lanes hold 1,024
       sample and tap bits against 384 and repeat the lane's operand,
       product, term and square registers, about 953 flops, so the cells
       come to 675,000 to 695,000 um2 and the core to 1.64e6 to 1.68e6 um2.
       The plan also took the die height for the 141-row core and a 180 um
       top column for about 150 um. A 143-row partition with 7-row channels
       then gives a top 1.46 to 1.49:1 wide, outside the band, and no
       partition height on the strap grid with 7-row channels lands in it.
     - serious
     - Die rows and channel rows are chosen together, with a repeat of a
       whole number of 10 rows, from the first synthesis at two lanes:
       147 core rows and 11-row channels (repeat 604.8 um), the top
       1.394:1 at 96a6cbe and 1.419:1 with the canceller's timing change.
     - The floorplan check (aspect band, repeat, channels) with
       ``make floorplan-aspect-bad``, ``floorplan-repeat-bad`` and
       ``floorplan-channel-bad``; sign-off's die goals once they join the
       limits.
   * - DR-92
     - Release 6.0 is 3.09 mW under the partition goal. The second lane adds
       about 4,400 reads of each south macro and 3,040 tap writes in the
       workload (1.5 to 1.8 mW as sign-off reads the SRAMs) and about 3 mW
       of logic, so the partition reads about 40.5 mW and the block 166 to
       168 mW, over 39.0 and 165.8 mW. A budget derived after layout would
       relax a locked goal.
     - serious
     - The goals stand, since the SoC's envelope does not grow with the
       lane count. Power is estimated by class before layout (40.4 to
       45.0 mW per partition) and the measures already in the RTL are
       named. After the first full pass three attempts follow (DR-97), and
       the release goes on with a miss only when all three have missed.
     - Sign-off's power goals at both levels; ``make power-breakdown`` and
       ``make power-place``.
   * - DR-93
     - The filter sum ``acc <= base - sum of products`` takes five operands
       a cycle at two lanes against three. With one lane it needed about
       0.18 ns of repair at 6.667 ns, and two more carry-save levels cost
       about 0.8 ns at the aged slow corner, about 1 ns short, with no room
       for a register inside the 4-cycle error budget.
     - serious
     - The canceller is synthesized alone at two lanes before layout, and
       the sum is kept in carry-save form and resolved in the error stage
       (07ab9ab, run 55).
     - ``make nlms-timing``, placed timing at the aged slow corner, and the
       canceller's unit test with its error-budget assertion (run 55).
   * - DR-94
     - The update shift goes negative (a left shift of 1 to 6) only for a
       near-zero delay line with small ``DELTA`` and ``MU``: eight samples
       of +-1 with ``DELTA`` = 0 and ``MU`` = 0 give -2, one 1-LSB sample
       -6. The top-level cases carry 40 LSB of noise, so the shift is at
       least 8, each lane's shifter is never driven left, and mutants there
       survive.
     - serious
     - The canceller's unit test gains a near-zero stretch (at least nine
       frames, ``DELTA`` = 0, ``MU`` = 0 and 15) and checks that each lane
       sees every shift from -6 to 43.
     - The canceller's unit test at two lanes with its shift check, ``make
       nlms-shift-bad`` and the lane 1 mutants of ``make nlms-mutants``.
       The fourth ``fullscale`` segment, without noise, takes lane 1's terms
       past the clamp and its shift to -3 at the top (run 57).
   * - DR-95
     - The plan held the per-access power figures to 39.0 and 165.8 mW,
       which release 6.0 already misses (41.4 and 171.6 mW) because the
       basis differs.
     - lesser
     - Sign-off's figures are held to 39.0 and 165.8 mW, and the per-access
       figures to release 2.1's per-access budgets of 45.4 and 191.3 mW.
     - ``make sram-power``.
   * - DR-96
     - The plan proposed a slower chirp or a second path to show a gain
       from eight taps. For real-valued interference the mirrored subbands
       are exact conjugates, so either case needs only tap 0 and shows no
       gain.
     - lesser
     - No gain is claimed, and the model's depth at four and eight taps is
       reported as it comes out. The present bursts already drive taps 4 to
       7 (the previous burst at ages 5 to 7), and the case generator shows
       them nonzero on every channel.
     - ``make depth-taps``; the case generator and the top-level testbench
       at two lanes (``bench-taps-bad``).
   * - DR-97
     - On its own estimate (40.4 to 45.0 mW against 39.0 mW) the plan
       listed the partition's power goal as missed after one placement
       measurement, with no attempt at it. The repair aim ``AIM=power``
       (0.73 mW in runs 43 and 44) and the D-pin toggles of the prefetch
       registers (about 1.16 mW) went unused.
     - serious
     - The specification names three attempts with their estimated savings:
       the repair aim (0.73 mW), the read data kept off the D pins of the
       prefetch registers that do not load (0.8 to 1.0 mW, an AND gate per
       bit and landing group), and clock gates on the canceller's
       free-running words (0.19 to 0.41 mW). They follow the first full
       pass, which measures power at sign-off. One trunk repeater less
       saves 0.03 mW and is not counted.
     - ``make power-place`` after each attempt, each with a run record;
       sign-off's power goals at both levels.
   * - DR-98
     - The coefficient store's gated fences were boxed near square and held
       only to the top's core, so a group 230.6 um on a side reached 49.7 um
       over the partitions and the gap and sat at 0.82 in the column, not
       0.5. A box moved off the mid-height fence was not checked again
       against the other gated boxes.
     - lesser
     - ``flow/gated_groups.tcl`` takes the column's width as a box's widest
       side, holds the box inside the column, and moves a box off the
       mid-height fence before the joining, so moved boxes are joined too.
       A check against the clock pins' blockage, a stop when a group
       cannot fit and a floorplan check of the regions are still open.
     - The script's line per run (6 fences, longest side 166.3 um at
       c176de0).
   * - DR-99
     - The plan listed nothing for the SoC at release 7.0. An SoC team
       balancing its interface registers to release 6.0's published
       insertion (2.284 to 2.424 ns) would be 0.27 to 0.43 ns early against
       the plan's 2.55 to 2.85 ns, as much as the 0.270 ns crossing
       allowance. Outline, pins, feeds, chains, power and ``ID`` change too.
     - lesser
     - The release writes a release 7.0 section of the integration notes
       from the released layouts: outline and pins, insertion, crossing
       margins, power, feed points, scan chain lengths and ``ID``.
     - ``make measure``, ``make power-feed-check`` and the hand-off of the
       release run.
   * - DR-100
     - The proposed die goals (1.80e6 and 8.21e6 um2) kept about 3,000 um2
       of cells above 07ab9ab's outline, less than the 4,006 um2 by which
       units with unchanged RTL moved between two syntheses. A later RTL
       change of that size would fail a locked goal.
     - lesser
     - The allowance is twice the measured spread, 8,000 um2 of cells: at
       most 1.81e6 and 8.30e6 um2 with the 60 um gap (1.439:1 at the
       partition's goal). The goals join the limits at RTL freeze on the
       released RTL's floorplan, after the power attempts.
     - ``make floorplan-plan`` on the released RTL; sign-off's die goals.
   * - DR-101
     - The estimate charged per access (48.1 to 52.4 mW and 197 to
       216 mW) misses release 2.1's per-access budgets of 45.4 and
       191.3 mW by 2.7 to 7.0 and 5.7 to 24.7 mW, and the plan did not
       say so.
     - lesser
     - The misses are stated. ``make sram-power`` gives the figures from
       the first full pass's sign-off, and they are listed as pending with
       their figure while they miss. The three attempts of DR-97 lower
       them by the same amounts.
     - ``make sram-power``, ``sram-power-bad`` and
       ``power-activity-lanes-bad``.
   * - DR-102
     - The plan put the H-tree's leaves 30 um east of the partition pins
       and 332.4 um from their branches. The trunk script puts them at
       half the gap east of the pins, which was 20 um and 342.4 um with the
       40 um gap.
     - lesser
     - The positions follow the script. With the 60 um gap the leaves are
       30 um east of the pins and 352.4 um from the branches, 0.608 ns
       from the root's input by the wire delay script.
     - ``make measure`` at the partition pins in the release run.
   * - DR-103
     - Flat timing ended its crossing and partition-edge groups at the
       registers' data and asynchronous pins only. The timer's register list
       leaves out the integrated clock gates, so the 13 ``clk`` gates whose
       enables come from ``ctrl_run_q`` and ``bus_live`` were in no crossing
       margin handed to the SoC, although they capture earlier than the
       registers they feed.
     - serious
     - Every group ends at every check inside the chip, clock-gate enables
       included, and a crossing group's worst path must be captured by its
       clock. Release 7.0's margins are unchanged (registers bind); the gate
       paths keep 1.570 ns setup and 0.607 ns hold. Release 6.0's published
       margins were taken at register ends only and were not measured again.
     - ``make flat-timing`` and ``make flat-gate-bad`` (run 60).
