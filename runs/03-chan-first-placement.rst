Run 03: first placement of the partition
========================================

The first full RTL of the partition (``NLMS_LANES`` = 1) gave 49,207 cells
after synthesis, 4,646 of them flops, and 722,980 um2 of standard cells with
scan. That is 2.5 times the planned 20,000 cells. A synthesis with the
hierarchy kept, run just before the canceller arrived, put the FFT engine at
18,461 cells and the half-bin rotator at 6,477, against 3,205 for the analysis
bank and 3,288 for the synthesis bank. The core came out at
3,117.60 x 574.56 um.

Placed, before any timing repair, the slow corner in ``func_aged`` read:

.. code-block:: text

   -0.396  u_fft16.tw2_im[1]  ->  u_fft16.prod_ri[35]
   -0.277  u_afb.sample_q[3]  ->  u_afb.product_i[28]
   -0.247  rst_n (port)       ->  u_seq.cfg_delta_q[11]   recovery
   -0.158  u_mem_tap.u_sram   ->  u_nlms.g_set[0].g_group[0].g_one.tap_re[20]
   worst slack max -0.396
   tns max -14.101

The multiplier paths are single-cycle products of the FFT and the analysis
bank, and the reset path is the partition's ``rst_n`` from the east pin to the
input registers on the west edge, 3 mm away. None is far from the clock, so the
cause was that the placement stage repaired only slew and load. The flow now
runs ``repair_timing -setup`` after ``repair_design`` (run 04).
