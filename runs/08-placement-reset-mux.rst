Run 08: placement on the reset-multiplexer RTL
==============================================

Both levels were placed again from the RTL of commit f67e3a9, in which the
test-mode reset bypass is a kit multiplexer behind ``rst_mux`` and each
partition has its own reset synchronizer at its ``rst_n`` pin. The flow was
that of the same commit.

The partition gave 41,360 cells after synthesis, 4,276 of them flops, and
placed with a core of 2,949.60 x 544.32 um:

.. code-block:: text

   worst slack max 0.400
   tns max 0.000
   worst slack min -0.556     fast corner, ideal clocks, not yet repaired

The top gave 6,724 cells and a die of 3,176.2 x 2,351.2 um (1.35:1). The
reset path that failed in run 05 now meets, because case analysis on
``test_mode`` cuts the bypass at the multiplexer:

.. code-block:: text

   +0.206  u_rst_sync_clk.stage[1] -> u_coef_bank.ana_prefetch[1][14]   recovery
   worst slack min 0.101 (fast), 0.303 (slow)

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 08
   * - top, worst setup slack, slow, ``func_aged``
     - -1.638 ns
     - +0.206 ns
   * - top, cells after synthesis
     - 6,757
     - 6,724
   * - partition, worst setup slack, slow, ``func_aged``
     - +0.445 ns (run 07)
     - +0.400 ns

Hold was still read with ideal clocks and the partition's early views.
