Run 05: first placement of the top
==================================

The top RTL gave 6,757 cells after synthesis, 2,075 of them flops, against the
planned 12,000. With the partition of run 04 the die came out at
3,342.7 x 2,472.1 um (1.35:1) and the top column 130 um wide at 56%.

A first try had no rows outside the top column, and ``rx_valid``, which goes
from its pin on the west edge to all four partitions and to the frame counter
in the top column, reached the partitions with a slew of 4.6 ns, since no
repeater could stand near it. The channels, a 20 um strip on the west edge and
the gap beside the partitions now keep their rows under soft blockages.

The slow corner in ``func_aged`` then read:

.. code-block:: text

   -1.638  rst_n (port)              ->  u_chan0/rst_n   set_max_delay 5.0
   +0.018  u_rst_sync_clk.stage[1]   ->  u_chan0/rst_n
   +0.820  u_ifd.energy[3][3]        ->  u_ifd.pair_sum[1][30]
   worst slack min +0.307 (slow), +0.103 (fast)

The first path runs through the reset synchronizer's test-mode bypass, which
synthesis built as gates (``sg13g2_a21o``). Case analysis on ``test_mode`` does
not cut the path through them, so the timer holds the bypass to the 5 ns bound
of the asynchronous pin although it is off in the functional modes. The second
path is the partition's own reset tree as the view gives it (4.56 ns of setup
at the partition pin). Both are open points for the RTL; see the notes on the
reset in the specification's floorplan section.
