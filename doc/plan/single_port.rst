Single-port memories
--------------------

From release 5.0 ``u_mem_ana``, ``u_mem_ref`` and ``u_mem_tap`` are the kit's
single-port macro of the same size, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
(416.64 x 118.78 um, 49,488 um2 against 96,267 um2 for the two-port macro).
``u_mem_syn`` stays two-port. Function, ports, registers, the schedule of
every unit, the 1,024-cycle latency and the 4-cycle error budget are those of
release 4.0. Every pin and every bus-readable register carries release 4.0's
value at every edge, so software and the SoC cannot tell the two products
apart by behavior.

With ``NLMS_LANES`` = 2 the canceller needs 16 tap operations in each 12-cycle
slot, which one port cannot give, so the partition keeps the two-port macros
and the port tables of the canceller section for two lanes. Everything below
is for one lane, the configuration that is hardened.

Port budget
~~~~~~~~~~~

Operations per 96-cycle frame in release 4.0, one lane:

.. list-table::
   :header-rows: 1

   * - memory
     - writes
     - reads
     - busiest window
     - macro
   * - ``u_mem_ana``
     - 8
     - 48
     - 48 reads in phases 94 to 45, with 4 sample writes among them
     - single-port
   * - ``u_mem_ref``
     - 16
     - 40
     - 16 writes in phases 80 to 87, two a phase
     - single-port
   * - ``u_mem_tap``
     - 32
     - 32
     - 4 reads and 4 writes in every slot, two of each in one phase
     - single-port
   * - ``u_mem_syn``
     - 24
     - 56
     - 72 operations in phases 46 to 93
     - two-port

``u_mem_syn`` on one port would need 24 of its window's operations moved out
of phases 46 to 93. Its inverse outputs are read in the frame that writes
them, so at least 12 words would wait in front of the shared MAC's operand,
which costs about as much area as the smaller macro saves.

Wrapper
~~~~~~~

``mem_1p256x32`` keeps the two-port wrapper's ports. Its two requesters, A and
B, take turns by the frame schedule and never ask in the same cycle. The
macro's single port takes B's enables, address and data when ``b_men`` is set,
and A's otherwise, so the address pins follow A's held address between
accesses. Both ``dout`` outputs carry the macro's ``DOUT``, which keeps the
last word read until the next read. The parameter ``CLEAR_HALF`` selects the
half of the array that the clear writes (1 for the upper half). The wrapper
asserts in every simulation that A and B are never enabled together, that
neither reads and writes at once, that no access meets the clear, and that
every read finds a word that the clear or a write has set since the last
clear began. The last check matters because half of each array is left out
of the clear.

The macro's pins are tied as the kit requires: ``A_DLY`` high, ``A_BM`` all
ones, and every BIST input low, ``A_BIST_EN`` included. ``MEN`` is held low
under ``test_mode`` as in the two-port wrapper, so the array is idle during
scan test.

The requester's select adds one AND-OR level between the address, enable and
data registers and the macro's pins, and ``b_men`` drives 42 select inputs.
These paths are not free. The single-port macro has one clock pin for reads
and writes, so the SRAM clock advance that shortens its reads is taken from
its write and address paths too. The advance of each single-port macro is
therefore set from both sides, and the run record of the first layout gives
the read slack and the input slack at each of the five SRAM clock pins.

Rules for moving an access
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write moves, or a read moves earlier within the window in which its
register set is free. A read never moves where a register set or a product
depends on its phase, as the tap prefetch does. A moved write carries its data and its
address, or the block position it was computed from, in registers until it is
written, so a write moved past the frame's end lands where release 4.0 put it.
A moved access must still follow the write whose word it reads and precede the
write that replaces the word it reads.

``u_mem_ana``
~~~~~~~~~~~~~

The analysis reads stay in phases 94, 95 and 0 to 45, on requester B. The
samples of slots 4 to 7 are written in their own phases, 12s + 1, on
requester A. The samples of slots 0 to 3 arrive during the reads, so each is
kept in a holding register with its address and written one phase after the
sample of slot s + 4, in phase 12s + 50. The port table stands under Memories
in the channel partition's section.

``chan_seq`` loads the holding register of slot s at the accept edge of phase
12s, and only while ``run`` is high. It loads the write port's address and
data registers from that holding register at the edge that ends phase
12s + 49, through an AND-OR select that also takes the samples written at
once. Before the first ``frm_start`` no read runs, so any sample accepted
then is written at once. A clear discards the held samples. Release 4.0
wrote them and then zeroed them in the clear, and the count restarts in both,
so no read can tell the two apart.

The analysis of frame f reads only block f - 1 and older, so the samples of
slots 0 to 3 of frame f are first read in phase 94 of frame f, after their
writes in phases 50 to 86. The newest address that the reads start from is
taken in phase 92 from the sample count, which still counts at the accept
edge, so the held writes do not move it.

``u_mem_ref``
~~~~~~~~~~~~~

The canceller reads the delay line of slot k + 1 one age a phase and moves the
desired sample's read ahead of it, as the two-lane schedule does. The FFT's
pairs still arrive one a phase in phases 80 to 87, and each line word is
written as its pair arrives, at the position of the frame's own ``head``. The
desired samples wait. X_0 to X_6 are kept in seven holding registers and
written in the free phases that follow. X_7 stays in the FFT's output
registers, which load again only in phase 79 of the next frame, and is written
from there.

.. list-table:: ``u_mem_ref``, one lane, one operation a phase
   :header-rows: 1

   * - phases
     - requester
     - access
   * - 12k + 3, k = 0 to 6
     - A
     - read 64 + (k + 1), the desired sample of slot k + 1
   * - 12k + 4 + j, j = 0 to 3, k = 0 to 7
     - A
     - read line k + 1, age j
   * - 80 + j, j = 0 to 7
     - B
     - write X_(15-j) to 8j + (head - 1)
   * - 92
     - B
     - write the held X_0 to 64
   * - 93
     - A
     - read 64 + 0, the desired sample of slot 0
   * - 94, 95, 0, 1, 2
     - B
     - write the held X_1 to X_5 to 65 to 69
   * - 8
     - B
     - write the held X_6 to 70
   * - 9
     - B
     - write X_7 from the FFT's output registers to 71

Order of each word's accesses:

- Line k + 1 is read at positions head - 2 to head - 5 by slot k in phases
  12k + 4 to 12k + 7, at most phase 79, before the write in phases 80 to 87
  replaces its oldest word. Slot 7 reads line 0 in phases 88 to 91, after its
  new word was written in phase 80, with head - 1 as the newest position.
- Desired word 64 + j (j = 1 to 7) is read by slot j - 1 in phase 12j - 9,
  at most phase 75, before the write of the next block's X_j. The write of
  block f - 1's X_j falls in phases 94 to 9 and its read in frame f + 1 at
  phase 12j - 9, at least phase 3.
- Word 64 is read in phase 93, one phase after X_0 is written.

Every desired sample therefore reaches the canceller's ``desired`` register
with the value of release 4.0. The sample registers load one age a phase
instead of two at a time. Age j lands at the end of cycle 5 + j of the slot
before, one cycle ahead of its square in cycle 6 + j, so the power of the
next slot is summed in the same cycles as in release 4.0.

Requester B's data pins take the line word (``fft_r_*``), a held sample or
X_7 (``fft_d_*``) through an AND-OR select. Its one-hot lines are registers
decoded a phase ahead, so the pins see only the select and the wrapper's
requester select. Each holding register loads on its own gated clock in
phase 80 + j, straight from ``fft_d_*``.

Release 4.0 wrote X_j in phase 80 + j whenever the partition was locked. A
held write is therefore made only when a locked frame has reached phase 80
since the last clear (``pairs_seen``), so the first frame after a lock writes
nothing in phases 0 to 9. ``run`` stays set from the lock to the next clear,
so after a frame with pairs every held write follows. A clear drops the held
writes with every other state of the canceller, and the memory clear that
follows rewrites words 64 to 71, as it did in release 4.0.

``u_mem_tap``
~~~~~~~~~~~~~

The tap prefetch of subband k + 1 is read in phases 12k + 9 to 12k + 12 as in
release 4.0, because the canceller has one spare tap register: tap j of slot
k + 1 may land only when the update of slot k has rounded tap j. The writes of
subband k move two phases later, to 12k + 13 to 12k + 16, so two written taps
wait in two holding stages behind the round stage. Each stage holds the tap
word, its subband and tap number, and the write decision, which comes from
the flags of the frame in which the slot ran. Slot 7 therefore writes its
taps in phases 1 to 4 of the next frame exactly when release 4.0 wrote them
in phases 95 to 2, and a clear drops them.

.. list-table:: ``u_mem_tap``, one lane, one operation a phase
   :header-rows: 1

   * - phases
     - requester
     - access
   * - 12k + 9 + j, j = 0 to 2
     - B
     - read w_j of subband k + 1 (unchanged)
   * - 12k + 12 mod 96
     - B
     - read w_3 of subband k + 1 (unchanged)
   * - 12k + 13 + i mod 96, i = 0 to 3
     - A
     - write w_i of subband k

Subband k is next read in phase 12k - 3 of the next frame (phase 93 for k = 0),
long after its writes.

Holding registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - words held
     - data bits
     - held with them
   * - ``u_mem_ana``
     - 4 samples
     - 128
     - address of each
   * - ``u_mem_ref``
     - 7 desired samples
     - 224
     - none, the address is 64 + j
   * - ``u_mem_tap``
     - 2 taps
     - 64
     - address and write enable of each
   * - all
     - 13
     - 416
     -

Each holding register is loaded once per use on a gated clock and holds
between, so the added power is small. The area plan counts about 450 scan
flops and their selects per partition. The canceller's share is 310 flops:
224 for the desired samples, 76 for the two tap stages (32 data bits, 5
address bits and a write flag each), and 10 for requester B's write select
of ``u_mem_ref`` and ``pairs_seen``.

Clear
~~~~~

A single-port macro writes 128 words in the clear's 128 cycles, half of the
array. Each single-port wrapper clears the half that holds every word its unit
can read before writing it:

.. list-table::
   :header-rows: 1

   * - memory
     - cleared
     - words that can be read before they are written
   * - ``u_mem_ana``
     - 128 to 255
     - 216 to 255 (40)
   * - ``u_mem_ref``
     - 0 to 127
     - 8k + p for k = 0 to 7, p = 0 to 3, and 64 to 71 (40)
   * - ``u_mem_tap``
     - 0 to 127
     - 8k + i for k = 0 to 7, i = 0 to 3 (32)
   * - ``u_mem_syn``
     - 0 to 255, both ports
     - as in release 4.0

No other word reaches a product, a register that a port shows, or a pin. The
sample count restarts at zero with the clear, and the analysis reads addresses
newest - 47 to newest. The first analysis after a clear starts in phase 92 of
the first frame, when the eight samples of that frame are counted, so newest
is at least 7 and the reads that wrap below address 0 reach 216 to 255 at the
lowest. Every address from 0 up is written as sample n before any read
reaches it. The canceller addresses no word of ``u_mem_ref`` or ``u_mem_tap``
outside the listed ones. The uncleared words keep their power-up or pre-clear
contents, which no access reads.
The wrapper's written-since-clear check holds this in every simulation.

Power
~~~~~

The kit's typical views (1.20 V, 25 C) give both masters the same energy at
the clock pin for each access: 33.45 pJ for a write and 26.01 pJ for a read,
and none while the memory enable is low. A single-port macro leaks 99.0 nW
against 159.5 nW for the two-port one.

Each single-port memory carries the reads and writes of both release 4.0
ports, except that the clear writes each word once instead of on both ports
at once (``make power-activity``, see the power section). Over the
workload's 13,409 cycles that is 167 writes fewer for each of the three
memories, so the views lead us to expect

   3 x 167 x 33.45 pJ / 89.4 us = 0.19 mW

less SRAM power for each partition, and 0.18 uW less leakage. Against that
stand the holding registers and their selects: the partition has 474 more
registers than in release 4.0 (4,288, ``make power-activity``), each loaded
once per use on a gated clock.

Sign-off's power of the release 5.0 partition (run 45) reads 1.35 to
1.39 mW for each single-port macro and 1.61 mW for ``u_mem_syn``, 5.70 mW
for the four against 4.32 mW in release 4.0 (run 39). That is 1.38 mW more
than release 4.0 where the views predict 0.19 mW less. The power section
traces the difference under "SRAM power of the single-port derivative":
sign-off's timer weighs the clock-pin conditions of each macro as if MEN,
WEN and REN were independent, which reads a shared port nearer its real
power than a two-port one. Counted per access, release 5.0 draws 0.16 mW
less, as the views predict. The partition stays inside its goal of 39 mW on
sign-off's figure.

Checks
~~~~~~

- The wrappers' assertions, the written-since-clear check included, in every
  simulation of the partition.
- ``make unit``: the single-port wrapper with either half cleared, and the
  canceller with one lane on single-port and two lanes on two-port wrappers.
  ``make memory-turns-bad`` and ``make memory-stale-bad`` show the wrapper's
  two checks failing on a bad input.
- ``make trace-release``: every pin and bus-readable register against release
  4.0 (fc3ff16) at every edge of the twelve testbench runs, with no allowed
  difference. ``make trace-release-bad`` shows it failing.
- The locked testbench and the four-state reset check, unchanged.
- The equivalence proof of the partition's final netlist against its RTL, the
  floorplan checks and sign-off's goals on ``die_area_um2``.
