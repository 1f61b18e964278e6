Run 36: the flow's timing aim, repair and clock tree, for power
===============================================================

The partition of release 3.0 was built with repairs aimed well past
sign-off: run 34 signed off at +0.351 ns setup in ``func_aged`` and carried
5,530 ``rebuffer`` cells (4.70 mW at sign-off). We moved the flow's aim onto
sign-off's own RC corners and derates and let the repair and the clock tree
spend the slack that this freed. Each step was judged at the stage that it
changes and then on a routed partition, built with ``make THREADS=4
final-chan`` from the RTL of release 3.0 and judged with ``signoff run
signoff/imc_chan.toml --only timing,electrical,power --out
build/signoff/imc_chan.aimN``. The final layout is that of commit bcf9e75.

Causes
------

- Timing-driven global placement kept the buffers of its repair on the rough
  placement. Run 33's log reads ``GPL-0107 Timing-driven: repair_design
  delta area: 41254.015 um^2 (+7.34%)``, and its ``4_gplace`` already holds
  5,606 ``rebuffer`` cells, with the SRAM reads out of reach because their
  clock advance comes only with the tree.
- The detailed placement repaired at high effort, closing every reachable
  endpoint while the tap read stayed at -0.218 ns
  (``u_mem_tap.u_sram/B_CLK`` to ``tap_word``).
- After the tree the repair aimed with late derates of 1.16 and 1.12 and a
  margin of 0.1 ns: 1,087 endpoints to repair, 933 and 619 buffers put in.
  Sign-off then read the same layout 0.35 ns better than that aim.
- The layout tool's timer is not at fault. On run 33's routed partition it
  reads exactly sign-off's slack (+0.351 ns) from sign-off's SPEF. Its own
  extraction reads 3.9% more wire capacitance than sign-off's from the same
  rules, so at nominal rules it read the partition 0.008 to 0.219 ns better
  than sign-off, and with the rules times 1.12 it read the worst path
  0.071 ns worse.

Fix
---

- Wire estimates at sign-off's factors per corner from the tree on, routed
  extraction with a copy of the rules scaled per corner, the SDC's own
  derates (``rc_corners``). The global-route estimate takes max RC at both
  corners. With different values per corner it read one path 0.69 ns
  slower than with the same values (``u_hbrot.prod_re[28]``, -0.195 against
  +0.495 ns), while the placement estimate was right.
- The SRAM read clock pins carry 0.4 ns of their advance as a latency before
  the tree (``sram_advance``). On run 33's placement that turned the worst
  setup from -0.22 to +0.09 ns.
- Global placement keeps none of its rough buffers (``rough_buffers 0``).
- Setup margin 0.05 ns, routed 0.1 ns; slew and capacitance margin 5%; the
  routed repair runs at max RC and then at min RC (hook ``route_repair``);
  ``repair_timing -recover_power 100`` after setup repair at the tree and at
  global route.
- Leaf slew aim 0.20 ns at the slow corner (hook ``tree_options``).
- Placement itself times on nominal wires, because at max RC its repair
  filled the rows to 0.606, over the floorplan check's 0.60.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 / 34 (release 3.0)
     - run 36
   * - ``rebuffer`` cells, their power at sign-off
     - 5,530, 4.70 mW
     - 3,202, 2.91 mW
   * - buffers and inverters outside the clock tree
     - 10,478 cells, 77,997 um2, 7.78 mW
     - 9,976 cells, 69,365 um2, 7.02 mW
   * - standard-cell area, final (fill and ties left out)
     - 603,005 um2
     - 582,900 um2
   * - floorplan check, utilization at placement
     - 0.597
     - 0.597
   * - placed worst setup, flow's report (slow, ``func_aged``)
     - -0.219 ns (no advance, nominal wires)
     - -0.043 ns (planned advance, max RC)
   * - clock tree cells, their power at sign-off
     - 826, 3.98 mW
     - 809, 3.91 mW
   * - clock slew at the registers, typical
     - 97.6 ps
     - 101.9 ps
   * - sign-off setup / hold, ``func_aged``
     - +0.351 / +0.079 ns
     - +0.111 / +0.075 ns
   * - sign-off setup / hold, ``func``
     - +0.592 / +0.082 ns
     - +0.369 / +0.081 ns
   * - power at the workload (sign-off)
     - 43.98 mW
     - 42.73 mW

Each step on its own, routed and signed off in the same way:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ns)
     - power (mW)
   * - 36a
     - RC corners and SDC derates, advance before the tree, no rough buffers
     - -0.048 / +0.069 (nominal routed repair)
     - not run
   * - 36b
     - routed repair and reports at the corners' rules
     - +0.144 / +0.049
     - 43.512
   * - 36c
     - leaf slew 0.22 ns
     - +0.041 / +0.037
     - 42.997
   * - 36d
     - routed margins 0.1 / 0.15 ns, slew limit 0.76 ns
     - +0.111 / +0.078
     - 43.083
   * - 36e
     - routed repair at max RC, then min RC, hold margin 0.1 ns
     - +0.111 / +0.073
     - 43.009
   * - 36f
     - power recovery after setup repair
     - +0.076 / +0.071
     - 42.725
   * - 36g
     - placement on nominal wires (36f failed the floorplan check at 0.606)
     - +0.107 / +0.090
     - 43.153
   * - 36h
     - leaf slew 0.20 ns (36g read 140 ps of clock slew at typical)
     - +0.111 / +0.075
     - 42.730

Run 36a failed sign-off on an SRAM read that the flow's nominal extraction
had read 0.14 ns better:

.. code-block:: text

   fail setup/func_aged/slow_1p08V_125C: -0.047959 ns (at least 0),
        u_mem_ana.u_sram/B_DOUT[9] to u_afb.sample_q[9]/D; 4 of 7984 endpoints miss

Every later run passed timing, electrical, clocks and power. Run 36g and 36h
differ only in the tree, so the 0.4 mW between them is the tree's. The
tree's figures move with the placement: the 0.22 ns aim gave 776 cells after
one placement and 851 after the other.

Tried and left out, judged at the tree stage on run 36b's placement:

- Repair at normal effort without ``close_reachable``: 612,752 against
  590,571 um2 of cells, so high effort stays.
- Clusters bounded to 60 or 120 um: 1,563 and 975 tree cells against 823.
- ``set_signoff_parts -clock_power 1`` from global placement: the same
  placement, and a tree of 746 cells with 4.63 mW against 4.55 mW on the
  stage's default activity.
- No ``sg13g2_buf_16`` and ``inv_16`` in the tree: 735 cells, 4.37 mW against
  4.08 mW for the slew aim alone, on the stage's default activity.
- Keeping the rough buffers below an overflow of 0.2, or a placement setup
  margin of -0.1 ns: the floorplan check still read 0.607 and 0.605 at max
  RC.

The power figures of the stage (``report_power`` on the default activity) are
relative only and were used to rank the tree variants, never for the table.

Offset against sign-off
-----------------------

The flow's slack less sign-off's per endpoint, on the routed partition of
run 36h (``scripts/endpoint_slack.tcl`` with ``SIGNOFF_MODE=func_aged``,
``SIGNOFF_ROLE=slow`` or ``fast``, ``PATH_DELAY=min`` for hold, against
sign-off's ``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - class
     - setup, median (range)
     - hold (range)
   * - SRAM reads
     - +0.026 (-0.016 to +0.049) ns
     - above 1.5 ns in both
   * - SRAM writes
     - -0.054 (-0.097 to +0.038) ns
     - -0.004 to +0.035 ns
   * - logic in ``clk``
     - -0.049 (-0.138 to +0.016) ns
     - -0.041 to +0.024 ns
   * - input ports
     - -0.004 (-0.100 to +0.024) ns
     - -0.015 to +0.006 ns
   * - output ports
     - -0.158 (-0.180 to -0.148) ns
     - -0.049 to -0.022 ns
   * - resets
     - -0.006 (-0.032 to +0.020) ns
     - +0.001 to +0.004 ns

The partition has no ``bus_clk`` path and no crossing. After the tree the
flow reads the logic -0.516 to +0.680 ns from sign-off (median -0.033),
and at global route -0.301 to +0.716 ns (median +0.081), so only the routed
repair can aim closely.

Checked and not checked
-----------------------

- ``make eq-chan-final`` proves the final netlist of run 36h equal to the RTL
  (EQUIVALENT, exit 0). ``make floorplan-check`` passes at 0.597.
  ``signoff lock`` gives LOCK PASS.
- Not run on these layouts: the whole sign-off (DRC, LVS, antennas, IR drop,
  the RTL and gate-level testbenches), the scan shift and the other project
  checks, and the top. The top's flow is unchanged, but its figures rest on
  the partition's views, which were not rebuilt.
- The layouts were built with ``THREADS=4``. ``make signoff`` uses 8
  threads and will give another layout; its figures have to be read again.
