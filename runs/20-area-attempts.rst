Run 20: area recovery attempts
==============================

Release 2.0 is to take at least 20% of the partition's standard-cell area
with scan flops, 623,967 um2 before repair in release 1.1, out without a
change at any port. Each attempt below was synthesized flat with the
partition's own script at 7.35 ns (``make synth-chan``, 4 threads) and
passed the twelve testbench runs and sign-off's design, bench, coverage and
mutant checks before it was kept. Synthesis moves by a few thousand um2
between nearly equal inputs, so the register count is given too. "With scan"
adds 14.515 um2 for every register, the difference between
``sg13g2_sdfrbpq_1`` and ``sg13g2_dfrbpq_1``.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - cells
     - registers
     - standard cells (um2)
     - with scan (um2)
     - against release 1.1
   * - release 1.1
     - 7ad9675
     - 41,360
     - 4,276
     - 561,660
     - 623,726
     -
   * - 1: shared rotator and FFT multiplier, FFT read into sum and
       difference, errors 4 to 7 in the inverse set, drain through the
       operand multiplexer
     - 8c7bb13
     - 36,539
     - 4,000
     - 505,115
     - 563,175
     - -9.7%
   * - 2: canceller product with three multipliers, port B's write data
       from port A
     - 9404d34 (on top of 1)
     - 35,785
     - 3,971
     - 495,030
     - 552,670
     - -11.4%
   * - 3: one tap register per tap and one desired-sample register
     - c720feb (on top of 2)
     - 35,238
     - 3,814
     - 482,557
     - 537,917
     - -13.8%

The figures of attempts 1 and 2 were measured on their own branches from
release 1.1 and then together; the canceller's changes alone took release
1.1 from 946,726 to 934,286 um2 with SRAMs (-12,440 um2).

A fourth change was built and measured but not taken: the squares that the
energy unit forms, stored in ``u_mem_tap`` and added for P in place of the
canceller's squarers. It passed the twelve runs, P matched the old P in every
slot of every run, and it saved about 5,000 um2 net of its holding registers.
It changes the tap memory's contents and port table (DR-29).

What limits the result
----------------------

After the three attempts the FFT engine's working sets (1,280 flops) and
its error buffer (128 flops) are a third of the partition's flops, and the
frame schedule keeps the forward and inverse sets live together (the
specification's FFT engine section). The four SRAMs keep their stated
contents, so the sets cannot move into them. The remaining multipliers (the
shared complex product, the canceller's three, the two polyphase ones and two
squarer pairs) are each busy in most cycles of their unit's schedule. The
best figure, 537,917 um2 (-13.8%), misses the 499,000 um2 target by
38,917 um2.

Not run here: layout and sign-off of each attempt alone. The placed slack of
each was read from ``make place-chan`` on its branch, +0.389 to +0.399 ns at
the slow corner in ``func_aged``.
