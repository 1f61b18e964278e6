Springer-IMC specification
==========================

Springer-IMC cancels interference on the four receive channels of a 77 GHz
FMCW radar. Each channel runs in its own partition, ``imc_chan``, which is
hardened once and placed four times (``u_chan0`` to ``u_chan3``) in the top,
``imc_top``. A channel splits its complex baseband stream into 16 odd-stacked
subbands with a polyphase filter bank, oversampled by two. The eight negative
subbands carry only interference, so each positive subband k runs a complex
NLMS canceller fed by the delay line of its mirrored subband 15 - k. The
canceled positive half is then rebuilt by the synthesis bank, and the negative
half is discarded. The taps adapt only in frames that the top's detector flags
as hit by interference.

The top holds the AXI4-Lite register bank, the prototype coefficients (broadcast
to all four partitions), the frame timing, the interference detector and the
output alignment. All four channels share one sample strobe and run in
lockstep from one frame strobe, so the latency is the same on every channel by
construction.

This document is the specification. The ports and registers are given in the
interface document, and the findings of the design review with their tests in
the review table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - name
     - period
     - use
   * - ``clk``
     - 6.667 ns (150 MHz)
     - all signal processing, partitions and top
   * - ``bus_clk``
     - 13.334 ns (75 MHz)
     - AXI4-Lite slave and the configuration registers

``bus_clk`` is a synchronous divide-by-two of ``clk`` made outside the block:
it rises with every other rising edge of ``clk``. Both clocks enter side by
side on the east edge. Paths between the two domains are ordinary synchronous
paths and are timed by STA. No crossing needs a synchronizer apart from the
two resets.

``rst_n`` resets the ``clk`` domain and ``bus_rst_n`` the ``bus_clk`` domain.
Both are active low and asynchronous at the pins. Each is sampled by a
two-stage synchronizer in the top (``rst_sync``), so that both its assertion
and its release reach the domain on a clock edge. The clocks must run while
a reset is asserted. Each partition takes the top's synchronized ``rst_n``
through a second two-stage synchronizer at its pin, so that its reset tree,
which spans the whole partition, starts from a local register and has a full
cycle. Under ``test_mode`` every synchronizer is bypassed by the ``rst_n``
pin through a kit multiplexer (``rst_mux``), so that scan shift and capture
control every reset pin directly and case analysis on ``test_mode`` cuts the
bypass in the functional modes. The multiplexer's select is timed in no mode,
so a change of ``test_mode`` must never release a reset. It rises only while
``rst_n`` is low and falls only while both reset pins have been low for their
minimum length, as the interface document gives in its section on test mode.

Registers whose outputs cross into the other clock domain are reset through
their D input (synchronous reset) from the synchronized reset of their own
domain. A reset of one domain alone therefore changes these registers on a
clock edge, and every resulting transition into the other domain is an
ordinary timed path. All other registers use the synchronized reset on their
asynchronous reset pin; its release is checked as recovery and removal.

The effect of each reset alone, and its minimum length, is given in the
section on resets below.

Frame schedule
--------------

A sample arrives on all four channels together every 12 cycles, marked by the
shared ``rx_valid``. Eight samples make a 96-cycle frame, which is also one
output block of the analysis bank (16 subbands, decimation 8).

Edge numbering. An input is *sampled at edge c* when the register at the pin
captures it on rising edge c of ``clk``. Latency is counted in edges, so a
chain of N registers has a latency of N.

Lock. After a clear (see below), ``frame_ctrl`` in the top accepts the first
``rx_valid`` sampled at an edge c0 at or after the end of the clear's waiting
time as slot 0. From then on the grid runs free: slot n is due at edge
c0 + 12n, and frame f holds slots 8f to 8f + 7. ``chirp_start`` never moves
the grid.

Each slot n is either *filled* or *empty*:

- filled: ``rx_valid`` is sampled high at edge c0 + 12n. The four channels'
  samples of that edge are written into the analysis history.
- empty: ``rx_valid`` is low at edge c0 + 12n. A zero sample is written in
  its place on all four channels, every pointer advances as for a filled slot,
  and the slot still produces an output 1,024 cycles later. The event is
  counted in ``EMPTY_CNT``.

A ``rx_valid`` sampled high at any other edge (off the grid, before lock, or
during a clear or reset) is dropped and counted in ``DROP_CNT``. It never
moves the grid.

Relock. When eight consecutive slots are empty (a whole frame's worth, not
necessarily aligned to a frame), the grid is taken to be lost. ``frame_ctrl``
then starts a clear of all four partitions, sets the sticky ``RELOCK`` event
bit, and locks again to the next ``rx_valid`` after the clear, exactly as
after reset. This recovers from a change of sample phase, from a stray
``rx_valid`` that caused a lock on the wrong phase, and from a stream that
has stopped. Outputs still in flight when the clear starts are discarded.

Accept path. ``frame_ctrl`` alone decides which samples are taken. A partition
registers ``rx_i``, ``rx_q`` and ``rx_valid`` at its west pins in every cycle
and keeps the last three cycles' samples. For each slot, ``frame_ctrl`` sends
``smp_acc`` (and ``smp_zero`` for an empty slot) from a register, so that the
partition's input register captures it at edge c0 + 12n + 2. The partition
then writes the sample it captured at edge c0 + 12n, or zero, and counts and
writes nothing without ``smp_acc``. ``frm_start`` comes with the ``smp_acc``
of slot 8f, so the partition's frame phase 0 of frame f is edge c0 + 96f + 2.

Partition frame phase. Inside a partition, phase p (0 to 95) of frame f is edge
c0 + 96f + 2 + p. The block t of the analysis bank is made of the samples of
frame t. Its analysis and forward FFT run in frame t + 1, its eight canceller
slots in frame t + 2 (slot k in phases 12k to 12k + 11), and its inverse FFT and
synthesis in frame t + 3.

Per-frame controls. The top changes ``adapt``, ``tap_clr`` and the ``cfg_*``
ports only at the frame boundary edge c0 + 96f. The partition captures them at
edge c0 + 96f + 1 and latches them with ``frm_start`` at edge c0 + 96f + 2, so
they hold for the whole of frame f, which carries the canceller slots of
block f - 2.

- ``adapt`` for frame f is the detector's decision on the negative-half energy
  of block f - 2, summed over the four channels.
- ``tap_clr`` is set for frame f when ``CTRL.CHIRP_CLR`` is set and
  ``chirp_start`` was sampled high at an edge in c0 + 96(f - 1) to
  c0 + 96f - 1. In that frame every slot reads its taps as zero, so the
  filter output is zero and the update starts from zero.
  From release 2.1 it is also set for frame f when ``cfg_en`` is set for
  frame f and was clear for frame f - 1, so the canceller does not resume
  with taps adapted to an earlier scene. The slots then write their taps
  back from zero whether the frame adapts or not.
- ``cfg_en``, ``cfg_mu`` and ``cfg_delta`` take the register values present at
  the frame boundary.

Before lock every unit runs on cleared memories, so the blocks -2 and -1 that
the first two frames process are all zero, and so are their errors.

Latency. Slot n's output is presented with ``outN_valid`` sampled high at
edge c0 + 12n + 1024 by a register outside the block, on all four channels in
the same cycle. The partition takes 1,020 of these edges (from its ``rx_*``
pins to its ``out_*`` pins) and the top's ``out_align`` the last 4. The
longest gap between two output samples is 12 cycles while the grid is locked.

Clear. A clear writes zero in 128 cycles to all of each partition's two-port
memories and to one half of each single-port memory, the half that holds every
word its unit can read before writing it (``u_mem_ana`` 128 to 255, and with
one lane ``u_mem_ref`` and ``u_mem_tap`` 0 to 127). It also resets the
partitions' pipelines, the detector state and the output alignment, and stops
output. It is started by the release of ``rst_n``, by ``CTRL.RUN`` going from
0 to 1, and by a relock. While ``CTRL.RUN`` is 0 the partitions are held in
clear, no sample is accepted, and no output is made. ``frame_ctrl`` waits a
fixed 160 cycles from the start of a clear (the first edge at which the
synchronized ``rst_n`` is high, or the edge after the run or relock decision)
before it can lock, and also requires ``sts_ready`` from all four partitions.


Coefficient broadcast. The partitions hold no coefficients. ``coef_bank`` in
the top sends the prototype h[0..47] on two buses in the partitions' frame
phase, so that the value captured by the partition's input register at phase p
is:

.. list-table::
   :header-rows: 1

   * - bus
     - phases
     - value
   * - ``coef_ana``
     - p = 0 to 47
     - h[b + 16r], with b = p div 3 and r = p mod 3
   * - ``coef_syn``
     - p = 48 to 95
     - h[j + 8i], with j = (p - 48) div 6 and i = (p - 48) mod 6
   * - both
     - other phases, and while not locked
     - 0

.. include:: plan/arith.rst

.. include:: plan/chan.rst

.. include:: plan/nlms.rst

.. include:: plan/single_port.rst

.. include:: plan/top.rst

.. include:: plan/floorplan.rst

.. include:: plan/timing.rst

.. include:: plan/power.rst

.. include:: plan/eco.rst

.. include:: plan/portrait.rst

.. include:: plan/lanes.rst

.. include:: plan/area.rst

.. include:: plan/checks.rst
