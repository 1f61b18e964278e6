Arithmetic
----------

Every partition computes the same integer arithmetic, and the reference model
(``model/imc_model.py``) computes it bit for bit. Samples, coefficients and
intermediate words are two's complement integers. A complex word has a real
and an imaginary part of the same width, and every operation below acts on
both parts.

One rounding rule is used everywhere. Rounding by s bits is

.. code-block:: text

   rnd(v, s) = (v + 2^(s-1)) >>> s      for s > 0
   rnd(v, 0) = v

where ``>>>`` is the arithmetic shift right. Saturation to n bits clamps to
-2^(n-1) and 2^(n-1) - 1. Every saturation that changes a value raises the
partition's ``sts_sat`` for that result. Apart from those listed, no word can
overflow, and the widths in the table at the end of this section are the
bounds that make this so.

Subband k (0 to 15) is centred at (k + 1/2) fs/16, so k = 0 to 7 is the
positive half and k = 8 to 15 the negative half. Block t is made of the
samples x[8t] to x[8t + 7] of frame t.

Prototype
~~~~~~~~~

The prototype h[0..47] is symmetric (h[n] = h[47 - n]) and is held as 16-bit
two's complement values scaled by 2^17. It is fitted by ``model/proto.py``,
which also writes ``rtl/coef_proto.vh``, the reset value of the coefficient
bank. The fit asks that the eight positive subbands rebuild the positive half
flat at unit gain through analysis and synthesis with the same h, that their
seven alias terms of the decimation by 8 stay small, and that the negative
half is suppressed. The quantized taps give the following figures. Ripple and
suppression are taken from fs/16 to 7 fs/16 and its mirror, where no subband
of the other half reaches.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ripple of the rebuilt positive half
     - -92.9 dB
   * - rebuilt negative half
     - -101.0 dB
   * - worst alias term
     - -53.2 dB
   * - prototype stopband from 3 pi/16
     - -52.1 dB

A tone within fs/32 of DC or of fs/2 falls between subbands 0 and 15 (or 7
and 8), so it is rebuilt at reduced gain. The largest sums of coefficient
magnitudes are 32,633 over a branch (h[b], h[b + 16], h[b + 32]) and 53,475
over a synthesis output (h[j + 8i], i = 0 to 5). A coefficient set written
over the bus must keep to these two bounds, or the analysis and synthesis
accumulators can overflow.

Analysis branch sums
~~~~~~~~~~~~~~~~~~~~

For b = 0 to 15 the branch accumulator is

.. code-block:: text

   acc_b = sum over r = 0..2 of (-1)^r h[b + 16r] x[8t + 7 - b - 16r]
   u_b   = rnd(acc_b, 12)

A sample at a negative index is zero. The products are accumulated exactly in
the order of the coefficient broadcast, phase p = 3b + r. The accumulator
needs 31 bits per part, and u_b fits 19 bits. It is carried at 20 bits.

Half-bin rotation
~~~~~~~~~~~~~~~~~

The rotator and the FFT share one table of 16 complex Q1.15 factors and one
complex multiplier. The table holds the negated factors, because -1 is exact
in Q1.15 and +1 is not:

.. code-block:: text

   R_b = ( round(-cos(pi b / 16) * 2^15), round(-sin(pi b / 16) * 2^15) )

.. list-table::
   :header-rows: 1

   * - b
     - R_b (hex)
     - b
     - R_b (hex)
   * - 0
     - 8000, 0000
     - 8
     - 0000, 8000
   * - 1
     - 8276, e707
     - 9
     - 18f9, 8276
   * - 2
     - 89be, cf04
     - 10
     - 30fc, 89be
   * - 3
     - 9592, b8e3
     - 11
     - 471d, 9592
   * - 4
     - a57e, a57e
     - 12
     - 5a82, a57e
   * - 5
     - b8e3, 9592
     - 13
     - 6a6e, b8e3
   * - 6
     - cf04, 89be
     - 14
     - 7642, cf04
   * - 7
     - e707, 8276
     - 15
     - 7d8a, e707

The rotated branch sum is u_b e^(+j pi b/16), formed as

.. code-block:: text

   u'_b = rnd((-u_b) * R_b, 15)

with the complex product exact before the rounding. Rotation keeps the
magnitude, and the magnitude of u_b is below 2^18.5, so u'_b fits 20 bits.

Note the sign. Because b counts back in time, the factor e^(+j pi b/16) and
the FFT kernel e^(+j 2 pi k b/16) below put subband k at +(k + 1/2) fs/16.
The opposite signs would put it at -(k + 1/2) fs/16.

FFT engine
~~~~~~~~~~

The engine computes a radix-2 decimation-in-frequency transform with kernel
e^(+j 2 pi k b/16) on a working set V[0..15] of 20-bit complex words. It
takes its input in natural order and leaves its result in bit-reversed order.
Stage s (0 to 3) has span h_s = 8 >> s. For every index a with bit (3 - s)
clear, the butterfly on a and a + h_s uses the twiddle index
p = (a mod h_s) * 2^s and the factor T_p = R_2p:

.. code-block:: text

   V'[a]       = rnd(V[a] + V[a + h_s], sh_s)
   V'[a + h_s] = rnd((V[a + h_s] - V[a]) * T_p, 15 + sh_s)

The 32 butterflies of a stage read only results of the stage before, and the
order within a stage is free. The two passes differ only in their shifts.
T_0 = -1 and T_4 = -j, so a butterfly with p = 0 or 4 needs no multiplier,
and stages 2 and 3 use no other factors. The product by -1 or -j of a 21-bit
difference needs 22 bits, since -(-2^20) = 2^20.

.. list-table::
   :header-rows: 1

   * - pass
     - input V[i]
     - shifts sh_0 to sh_3
     - output
   * - forward
     - u'_i
     - 1, 1, 1, 4
     - X_k = V[bitrev(k)], the last stage saturated to 16 bits
   * - inverse
     - Y_i
     - 0, 0, 0, 0
     - w_b = V[bitrev(b)], 20 bits, no saturation

bitrev reverses the four index bits. The forward pass gives X_k close to
(1/128) sum_b u'_b e^(+j 2 pi k b/16), so a complex tone of amplitude A at the
centre of subband k gives X_k of magnitude about 0.71 A, and a full-scale tone does
not saturate. The inverse pass is unscaled. Its eight nonzero inputs are at
most 2^15.5 in magnitude, so no stage exceeds 2^18.5.

Negative-half energy
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   nrg = rnd(sum over k = 8..15 of (Re X_k^2 + Im X_k^2), 3)

The sum is at most 2^34, so ``nrg_data`` (32 bits, unsigned) cannot
overflow. A real interferer of amplitude A gives nrg of about A^2/64.

Detector
~~~~~~~~

The top adds the nrg of block t of every channel that ``CH_MASK`` counts into
a 34-bit sum S and updates one state bit. A channel whose mask bit is 0 adds 0,
and with the reset mask 0xF all four count (``CH_MASK`` is added in release
1.1). The state is 0 after lock, and the compares are unsigned:

.. code-block:: text

   state = (S >= (state ? THR_OFF : THR_ON))

The state is updated for every block in every mode. The adapt flag is the new
state for ``ADAPT_MODE`` 0, 1 for mode 1, and 0 for modes 2 and 3. The flag
computed from block t is ``adapt`` for frame t + 2, which carries the
canceller slots of that same block. ``ADAPT_MODE``, ``THR_ON``, ``THR_OFF``
and ``CH_MASK`` are taken, like ``cfg_*``, as the values present at the
boundary of frame t + 2, each at the edge that the interface's table of
boundary decisions gives. Frames 0 and 1 take their flags from the zero blocks -2 and -1, with
S = 0.

Canceller
~~~~~~~~~

Slot k of frame t + 2 processes positive subband k of block t. Its desired
sample is d = X_k[t]. The reference is the conjugate of the mirrored subband,
c[t] = conj(X_(15-k)[t]), because the mirrored image of a real-valued interferer
is the conjugate of its positive part. The delay line stores s_i =
X_(15-k)[t - i] as computed, for i = 0 to N - 1, and the conjugate is taken in
the products. N is 4 with one lane and 8 with two lanes. Delay-line entries of
blocks before lock are zero.

The taps w_i are 16-bit complex words with 14 fraction bits (range -2 to 2,
one SRAM word each). With ``tap_clr`` set for the frame every tap is read as
zero, both for the filter and as the base of the update, and the result is
written back as usual. Without an update the taps are therefore left at
zero.

.. code-block:: text

   y     = sum over i of w_i * conj(s_i)                      exact
   e     = sat16(rnd(d * 2^14 - y, 14))                       if cfg_en, else e = d
   P     = sum over i of (Re s_i^2 + Im s_i^2)                exact
   Q     = P + cfg_delta * 2^10
   (r,m) = recip(Q)
   ne    = e * r                                              exact, 24 bits
   sh    = m + 8 + cfg_mu - 14
   w_i'  = sat16(w_i + shr(ne * s_i, sh))                     if cfg_en and adapt, else w_i
   shr(v, sh) = rnd(v, sh) for sh > 0, v * 2^(-sh) for sh <= 0

In parts, y = (sum Re w Re s + Im w Im s, sum Im w Re s - Re w Im s), and the
update term ne * s_i equals ne * conj(c_i). The products are exact, so the
RTL may form them in any exact way. It uses three real multiplications per
complex product. The filter accumulator needs 35 bits per part with four taps
and 36 with eight.

The reciprocal unit normalizes Q by its leading one and looks up a 64-entry
table of 8-bit values:

.. code-block:: text

   Q1 = max(Q, 1)
   m  = position of the leading one of Q1          (0 to 34)
   M  = Q1 >> (m - 6)  if m >= 6,  Q1 << (6 - m)  otherwise      (64 to 127)
   r  = RECIP[M - 64],  RECIP[i] = min(255, (2^15 + 64 + i) div (2 (64 + i)))

so that 1/Q is close to r 2^-(m + 8), and ne 2^-(sh) is close to
mu e / (P + delta) in tap units, with mu = 2^-cfg_mu. Q = 0 occurs only when
every s_i is zero, and the update is then zero whatever r is. RECIP runs from
255 at i = 0 down to 129 at i = 63.

With a left shift (sh below 0), the shifted product can be far wider than the
tap. Clamping it to 17 bits before the add gives the same w_i', so the RTL may
do that. P is formed from the delay line in every slot and is not smoothed over
frames (see the study below), so it need not be stored.

The subband outputs are Y_k = e_k for k = 0 to 7 and Y_k = 0 for k = 8 to 15.

Synthesis
~~~~~~~~~

The inverse pass gives w_b = sum_k Y_k e^(+j 2 pi k b/16) at 20 bits. The
rotation back and a halving give the 16-bit word stored in ``u_mem_syn``:

.. code-block:: text

   v_b = sat16(rnd((-w_b) * R_b, 16))        = w_b e^(+j pi b/16) / 2

Synthesis block t forms eight outputs from the last six inverse blocks, in the
order of the ``coef_syn`` broadcast (phase 48 + 6j + i):

.. code-block:: text

   n_ji  = j + 8i + 1
   acc_j = sum over i = 0..5 of sign_ji h[j + 8i] v_(n_ji mod 16)[t - i]
   sign_ji = -1 if (n_ji div 16) is even, +1 if odd
   z[8t + j] = sat16(rnd(acc_j, 14))

The accumulator needs 32 bits per part. The index and sign come from the
synthesis filter h[n] e^(j (k + 1/2) 2 pi (n - 47)/16), the time-reversed
conjugate of the analysis filter, which makes the bank a pure delay.

.. list-table:: Index and sign of term i for output j
   :header-rows: 1

   * - j
     - i = 0
     - i = 1
     - i = 2
     - i = 3
     - i = 4
     - i = 5
   * - 0 to 6
     - -v_(j+1)
     - -v_(j+9)
     - +v_(j+1)
     - +v_(j+9)
     - -v_(j+1)
     - -v_(j+9)
   * - 7
     - -v_8
     - +v_0
     - +v_8
     - -v_0
     - -v_8
     - +v_0

Output alignment
~~~~~~~~~~~~~~~~

Analysis and synthesis delay the positive half by L - 1 = 47 samples, less
the 7 samples by which synthesis block t starts before the newest sample of
analysis block t, so z[m] rebuilds x[m - 40]. The output presented for slot n
is

.. code-block:: text

   out[n] = z[n + 40]

so for n = 8f + j it is output j of synthesis block f + 5, which is computed
in frame f + 8. This is block (n + 40) div 8, within the bound
(n + 47) div 8 + 1. With ``cfg_en`` = 0, a positive-frequency tone between
fs/16 and 7 fs/16 comes out at the input amplitude and phase.

Frames and start-up
~~~~~~~~~~~~~~~~~~~

Frame f carries the canceller slots of block f - 2 with the controls latched
for frame f, as the frame schedule states. At lock every memory, delay line, tap,
synthesis history and the detector state is zero. Blocks -2 and -1, which the
first two frames process, are all zero, and so are the blocks before them in
the synthesis history. An empty slot enters as the sample (0, 0).

Word widths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - width
     - note
   * - sample x, ``rx_i``, ``rx_q``
     - 16 + 16
     - one ``u_mem_ana`` word
   * - coefficient h, ``coef_ana``, ``coef_syn``
     - 16
     - h_float * 2^17
   * - analysis accumulator
     - 31 + 31
     - exact
   * - u, u', FFT working set, w
     - 20 + 20
     -
   * - rotation and twiddle factor R
     - 16 + 16
     - Q1.15, negated
   * - X_k
     - 16 + 16
     - one ``u_mem_ref`` word, saturated
   * - ``nrg_data``
     - 32, unsigned
     -
   * - detector sum S
     - 34, unsigned
     -
   * - ``THR_ON``, ``THR_OFF``
     - 32, unsigned
     -
   * - tap w
     - 16 + 16
     - 14 fraction bits, one ``u_mem_tap`` word, saturated
   * - filter accumulator
     - 35 + 35 (36 + 36 with two lanes)
     - exact
   * - e, Y_k
     - 16 + 16
     - saturated
   * - P
     - 34 (35 with two lanes), unsigned
     - exact
   * - Q = P + delta
     - 34 (35 with two lanes), unsigned
     -
   * - ``cfg_delta``, ``cfg_mu``
     - 16, 4
     - delta = cfg_delta * 2^10
   * - reciprocal r, exponent m
     - 8 unsigned, 6 unsigned
     -
   * - normalized error ne
     - 24 + 24
     - exact
   * - update shift sh
     - 7, signed
     - -6 to 43
   * - v_b
     - 16 + 16
     - one ``u_mem_syn`` word, saturated
   * - synthesis accumulator
     - 32 + 32
     - exact
   * - z, ``out_i``, ``out_q``
     - 16 + 16
     - saturated

Reset values
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - meaning
   * - ``MU``
     - 4
     - mu = 1/16
   * - ``DELTA``
     - 4096
     - delta = 2^22
   * - ``THR_ON``
     - 65536
     - a real interferer of about 1,000 LSB on all four channels
   * - ``THR_OFF``
     - 16384
     - half that amplitude

Convergence study
~~~~~~~~~~~~~~~~~

``model/study.py`` runs one channel through the model with beat tones at
0.11, 0.19, 0.33 and 0.41 fs (1,200, 400, 150 and 600 LSB), complex noise of
1 LSB per part, and one real-valued interference chirp of 12,000 LSB in every
256-slot chirp period. The chirp sweeps from -fs/2 to fs/2 in 128 slots at a
random start, and the interferer keeps one carrier phase for the run. Depth is
the power of the output's error against the same input without interference,
over the power of the interference that the bypass lets through, both over the
second half of the run. The detector uses per-channel thresholds of 16,384 and
4,096.

The table was made by ``python3 model/study.py`` (160 chirps, seed 1, two
processes, 41 s). The column "acc" gives the fraction bits kept in each
filter product, where "full" is the exact sum defined above, and "recip" the
mantissa bits into the reciprocal table. No case saturated.

.. list-table::
   :header-rows: 1

   * - tap bits
     - lanes
     - cfg_mu
     - cfg_delta
     - recip
     - acc
     - depth with beats (dB)
     - depth without beats (dB)
   * - 16
     - 1
     - 4
     - 4096
     - 7
     - full
     - -25.9
     - -41.2
   * - 20
     - 1
     - 4
     - 4096
     - 7
     - full
     - -25.9
     - -41.2
   * - 24
     - 1
     - 4
     - 4096
     - 7
     - full
     - -25.9
     - -41.2
   * - 16
     - 2
     - 4
     - 4096
     - 7
     - full
     - -24.0
     - -39.2
   * - 16
     - 1
     - 4
     - 4096
     - 4
     - full
     - -25.7
     - -41.8
   * - 16
     - 1
     - 4
     - 4096
     - 7
     - 8
     - -25.8
     - -41.2
   * - 16
     - 1
     - 3
     - 4096
     - 7
     - full
     - -23.4
     - -51.6
   * - 16
     - 1
     - 5
     - 4096
     - 7
     - full
     - -27.7
     - -33.3
   * - 16
     - 1
     - 4
     - 1024
     - 7
     - full
     - -25.1
     - -48.3
   * - 16
     - 1
     - 4
     - 16384
     - 7
     - full
     - -26.8
     - -31.5

We draw the following from it:

- The tap width does not change the depth (16, 20 and 24 bits give the same
  figures). The updates stay far above the least significant bit of a 16-bit
  tap, so taps are 16 + 16 bits, one word each, with one or two lanes.
- Rounding the filter products to 8 fraction bits, or a reciprocal table of 8
  entries, moves the depth by less than 0.6 dB. We keep the exact sum and the
  64-entry table, which cost little and keep the definition simple.
- Depth is limited by misadjustment and by the number of useful updates. The
  detector flags whole frames, so every subband adapts while the chirp crosses
  only one or two of them, and the beat tones in d then drive the taps. A
  smaller mu or delta converges deeper without beats but suffers more from
  them, and a larger one converges too slowly for 160 chirps. The reset values
  (mu = 1/16, delta = 2^22) sit between.
- Eight taps (two lanes) are about 2 dB worse than four here, because they add
  misadjustment while this interferer needs a single tap.
- We did not try a smoothed P. The power of the prefetched delay line serves in
  every case above, so P is neither smoothed nor stored.

Reference model
~~~~~~~~~~~~~~~

``model/imc_model.py`` holds one function per stage and the four-channel
segment model ``run_segment``. Its docstring gives the calling convention,
which the testbench's case generator follows. ``model/trace.py`` writes every
intermediate value of a seeded segment as hex words per block for the unit
benches (``python3 model/trace.py --help`` lists the files).
``model/proto.py`` rebuilds the prototype and its include file.

``python3 model/selfcheck.py`` holds the model to the figures of this section
and exits with 1 on any miss. Its last run gave:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - positive tones of 8,000 LSB at 0.0625, 0.09375, 0.1, 0.17, 0.25,
       0.3125, 0.38 and 0.4375 fs, bypass: worst error of a part over slots
       100 to 499
     - 32 LSB per part
     - 26 LSB
   * - negative tones of 8,000 LSB at -0.0625, -0.17, -0.3125 and -0.4375
       fs, bypass: output power over input power, slots 100 to 499
     - -60 dB
     - -64.9 dB
   * - full-scale tone at every subband centre, full-scale real chirp
     - no saturation of X
     - none
   * - worst-case u, u' and inverse-FFT words
     - below 2^19
     - 327,690 at most
   * - steady real interferer of 6,000 LSB, adapt forced on, mu = 1/4
     - -50 dB
     - -59.9 dB
   * - 2,000 slots of four channels
     - 60 s
     - 0.2 s

These four negative tones do not bound the band. Over -7 fs/16 to -fs/16 the
same measure reaches -57.5 dB near -0.098 fs and -0.40 fs, where the
prototype's alias terms (-53.2 dB at worst, table above) pass part of the
tone to the output (run 59).

The tone check fails as it should when the output alignment is wrong: with
``--delay 39`` the worst error is 15,691 LSB and the run ends in
``SELFCHECK FAIL``. The error of a rebuilt tone is mostly the alias terms of
the prototype, so it grows with the tone amplitude, at about -50 dB.
