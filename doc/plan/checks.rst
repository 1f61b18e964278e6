Project checks
--------------

The sign-off command judges function, timing, layout and the decks of each
level. A few targets of the specification fall outside it, and we cover them
with checks of our own. Each is a make target of the checks include, ends
with a non-zero exit when it fails or cannot run, and has a second target
that runs it on a broken copy of its input, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - target
     - what it measures
     - limit
     - failing case
   * - ``eq-chan``
     - the netlist of the globally placed partition against its RTL
     - equivalence proved (exit 0) within 600 s
     - one NAND gate turned into a NOR gate (``eq-chan-bad``)
   * - ``scan-shift``
     - a pattern shifted through every chain of both levels and unloaded
     - every unloaded bit as loaded, no X
     - one scan data pin of the partition tied low (``scan-shift-bad``)
   * - ``trunk-report``
     - every clock trunk segment off Metal4 and Metal5, or narrower or closer
       than double the layer's default
     - zero segments
     - the trunk rule taken off the clock net (``trunk-report-bad``)
   * - ``reset-crossing``
     - registers with a live asynchronous reset whose output reaches a
       register of the other clock through logic
     - none
     - the run bit of the control register cleared on its asynchronous pin
       (``reset-crossing-bad``)
   * - ``flat-timing``
     - setup and hold of the whole chip, both netlists with their parasitics,
       in every mode at the slow and fast corners
     - no negative slack between registers
     - the top's parasitics missing (``flat-timing-bad``)
   * - ``measure``
     - outline, utilization, channel widths, clock insertion and skew
     - channels at most 60 um
     - the second partition moved 25 um south (``measure-bad``)

Equivalence
~~~~~~~~~~~

The job compares the netlist of the partition's last CI stage, global
placement, with the RTL. The scan outputs are taken off both, ``scan_en`` and
``test_mode`` are held at 0, and ``rst_n`` is held low for two clocks before
the comparison. Registers are matched by behaviour as well as by name, and
the four SRAMs are compared at their pins.

We give the checker no synthesis stages as hints. On the clock-gated
partition of run 07 the job with hints had no answer after 34 minutes. Its
open points named a relation between the registers that names alone do not
give (at ``u_mem_ref`` ``A_DIN[31]``), and without hints the same netlist
ended with no answer after 281 s, with 1,456 registers that the reset leaves
unset. The partition with its own reset synchronizer (commit f67e3a9) proves
in 8 s without hints and in 12 s with the stages of its own synthesis. Stages
from another synthesis run than the netlist's stalled the ladder and took
113 s, and that can happen whenever the flow is rebuilt in part. So the job
writes the netlist and the reference in one recipe and runs without hints.

Scan shift
~~~~~~~~~~

The chains are traced in the netlist itself, from each ``scan_in`` pin through
buffers, inverters and scan flops to its ``scan_out`` pin, and at the top
through the partitions' own chains. A chain that forks, ends elsewhere,
holds no flop or takes flops of two clock ports stops the check. The testbench then runs both clocks together
at 40 ns with ``test_mode``, ``scan_en`` and ``rst_n`` high, shifts a pattern
of 2L + 2 bits into each chain of L flops, and compares the last L + 2 bits
that leave it. The kit's cell models run without timing, so the check proves
the connection of the chains, not their hold margins, and capture is not
exercised.

Trunk report
~~~~~~~~~~~~

At the top the trunk is every clock net from the ``clk`` port to the four
partition clock pins. In a partition it is every net of the ``clk`` tree that
drives no register or macro, through buffers, inverters and clock gates. The
width of each routed segment is read from its shape and the spacing from its
net's rule. The router narrows the wire and drops to a lower layer to reach a
pin, so a segment of up to 2 um is taken as pin access on any layer and
width. A longer one that a real trunk needs to reach a Metal3 pin is still
listed.

Reset crossings
~~~~~~~~~~~~~~~

The check reads the synthesized netlist of the top with the partitions as
boxes. A source is a register whose ``RESET_B`` or ``SET_B`` is driven by
anything other than a tie cell through buffers, or an output of a partition,
whose registers reset on their asynchronous pins. Its domain is the clock
port that its clock pin reaches back through buffers and clock gates. Scan
data and scan enable pins are left out, since they only shift, with both
clocks alike.

Flat timing
~~~~~~~~~~~

Each mode and corner is timed in a session of its own: the top's netlist and
parasitics and, for each of the four partition instances, the partition's
netlist and parasitics read at its instance path. A second session times the
top with the partitions' timing views, as the top's own sign-off does, and
the two are compared group by group (all paths, paths between registers,
paths into and out of the partitions, and the crossings between ``clk`` and
``bus_clk``). Where the top's sign-off run has left its report, its slack
figures are printed beside the flat ones. Paths into the partitions are split into the
broadcast with the per-frame controls, and the static configuration
(``cfg_*``). The routed layouts are extracted with the layout
tool's rules, which stand between sign-off's RC corners.

The port budgets count from the mean clock arrival at the registers, which
here takes in the partitions' registers. Paths to and from ports are
therefore listed but left to the top's sign-off, and only paths between
registers are held to zero slack.

Results on the first routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the first layouts of both levels routed after commit
430c73c, with the RTL of commit f67e3a9.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, globally placed partition
     - proved in 8 s
   * - scan shift, partition
     - 4 chains of 1,069 flops, 4,284 bits compared, none wrong
   * - scan shift, top
     - 16 partition chains of 1,069 flops, 1,060 flops on ``clk`` and
       1,015 on ``bus_clk``, 19,215 bits compared, none wrong
   * - trunk report, partition
     - 265 of 4,460 segments on 117 of 320 trunk nets fail (178 on Metal3,
       72 on Metal2, 10 on Metal1 and 5 on TopMetal1), the longest 146 um
   * - trunk report, top
     - 10 of 56 segments on 8 trunk nets fail, in the last 15 to 18 um into
       each partition's Metal3 clock pin and in 3 um of default width on
       Metal5
   * - reset crossings, top
     - 1,147 sources, none reaching the other clock
   * - flat timing
     - worst slack between registers 0.323 ns setup (``func_aged``, slow)
       and 0.103 ns hold (``func_aged``, fast)

In the failing cases the equivalence check found a difference at
``u_mem_syn`` ``A_ADDR[7]``, the scan shift read 548 wrong bits on chain 1
(and the trace alone stops at flop 1,029 of that chain), the trace stopped on
chain 17 of the top when one of its flops was clocked from ``clk``
(``scan-shift-mixed``), the trunk
report
listed two more segments on the clock net, the reset crossing check listed
342 endpoints of the run bit, flat timing stopped on the missing file, and
the measurement read a channel of 66.58 um. Flat timing of the placed
layouts, before hold repair, also failed with -0.214 ns of hold.

Cross-boundary timing against the views, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - paths
     - flat
     - views
   * - ``func_aged``, fast
     - broadcast and per-frame controls, hold
     - 0.285
     - 0.288
   * - ``func_aged``, fast
     - configuration, hold
     - 0.416
     - 0.421
   * - ``func``, fast
     - broadcast and per-frame controls, hold
     - 0.321
     - 0.297
   * - ``func_aged``, slow
     - broadcast and per-frame controls, setup
     - 2.705
     - 2.704
   * - ``func_aged``, slow
     - configuration, setup
     - 1.796
     - 1.794
   * - ``func_aged``, slow
     - out of the partitions, setup
     - 3.682
     - 2.850
   * - ``func_aged``, slow
     - ``bus_clk`` to ``clk``, setup
     - 0.836
     - 0.836
   * - ``func_aged``, fast
     - ``bus_clk`` to ``clk``, hold
     - 0.177
     - 0.177

The views are 3 to 5 ps optimistic for aged hold into the partitions, well
inside the 50 ps hold uncertainty. With all ports included, flat hold reads
-0.010 ns in ``func_aged`` and ``shift_aged`` at the fast corner, at the
output ``out3_q[15]``, because the output delay then counts from a mean
arrival that takes in the partitions' registers. The top's sign-off judges
that path on its own reference.

Measured figures at the slow corner, without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die
     - 2,959.20 x 551.88 um
     - 3,176.16 x 2,351.16 um (1.35:1)
   * - core
     - 2,949.60 x 544.32 um
     - 3,156.00 x 2,328.48 um
   * - utilization
     - 0.582 of the rows
     - 0.645 of the rows in the 136.64 um top column
   * - channels between partitions
     -
     - 41.58, 37.80 and 41.58 um
   * - ``clk`` insertion at the registers
     - 1.567 to 1.744 ns
     - 2.184 to 2.284 ns
   * - ``clk`` insertion at the SRAMs or partition pins
     - 1.417 to 1.507 ns
     - 0.598 to 0.601 ns
   * - ``bus_clk`` insertion at the registers
     -
     - 2.034 to 2.156 ns
