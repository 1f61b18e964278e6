Run 19: area breakdown of release 1.1
=====================================

``make breakdown`` at commit f450f58 synthesizes the partition with its ten
units kept apart (4 threads) and counts the cells of the release 1.1 final
layout, run 17's ``build/imc_chan/final.def``, by origin. The RTL of the
partition is that of release 1.0 and 1.1. The kept hierarchy costs 0.3%
against the flat synthesis (41,568 cells against 41,360).

.. code-block:: text

   unit                 cells   area um2  flops   flop um2  logic um2  with scan
   fft16                14795     221594   2025      99202     122392     250988
   nlms                 13817     178138   1197      58640     119498     195513
   hbrot                 5887      63064    176       8622      54442      65619
   pfb_mac               3234      36358    144       7054      29304      38448
   nrg                   1603      22092    170       8328      13764      24560
   chan_seq               418      12326    215      10533       1793      15446
   nlms_recip             559       7491     64       3135       4356       8420
   chan_odly              337       6902     97       4752       2150       8310
   sfb                    270       6902    109       5340       1562       8484
   afb                    200       5009     80       3919       1090       6171
   imc_chan (glue)        448       4072      3        147       3925       4115
   total                41568     563949   4280     209672     354277     626074

   final layout                       cells   area um2
   clock tree                           888      10348
   hold buffers                        1034      10264
   port buffers                         135       1577
   synthesis cells (scan, resized)    43156     637827
   timing and slew buffers             6272      47913

"With scan" counts each flop as ``sg13g2_sdfrbpq_1`` (63.5 um2 against
49.0 um2). The FFT engine (40% of the area with scan) and the canceller (31%)
dominate. The figures of run 03 (FFT engine 18,461 cells, rotator 6,477)
were made before the RTL was frozen.

Operator costs
--------------

To split the logic, one operator of each width was synthesized alone at
7.35 ns with registered inputs and outputs, with the same library and
layout estimate as the partition:

.. list-table::
   :header-rows: 1

   * - operator
     - logic area (um2)
     - used in
   * - 24 x 16 signed product
     - 14,000
     - ``nlms`` (four)
   * - 21 x 17 signed product
     - 13,300
     - ``hbrot``, ``fft16`` (two each, and one 22 x 16)
   * - two 16-bit squares and their sum
     - 9,200
     - ``nlms``, ``nrg``

So multipliers hold about 170,000 um2 of the 354,277 um2 of logic. In
``fft16`` the two working sets, the error buffer and their multiplexers are
1,536 of the 2,025 flops and, by difference, about 65,000 um2 of logic. In
``nlms`` the two prefetch register sets are 576 flops.

Repair added 8,329 cells (70,102 um2) to the final layout, most of them
rebuffering on long nets across the 2.96 mm partition, and resizing another
13,860 um2. These are not part of the release 2.0 area target, which is
counted before repair.

Not measured: the multiplexer share is a difference, not a synthesis of the
multiplexers alone, and the operator costs were taken outside their units.
