Canceller
---------

``nlms`` runs the eight positive subbands of a block one after the other, in
slots of 12 cycles. Slot k of block t runs in frame t + 2 at phases 12k to
12k + 11. Cycle c of a slot is phase 12k + c. One complex MAC lane (three
real multipliers) forms the four filter products in cycles 0 to 3, the
normalized error in cycle 6 and the four tap updates in cycles 8 to 11. With
``NLMS_LANES`` = 2 a second lane takes taps 4 to 7 in the same cycles. The
arithmetic is that of the section on the canceller above, bit for bit.

Everything a slot needs is fetched during the slot before it. The delay line
from ``u_mem_ref`` goes into the second of two sample sets, which alternate,
so slot k works from set k mod 2. The desired sample goes into a single
register, because slot k has read its own in cycle 1 before the next one
lands. With one lane the taps from ``u_mem_tap`` have one register each, and
each tap of slot k + 1 lands just after the update of slot k has read the
same tap. With two lanes the taps land with the samples, in two sets. The
reference power P of the next slot is summed during the slot before too, by
two squarers per lane, and the reciprocal of P + delta is formed in cycles 0
to 2 of the slot itself. It cannot be formed earlier, because slot 0 takes
``frm_delta`` of its own frame, which holds from phase 0 only.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the partition's asynchronous reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``clr``
     - in
     - 1
     - synchronous clear, held during the memory clear
   * - ``run``, ``phase``
     - in
     - 1, 7
     - partition locked, and the frame phase 0 to 95
   * - ``frm_adapt``, ``frm_tap_clr``, ``frm_en``, ``frm_mu``, ``frm_delta``
     - in
     - 1, 1, 1, 4, 16
     - controls of the frame, stable from phase 0 to 95
   * - ``fft_valid``, ``fft_k``
     - in
     - 1, 3
     - FFT pair k in phase 80 + k
   * - ``fft_d_i``, ``fft_d_q``, ``fft_r_i``, ``fft_r_q``
     - in
     - 16 each
     - X_k and X_(15-k) of the newest block. They must come from registers
       that hold pair 7 until phase 79 of the next frame, because they reach
       the ``u_mem_ref`` data pins with no more than a select between, and
       with one lane X_7 is written from them in phase 9
   * - ``e_valid``, ``e_k``, ``e_i``, ``e_q``
     - out
     - 1, 3, 16, 16
     - error of slot k, in cycle 6 of the slot
   * - ``sat``
     - out
     - 1
     - one-cycle pulse per saturated error (cycle 6) or tap (cycles 11 to 14)
   * - ``ref_a_*``, ``ref_b_*``, ``tap_a_*``, ``tap_b_*``
     - out, in
     - 
     - ``men``, ``wen``, ``ren``, ``addr``, ``din`` and ``dout`` of the two
       SRAM ports, passed to the macro unchanged

Every SRAM control and address pin leaves a register. ``men`` is high exactly
when ``wen`` or ``ren`` is, and ``wen`` and ``ren`` are never high together,
so the wrapper needs no more than the bit mask of all ones.
With one lane both memories are single-port, and requester A of
``u_mem_ref`` and requester B of ``u_mem_tap`` only read, while the other
requester of each only writes. The enable that a requester never uses is
held low, and so is the data of a requester that never writes
(``ref_a_din``, ``tap_b_din``). ``ref_b_din`` takes the line word, a held
desired sample or X_7 through an AND-OR select whose one-hot lines are
registers, and is zero between writes. The address registers are clocked
only for an access of their memory and hold between accesses, where release
3.0 let them follow the slot decode. Every value that the macro takes with
its port enabled is unchanged.

MAC lane
~~~~~~~~

The lane forms one complex product a b per cycle with three real
multiplications:

.. code-block:: text

   k1 = Re a (Re b + Im b)
   k2 = Im b (Re a + Im a)
   k3 = Re b (Im a - Re a)
   Re(a b) = k1 - k2,   Im(a b) = k1 + k3

The pre-adds are made when the operand registers are loaded, so a product
cycle holds one multiplier and no adder. The two sums of the products are
formed behind the product registers, where the filter sum and the update
shifter take them. Both parts of a b fit 40 bits (the magnitude of ne is below 2^23), so
k1 to k3 and their sums are kept modulo 2^40 and the results are exact.

.. list-table::
   :header-rows: 1

   * - operation
     - a
     - b
     - result
   * - filter, cycles 0 to 3
     - conj(w_i)
     - s_i
     - conj(w_i) s_i = conj(w_i conj(s_i))
   * - normalized error, cycle 6
     - r
     - e
     - ne = e r
   * - update, cycles 8 to 11
     - ne
     - s_i
     - ne s_i

The filter loads the conjugate of the tap instead of conjugating the sample.
Its product is then the conjugate of the filter term, so the sum takes the
real part off and adds the imaginary part. The update loads ne from the low
24 bits of the two sums in cycle 7.

.. list-table:: Registers of one lane
   :header-rows: 1

   * - register
     - width
     - content
   * - ``op_a_re``
     - 24
     - Re a
   * - ``op_a_sum``, ``op_a_dif``
     - 25 each
     - Re a + Im a, Im a - Re a
   * - ``op_b_re``, ``op_b_im``
     - 16 each
     - Re b, Im b
   * - ``op_b_sum``
     - 17
     - Re b + Im b
   * - ``mul_k1``, ``mul_k2``, ``mul_k3``
     - 40 each
     - k1, k2, k3 modulo 2^40

The products stay in registers of their own because the multiplier and one
adder in a single cycle needed faster and larger multipliers in synthesis,
which took back most of the saving of the fourth one.

Slot schedule
~~~~~~~~~~~~~

The table gives one slot with one lane. A product "in cycle c" is computed in
cycle c from operand registers loaded in cycle c - 1, and is held in the
product registers in cycle c + 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - MAC lane
     - sum, error, update
     - power and reciprocal
   * - 0
     - filter product w_0 conj(s_0)
     - shift of tap 3 and round of tap 2 of slot k - 1
     - Q = P + delta 2^10
   * - 1
     - filter product 1
     - sum starts from d 2^14, less product 0; round of tap 3 of slot k - 1
     - Q normalized (m, mantissa)
   * - 2
     - filter product 2
     - sum less product 1
     - table gives r
   * - 3
     - filter product 3, the last
     - sum less product 2
     -
   * - 4
     -
     - sum less product 3
     -
   * - 5
     - operands e and r
     - e = sat16(rnd(sum, 14)) into ``e_*``; exponent m + mu
     -
   * - 6
     - ne = e r
     - ``e_valid``
     - square of s_0 of slot k + 1
   * - 7
     - operands ne and s_0
     - ne in the product registers
     - square of s_1, P starts
   * - 8 to 11
     - update product ne s_i, i = c - 8
     - shift of tap c - 9 from cycle 9, round of tap c - 10 from cycle 10
     - squares of s_2 and s_3, P complete at the end of cycle 10

The update of tap i is shifted in cycle 9 + i and rounded and saturated in
cycle 10 + i. With two lanes it is written in cycle 11 + i, so taps 1 to 3
are written in cycles 0 to 2 of the next slot. With one lane the rounded tap
passes two holding stages and is written in cycle 13 + i, which is cycles 1
to 4 of the next slot and phases 1 to 4 of the next frame for slot 7. Each
stage carries the frame's flags with it, so those writes follow the frame in
which the slot ran. A slot writes its taps back when the frame has
``frm_en`` and ``frm_adapt`` set, or ``frm_tap_clr``.

With ``frm_tap_clr`` set, or ``frm_en`` clear, the sum takes no products and
e is d exactly. The update then starts from zero taps.

In a frame without both ``frm_en`` and ``frm_adapt`` the normalized error and
the update products are discarded, so they are not formed. The operand
registers load in cycle 5 and cycles 7 to 10 only in an adapting frame, the
product registers only for an operation whose ``op_upd_en`` is set, and
``term_re`` and ``term_im`` only for such an update. The multipliers' inputs
then hold through the rest of the slot. The filter products, e and every
written tap are the same in either case.

Two lanes change the schedule only in the memory accesses and the squares.
The eight samples and taps are read in cycles 4 to 7 into two sets, each tap
is written in cycle 11 + i, and each lane squares its own four samples in
cycles 6 to 9.

Two lanes
~~~~~~~~~

With ``NLMS_LANES`` = 2 lane 0 takes taps 0 to 3 and lane 1 taps 4 to 7 in
the same cycles, so both lanes form their filter products in cycles 0 to 3,
ne in cycle 6 and their updates in cycles 8 to 11. The filter sum then
takes five words a cycle (the start value and two products of each lane),
which one adder does not resolve in a cycle at 6.667 ns. The two-lane RTL
therefore differs from the one-lane schedule in these registers only:

.. list-table::
   :header-rows: 1

   * - register
     - width
     - content
   * - ``acc_re``, ``acc_im`` and ``carry_re``, ``carry_im``
     - 36 each
     - the filter sum as a sum word and a carry word, three carry-save
       levels a cycle; the error stage adds the two words
   * - ``pick_set``, ``pick_j``, ``pick_fil``, ``pick_ne``
     - 1, 2, 1, 1
     - the operand select of the next cycle, decoded a cycle ahead from
       ``phase_next``
   * - ``sample`` of each lane
     - 32
     - the sample that the lane's squarers take in the next cycle
   * - ``sum_valid``, ``sum_first``
     - 1 each
     - ``sq_valid`` and ``sq_first`` a cycle later, for the power sum

Notes on these changes:

- The rounding half is part of the sum's start value, so the error stage
  has a single add. The real part takes each product off as its complement
  plus one, and the two ones enter in the free low bits of the first carry
  words.
- The normalized error loads a = -r and b = e_im + j e_re with
  ``op_b_sum`` = 0, which gives the same r e with k1 = 0. e enters without
  its saturation, since a slot whose error saturates skips its update and
  its ne is never read. ``e_i``, ``e_q`` and ``sat`` still take the
  saturated error.
- The operand pick relies on the sequencer's rule that ``phase`` counts up
  by one while ``run`` is set and is 0 after a clear or an unlocked cycle.
  An assertion compares it with the direct decode in every simulation.
- The squares come in cycles 7 to 10 and P is complete at the end of cycle
  11, one cycle later than with one lane and still before the reciprocal
  reads it in cycle 0.
- ``upd_skip`` is loaded from ``err_sat`` alone, since no tap rounds in the
  error's cycle.

The error budget holds at two lanes as at one: the last filter product is
computed in cycle 3, the sum resolves in the error stage of cycle 5, and ne
is in the product registers in cycle 7. Every port and memory access is the
same in every cycle as before the change (run 55).

Both lanes take the same step exponent, sh = m + mu - 6. P sums eight
samples with two lanes, so m reaches 34 and sh runs from -6 to 43. With one
lane P sums four samples, m stops at 33 and sh at 42.

Prefetch registers
~~~~~~~~~~~~~~~~~~

Each prefetch register is loaded straight from the ``dout`` pins of its
memory. The table gives the cycles of one lane, counted in the slot that
uses the register (a negative cycle belongs to the slot before).

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - read on the pins
     - loaded at the end of
     - last read
   * - ``smp_low``, one age in each of four groups in each of two sets
     - 8 x 32
     - cycles -8 to -5
     - cycles -7 to -4
     - cycle 10, update operand s_3
   * - ``desired``
     - 32
     - cycle -9, phase 93 for slot 0
     - cycle -8, phase 94 for slot 0
     - cycle 1, start of the filter sum
   * - ``tap_word`` of tap j = 0 to 3
     - 4 x 32
     - cycle j - 3
     - cycle j - 2
     - cycle 10 + j, rounding of the update

Age j of the samples lands at the end of cycle 5 + j of the slot before, one
cycle ahead of its square in cycle 6 + j. Tap j of slot k + 1 is loaded at
the end of cycle 10 + j of slot k, the cycle in which the update of slot k
rounds tap j, and the filter of slot k + 1 loads it into the operand
registers in the next cycle. The tap reads can therefore move by no cycle
either way. With two lanes the samples land two ages at a time, in
``smp_low`` and ``smp_high``, the taps land in ``tap_low`` and ``tap_high``
of two sets (16 x 32 bits) with the samples of the same group, and slot 0's
desired sample lands at the end of phase 93.

With one lane the canceller also keeps the holding registers of the section
on single-port memories. They are loaded from registers, never from
``dout``:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded at the end of
     - written to the memory in
   * - ``held`` of X_j, j = 0 to 6
     - 7 x 32
     - phase 80 + j, from ``fft_d_*``
     - phases 92, 94, 95, 0, 1, 2 and 8
   * - ``hold1_word``, ``hold1_tap``
     - 32 + 5
     - cycle 10 + i, from the round stage
     - not written, passed on to ``hold2``
   * - ``hold2_word``, ``hold2_tap``
     - 32 + 5
     - cycle 11 + i
     - cycle 13 + i, through ``tap_a_din``

The shift applies the step exponent sh = m + 8 + mu - 14 of the arithmetic
section. The shifter takes the product ne s_i padded by 7 zero bits and
shifts it right by m + mu, keeps 19 bits with saturation, and the round
stage forms the new tap as sat16((2 w + t + 1) / 2) with floor division. This
equals sat16(w + shr(ne s_i, sh)) for every sh from -6 to 43.

Normalized-error budget
~~~~~~~~~~~~~~~~~~~~~~~

The last filter product is computed in cycle 3 and ne is in the product
registers in cycle 7, four cycles later, which is the specification's limit.
The update needs ne from cycle 7 on, when its operands are loaded. The error
stage starts from the token that marks the finished sum, so a longer pipeline
delays ne instead of reading a stale sum.

An assertion in ``nlms`` counts the cycles from the cycle of the last filter
product and fails when ne is not in its register by the fourth. It is active
in every simulation while ``run`` is set. A copy with one more register
between the sum and the error stage failed it in the first slot after lock.

Memory layouts
~~~~~~~~~~~~~~

A delay line is D = 4 deep with one lane and 8 with two. Block t is written
at position t mod D, and the frame counter ``head`` (frame number mod 8,
cleared by ``clr``) gives the position of the newest block.

.. list-table:: ``u_mem_ref``
   :header-rows: 1

   * - address
     - word
   * - 8k + (t mod D), k = 0 to 7
     - X_(15-k)[t] as the FFT gave it, imaginary part in bits 31 to 16
   * - 64 + k
     - X_k of the newest block (the desired sample of slot k)

.. list-table:: ``u_mem_tap``
   :header-rows: 1

   * - address
     - word
   * - 8k + i, i = 0 to 4 NLMS_LANES - 1
     - tap w_i of subband k, imaginary part in bits 31 to 16

Every other address is unused. P is recomputed in every slot and is not
stored.

Port use over the frame
~~~~~~~~~~~~~~~~~~~~~~~

Port operations are named by the phase in which their enables and address are
on the pins. The macro acts at the edge that ends that phase, and read data
is captured at the end of the next phase, straight from ``dout`` into the
register set. The slot in which a prefetch runs is k, and it fetches slot
k + 1 (mod 8). Slot 7 fetches slot 0 of the next block, which the FFT wrote
in phases 80 to 87 of the same frame, so its newest position is head - 1
instead of head - 2. Phases not listed are idle.

With one lane ``u_mem_ref`` and ``u_mem_tap`` are single-port, and their
accesses follow the tables of the section on single-port memories, one
operation a phase. The tables below are those of two lanes, and the tap
reads of one lane, which did not move.

.. list-table:: ``u_mem_ref``, two lanes
   :header-rows: 1

   * - phase
     - port A
     - port B
   * - 12k + 3, k = 0 to 6
     - read 64 + (k + 1)
     -
   * - 12k + 4 + j, j = 0 to 3
     - read line k + 1, age j
     - read line k + 1, age 4 + j
   * - 92
     - read 64 + 0
     -
   * - 80 + j, j = 0 to 7
     - write X_j to 64 + j
     - write X_(15-j) to 8j + (head - 1)

With two lanes slot 7's desired sample is read in cycle 3 of slot 6, before
the FFT overwrites it in phase 87, and slot 0's in phase 92, after the FFT
wrote it in phase 80. Every read of block t - 2 comes before the write of
block t - 1 that replaces it, because the last one (slot 7's oldest sample)
is in phase 79 with either number of lanes.

.. list-table:: ``u_mem_tap``
   :header-rows: 1

   * - phase
     - port A
     - port B
   * - 12k + 9 + j, j = 0 to 2 (one lane)
     -
     - read w_j of subband k + 1
   * - 12k + 12 mod 96 (one lane)
     -
     - read w_3 of subband k + 1
   * - 12k + 4 + j, j = 0 to 3 (two lanes)
     - read w_j of subband k + 1
     - read w_(4+j) of subband k + 1
   * - 12k + 11 + i mod 96, i = 0 to 3 (two lanes)
     - write w_i of subband k
     - write w_(4+i) of subband k

With two lanes the reads and writes of ``u_mem_tap`` never share a phase. In
every phase in which both ports of a memory are used their addresses differ,
so the wrapper's collision check holds. With one lane the tap writes are on
requester A in phases 12k + 13 + i, clear of the reads.

Reciprocal unit
~~~~~~~~~~~~~~~

``nlms_recip`` has three register stages. In cycle 0 it adds cfg_delta 2^10 to
P. In cycle 1 it finds the leading one of Q (m, 0 to 35) and shifts Q left so
that the six bits below the leading one form the table index. A zero Q gives
m = 0 and index 0, which is the model's Q = 1. In cycle 2 the 64-entry table,
RECIP[i] = min(255, (2^15 + 64 + i) div (2 (64 + i))), gives r. The table is
built at elaboration from that formula. r and m hold until cycle 2 of the
next slot. Each stage has its own clock gate, opened by ``start``,
``q_valid`` and ``norm_valid`` in turn, or by ``clr``, and only the three
valid bits are clocked in every cycle.

Clear and start-up
~~~~~~~~~~~~~~~~~~

``clr`` clears every register except the prefetch and holding registers. The
prefetch registers take ``dout`` with no logic in between, on clocks gated
per load group, so a synchronous clear cannot reach them. A flag per sample
set records whether the set has been filled since the clear. A slot whose
set has not been filled reads zero taps and a zero desired sample, whatever
the tap and desired registers hold. Only slot 0 of frame 0 meets such a set,
and its error is zero as the model's is. Its tap reads would fall in the
cycles before the lock and in its first cycle, which was decoded before the
lock, so none of them is made. Before lock the operand registers are kept
loaded for phase 0, so the first slot starts in the first locked cycle.

A holding register is read only behind a write flag or a select line, which
``clr`` clears, so every write that waits in the canceller is dropped with
the rest of its frame. The first frame after a clear makes none of the held
writes of ``u_mem_ref`` in phases 0 to 9, because ``pairs_seen`` is set only
when a locked frame reaches the FFT's pairs in phase 80.

Clock gates
~~~~~~~~~~~

The prefetch registers are loaded through one gated clock for the desired
sample and one per sample set and load cycle, and with one lane one per tap.
That is 13 gates with one lane and 9 with two. The 256 sample bits (1,024
sample and tap bits with two lanes) are clocked once per two slots, and the
128 tap bits and the 32 of the desired sample once per slot. With one lane
the holding registers add nine gates: one per held desired sample, each
clocked once per frame, and one per tap holding stage, each clocked only in
the four cycles of a slot that take a tap to be written.

From release 4.0 every other register group of the canceller that holds a
value for part of the slot is gated too. Only the valid bits and read
strobes, the memory enables, ``head``, the set flags, ``sat`` and the square
control run on the free clock, and with one lane also ``pairs_seen``, the
write select of ``u_mem_ref`` (``line_sel``, ``held_sel``) and the write
flags of the tap holding stages. Each gate except those of the prefetch and
holding registers is also opened by ``clr``.

.. list-table::
   :header-rows: 1

   * - registers
     - clocked in
   * - operation tags of the operand, product and shift stages
     - cycles with an operation in the stage or entering it
   * - operand registers
     - filter cycles, and the normalized error and update in an adapting
       frame
   * - ``mul_k1`` to ``mul_k3``
     - cycles after a filter operation, or after one with ``op_upd_en``
   * - ``acc_re``, ``acc_im``, ``acc_slot``
     - the four filter products
   * - ``e_k``, ``e_i``, ``e_q``, ``shift``
     - ``acc_done``
   * - ``term_re``, ``term_im``
     - the updates of an adapting frame
   * - ``square``, ``power``
     - the four squares (``sq_go``, ``sq_valid``)
   * - ``tap_a_din``
     - a tap write
   * - ``ref_a_addr``, ``ref_b_addr``
     - an access of either port of ``u_mem_ref``, and while not locked
   * - ``tap_a_addr``, ``tap_b_addr``
     - a tap write or read with one lane, every cycle with two
   * - ``q``, ``index_q`` and ``lead_q``, ``r`` and ``m``
     - their own stage of the reciprocal

``sq_index`` and ``sq_set`` load only in the square cycles, so the squarers'
inputs hold outside them. Every register keeps the value of release 3.0 in
every cycle in which it is read. ``mul_k*``, ``term_*`` and the address
registers differ only in cycles in which nothing reads them.

Unit test
~~~~~~~~~

``tests/unit/nlms/nlms_tb.sv`` drives ``nlms`` with two memory wrappers,
``mem_1p256x32`` with one lane as in the partition and ``mem_2p256x32`` with
two, through 84 frames in five locks with two lanes (80 with one), each
started by a memory clear.
The first and third locks carry correlated reference and desired samples with
changes of mu, delta, adapt, tap clear and enable. The second uses full-scale
and near-zero samples, mu of 0 and 15 and delta of 0 and 65,535, so errors
and taps saturate and the update shift goes negative. The fourth saturates
chosen errors to test the skipped update.

The last lock is the shift stretch, with delta 0 and mu alternating 0 and
15. Each subband first holds one sample of power 2^k (k = 0 to 7, from one
LSB) and zeros, which ages through both lanes, and then takes a sample of
twice the power every frame up to full scale on eight ages, with the taps
cleared so that no error saturates. The bench counts, per lane and shift,
the updates that are kept and whose lane product is not zero, prints the
table and fails unless every shift from -6 to 43 (42 with one lane) is
counted for every lane. ``make nlms-shift-bad`` masks shift -6 and must see
the check miss. ``gen_vectors.py``
writes the expected errors, saturation flags and taps from the model's
``Channel.cancel``. The bench checks every error and its cycle, every
saturation pulse, and every tap word in ``u_mem_tap`` in phase 5 of the next
frame, after slot 7's last write in phase 4. The FFT pair holds from its
phase until the next pair arrives, as the FFT's output registers hold it,
because one lane writes X_7 in phase 9. A wrapper assertion ends the run
with an error.

.. list-table::
   :header-rows: 1

   * - lanes
     - checks
     - simulator
     - Verilator 5.046
   * - 1
     - 3,517
     - pass
     - not run
   * - 2
     - 6,417
     - pass
     - not run

Run from the repository root with ``NLMS_LANES`` given as a top parameter,
for example through the simulator's file list ``tests/unit/nlms/nlms.f``.

``make nlms-mutants`` applies five hand-made mutants of the second lane to a
copy of the canceller and fails unless the two-lane run catches each:
lane 1's product sign in the carry-save sum, a carry bit of the sum, lane
1's left shift path, lane 1's tap write word and lane 1's positive clamp of
the imaginary update term. The left shift mutant passes the vectors without
the shift stretch and is caught in it. The clamp mutant is also caught by
the top-level testbench (``make bench-clamp-bad``).
