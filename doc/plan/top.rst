Top level
---------

The top holds the logic that the four partitions share. Every signal into a
partition leaves a register in the top, except ``clk``, ``rst_n``, the scan
ports and the RX pins, which go straight to the partitions' west ports.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``rst_sync``
     - each
     - two-stage reset synchronizer, bypassed by the ``rst_n`` pin under
       ``test_mode`` (one for ``clk``, one for ``bus_clk``)
   * - ``axil_regs``
     - ``bus_clk``
     - AXI4-Lite slave, ``CTRL``, ``DELTA``, ``THR_ON``, ``THR_OFF``,
       ``CH_MASK`` (release 1.1) and the read path of every register
   * - ``coef_bank``
     - both
     - the 48 coefficients on ``bus_clk``, the broadcast registers on ``clk``
   * - ``frame_ctrl``
     - ``clk``
     - lock, slot grid, accept, clear, chirp window, per-frame controls,
       events and counters
   * - ``ifd``
     - ``clk``
     - four-channel energy sum under the channel mask, thresholds, ``adapt``
   * - ``out_align``
     - ``clk``
     - four register stages to the output pins

Edge numbers follow the frame schedule: edge X is a rising edge of ``clk``,
and a register "loaded at X" is captured by the partition's input register at
X + 1.

Frame control
~~~~~~~~~~~~~

A clear starts at edge s. We take s as follows:

- after ``rst_n``: the first edge at which the synchronized reset is high,
  which is two edges after the first edge that samples the pin high;
- after ``CTRL.RUN`` goes from 0 to 1: the ``clk`` edge after the
  ``bus_clk`` edge at which the write is performed;
- after a relock: the edge after the eighth empty slot (below);
- after ``bus_rst_n`` alone: the ``clk`` edge after the first ``bus_clk``
  edge after the synchronizer output rises, five ``clk`` edges after the
  first ``bus_clk`` edge that samples the pin high.

``clr`` is loaded at every edge that follows a clear decision, so it is high
after edge s for a relock or a start of RUN, and stays high from the edge
after RUN is written 0 until edge s + 1 after RUN is written 1. After
``rst_n`` there is no pulse on ``clr``, because the partitions clear
themselves when their reset is released.

Lock. The grid locks at edge c0 when ``rx_valid`` is sampled high at c0,
c0 >= s + 160, the four ``sts_ready`` are sampled high at c0, and no clear is
decided in the cycle that follows. ``LOCKED`` is set at c0 + 1.

Accept. For slot n, ``smp_acc`` is loaded at c0 + 12n + 1 and captured by the
partitions at c0 + 12n + 2. ``smp_zero`` comes with it when ``rx_valid`` was
low at c0 + 12n, and ``frm_start`` comes with the ``smp_acc`` of slots 8f.
The grid counters stand at zero while unlocked, so the lock edge is handled
as slot 0 of frame 0.

Drops and empty slots. Every ``rx_valid`` sampled high that is not taken as a
filled slot is dropped: off the grid, before lock, during the clear and its
wait, and at a slot edge at which RUN is seen low. A strobe sampled at the edge
that performs a RUN = 0 write is dropped, since its slot gets ``clr`` instead
of ``smp_acc``. Strobes sampled before edge s after ``rst_n``, while the
``clk`` domain is in reset, are not counted. Each empty slot while
locked is counted, including the one that causes a relock. A sample at edge X
reaches ``DROP_CNT``, ``EMPTY_CNT`` and ``EVENTS`` at X + 1.

Relock. When the eighth consecutive empty slot falls on edge d = c0 + 12n,
that slot gets no ``smp_acc``. ``RELOCK`` and ``RELOCK_CNT`` are set at d + 1,
``clr`` is captured by the partitions at d + 2, and the grid can lock again at
d + 161 at the earliest.

Per-frame controls. ``tap_clr``, ``cfg_en``, ``cfg_mu``, ``cfg_delta`` and
``adapt`` are loaded at the boundary edges c0 + 96f (f >= 1). While the grid
is off they are loaded at every edge, so frame 0 takes the values present at
edge c0. ``tap_clr`` is set when ``CTRL.CHIRP_CLR`` is 1 at the loading edge
and ``chirp_start`` was sampled high at one of the 96 edges before it. This
gives exactly the window c0 + 96(f - 1) to c0 + 96f - 1, for frame 0 as well.

From release 2.1 ``tap_clr`` also takes ``CTRL.CANC_EN & ~cfg_en`` at each
loading edge, where ``cfg_en`` still holds the value of the previous load.
The cases that follow from it:

- ``CANC_EN`` written from 0 to 1 while locked: the boundary that first loads
  the 1 into ``cfg_en`` sets ``tap_clr`` for the same frame, once. A write
  counts for boundary B if it is performed at B - 1 or earlier.
- ``CANC_EN`` cleared and set again between two boundaries: ``cfg_en`` stays
  1 and no ``tap_clr`` follows.
- With ``CHIRP_CLR`` and a chirp start in the resume frame, ``tap_clr`` is
  set once, as for either alone.
- After reset and after a ``CTRL.RUN`` restart, the grid is off through the
  clear and its 160-cycle wait, so ``cfg_en`` follows ``CANC_EN`` at every
  edge. The one-cycle ``tap_clr`` that a rise gives there is copied by the
  partitions, which copy the per-frame controls in every cycle before lock,
  and is overwritten at the next edge while the canceller does not run.
  Frame 0 gets ``tap_clr`` from this rule only for a ``CANC_EN`` write from 0
  to 1 performed at edge c0 - 1. A write performed at c0 leaves frame 0 with
  ``cfg_en`` clear, and frame 1 gets ``tap_clr``. The memory clear ahead of
  every lock has zeroed the taps in any case.

``chirp_start`` is sampled at every edge, and ``CHIRP_CNT`` counts each
sample that is high after one that was low, one edge later. A pin held high
through the release of ``rst_n`` counts once.

Saturation event. ``sat_q`` samples ``|(sts_sat & ch_mask)`` at every edge,
with the ``bus_clk`` register ``CH_MASK`` as it stands before that edge, and
sets ``EVENTS.SAT`` one edge later (release 2.1; before it the mask was not
applied). The path from ``CH_MASK`` is a ``bus_clk`` to ``clk`` transfer of
one ``clk`` period, like the detector's. A saturated word of block t sets
``SAT`` within the frame f that computes it (X of block t in frame t + 1, e
and the taps in frame t + 2, v and z in frame t + 3) or at the latest at edge
c0 + 96(f + 1) + 7, which the last tap updates and synthesis outputs of a
frame reach; the edge within that span is not specified.

Status. ``CLEARING`` is high after edges s to s + 159. ``READY`` shows the
four ``sts_ready`` sampled at the previous edge, and ``ADAPT`` the flag of the
current frame. ``LOCKED`` clears at the edge that decides a clear. While RUN
is 0, ``CLEARING`` reads 1, and ``READY`` is low after edge W + 4 on, where W
is the edge that performs the RUN = 0 write. ``READY`` is high after edge
s + 132 on after a relock or a RUN start, and after s + 131 on after
``rst_n``, whose release starts the partitions' clear one edge earlier than
a captured ``clr``. A read decided at an edge takes these bits as they stood
before it. The edge at which ``ADAPT`` first shows the decision on the zero
total is not specified.

Coefficient broadcast
~~~~~~~~~~~~~~~~~~~~~

The coefficients are static while RUN is 1, so the broadcast reads them as
timed paths from the ``bus_clk`` registers. A single 48-way multiplexer per
bus would not fit the period, so it is split in two stages:

- three analysis prefetch registers hold h[b], h[b + 16] and h[b + 32], and
  six synthesis prefetch registers hold h[j + 8i] for i = 0 to 5, selected by
  the block index b or j of the next phase;
- ``coef_ana`` and ``coef_syn`` pick one prefetch register by r or i.

``coef_ana`` is loaded at c0 + 96f + 1 + p for the phase p of the table, and
is 0 for p >= 48, while the grid is off and from edge s on. ``coef_syn`` is
the same for 48 <= p <= 95. The prefetch registers hold b = 0 while unlocked,
so the first phase after a lock is served without look-ahead.

Interference detector
~~~~~~~~~~~~~~~~~~~~~

The partition launches ``nrg_valid`` at its phase 88 of frame f at the
latest, which is edge c0 + 96f + 90. The detector then works as follows:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - c0 + 96f + 91 at the latest
     - ``nrg_data`` of each partition captured at its own ``nrg_valid``
   * - c0 + 96f + 93
     - two pair sums of the energies that ``CH_MASK`` counts (release 1.1;
       a masked channel adds 0)
   * - c0 + 96f + 94
     - the 34-bit total
   * - every edge
     - comparisons of the total with ``THR_ON`` and ``THR_OFF``
   * - c0 + 96(f + 1)
     - new state and ``adapt`` for frame f + 1

The comparisons of the boundary therefore use the energies captured up to
c0 + 96f + 92, the mask present at the third edge before the boundary and
the thresholds present at the edge before the boundary. The mask is applied
ahead of the pair sums, where it adds one AND gate to each energy bit and no
register to the ``clk`` domain.
The state follows the arithmetic section. When clear, it is set once the
total reaches ``THR_ON``. When set, it stays set while the total reaches
``THR_OFF``. ``ADAPT_MODE`` then gives ``adapt`` as the state (0), 1 (1) or 0
(2 and 3), and the state runs on in every mode.

From release 4.0 the sums and the total are clocked only at those two edges
(slot 7, phases 8 and 9) and at every edge while the grid is off, so between
boundaries they and the comparisons hold values that nothing reads.
While the grid is off, the captured energies and sums are held at zero and
the state counts as clear. The decision on that zero total is loaded at every
edge, so frame 0 carries the decision on block -2 and frame 1 the one on
block -1, as the model has it.

Output alignment
~~~~~~~~~~~~~~~~

``out_align`` has exactly four register stages. The partition launches slot
n's output so that stage 1 captures it at c0 + 12n + 1020, and the pins carry
it after edge c0 + 12n + 1023, where the range-FFT buffer samples it at
c0 + 12n + 1024. The valid bit of every stage is dropped whenever the grid is
off, so no ``outN_valid`` is sampled high from edge s + 1 until the first
output of the next lock. Data bits are not cleared.

While locked, the partitions change their output registers only at edges
c0 + 12n + 11 (``slot_phase`` 11), so the first data stage is clocked at
those edges and at every edge while unlocked, and each later stage one edge
after the stage ahead of it. A stage that is not clocked already holds the
value it would load, so the pins carry the same data in every cycle as with
free-running stages.

Clock gates
~~~~~~~~~~~

Release 4.0 clocks the top's registers only where their value can change or
is read. Every gate is a ``cg`` with ``te`` tied to ``scan_en``, so scan
shift and capture clock every flop. The values at the pins, at the partition
inputs and in every register that the bus reads are the same in every cycle
as in release 3.0.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - clocked at
   * - ``out_align`` data stages, one gate per stage and channel
     - ``clk``
     - stage 1 at ``slot_phase`` 11 and while unlocked, later stages one edge
       after the stage ahead
   * - ``ifd`` energies, one gate per channel
     - ``clk``
     - the channel's ``nrg_valid``, and while the grid is off
   * - ``ifd`` pair sums and total
     - ``clk``
     - slot 7 phase 8 and phase 9, and while the grid is off
   * - analysis and synthesis prefetch
     - ``clk``
     - phases 2, 5, 8 and 11 (analysis) or 5 and 11 (synthesis), and while
       the grid is off
   * - ``coef_ana`` and ``coef_syn``
     - ``clk``
     - their own half of the frame, the first edge of the other half, and
       while the grid is off
   * - per-frame controls (``tap_clr``, ``cfg_en``, ``cfg_mu``,
       ``cfg_delta``)
     - ``clk``
     - ``frame_load``
   * - ``wait_count`` and ``chirp_age``
     - ``clk``
     - while restarting or counting
   * - ``DROP_CNT``, ``EMPTY_CNT``, ``CHIRP_CNT``, ``RELOCK_CNT``
     - ``clk``
     - their count condition below saturation, and during reset
   * - coefficient read register
     - ``bus_clk``
     - read step 1
   * - write address, write data and strobes, read address
     - ``bus_clk``
     - their AW, W and AR handshakes
   * - read hold and ``s_axi_rdata`` with their responses
     - ``bus_clk``
     - read steps 1 and 2

The store changes only at a ``bus_clk`` edge after which the ``clk`` domain
sees RUN at 0, because a coefficient write needs RUN at 0 and a
``bus_rst_n`` clears the liveness flag at the edge that reloads the
prototype. The grid is then off from the next ``clk`` edge, and the prefetch
registers are clocked at every edge while it is off, so they never hold a
stale coefficient.

Resets
~~~~~~

Each reset pin is sampled by its own synchronizer. Registers that are read in
the other domain (the configuration, the coefficients, ``STATUS``,
``EVENTS``, the counters and the two liveness flags) reset through D at the
edge after the synchronizer output falls. All other registers reset on their
asynchronous pin as soon as it falls. Under ``test_mode`` both synchronizers
are bypassed by the ``rst_n`` pin.

The synchronizer stages have no reset and keep sampling their own pins under
``test_mode``, so the multiplexer of each domain chooses between two resets
that can differ. A rise of ``test_mode`` while ``rst_n`` is low can only
assert resets. A fall while both pins have been low for their minimum length
finds every synchronizer output low as well, including the partitions', whose
input is ``rst_n`` itself under ``test_mode``, so nothing changes until the
pins rise. Any other change can release a domain between two of its clock
edges, and since the constraints hold ``test_mode`` constant in every mode,
such a release is timed nowhere. Under ``test_mode`` the release of ``rst_n``
reaches every register directly and is timed as recovery only in the shift
modes, with both clocks at 40 ns.

The ``reset_clk`` run of the top's testbench raises ``test_mode`` together
with the fall of ``rst_n``, which the interface allows, and releases ``rst_n``
with the clocks at their functional rate. It checks the bypass's function at
the ports, not its timing.

.. list-table::
   :header-rows: 1

   * - reset alone
     - while asserted
     - after release
   * - ``rst_n``
     - Partitions and ``clk`` logic reset. The liveness flag read by the bus
       side falls at the second edge after the pin is first sampled low, and
       from then on ``STATUS``, ``EVENTS`` and the counters answer SLVERR
       with data 0. Bus registers and coefficients keep their values.
     - The flag rises at edge s, and the registers answer OKAY again.
       Partitions clear their memories, and the top waits 160 cycles from s
       and locks again.
   * - ``bus_rst_n``
     - Every ready is low as soon as the synchronizer output falls, one
       ``bus_clk`` edge after the pin is first sampled low. Transfers in
       flight are dropped without a response. Configuration and coefficients
       return to their reset values one ``bus_clk`` edge later, two
       ``bus_clk`` edges after the pin is first sampled low. The ``clk``
       domain sees RUN as written 0 at that edge, so the grid is off from the
       next ``clk`` edge and the partitions are held in clear.
     - The first transfer is accepted at the second ``bus_clk`` edge after
       the synchronizer output rises. The ``clk`` domain sees RUN as written
       1 at the first ``bus_clk`` edge after that rise, so a clear starts at
       s, the next ``clk`` edge, five ``clk`` edges after the first
       ``bus_clk`` edge that samples the pin high, and the grid locks again.
       Counters and events keep their values.

A pending ``EVENTS`` clear is carried by a toggle, so a reset of either
domain alone can at most repeat the last clear once, on registers that the
reset has already cleared.

Minimum length. Each reset pin must be held low for at least two ``bus_clk``
cycles (26.7 ns at 75 MHz, 29.4 ns at the 68 MHz of the 136 MHz grade)
with both clocks running. That is one full cycle of its own
synchronizer's clock with margin for setup and hold, so at least one edge
samples it low. One such edge is enough, because the synchronizer output then
stays low for a whole cycle of its clock. The asynchronous registers clear at
once, the synchronous ones at the next edge, and the AXI channels and both
crossings (the event toggle and the liveness flags) are cleared within those
two edges. Nothing in the top needs a longer reset.
