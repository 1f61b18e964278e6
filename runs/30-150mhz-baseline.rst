Run 30: release 2.0 at 150 MHz, the starting point
===================================================

Two builds decided the timing plan of the 150 MHz grade.

- 30a: ``make THREADS=4 final-chan views-chan final-top`` at commit dc3057f
  (release 2.1), which rebuilds the release 2.0 partition and top at 7.35 ns.
  Every endpoint below +1.2 ns (partition) or +2.0 ns (top) was listed with
  ``scripts/endpoint_slack.tcl`` on the routed layouts and sorted by the
  units of its start and end points.
- 30b: the same RTL and flow with ``clk`` at 6.667 ns and ``bus_clk`` at
  13.334 ns (commit f35951f), placed and then routed
  (``make THREADS=4 place-chan``, then ``final-chan``).

The figures below are the layout flow's own timer, ``func_aged`` at the slow
corner, on the kit's nominal extraction. Sign-off read the release 2.0
partition at +0.349 ns where the flow's timer reads +0.499 ns, so the flow is
about 0.15 ns optimistic at the slow corner.

Release 2.0 at 7.35 ns (30a)
----------------------------

.. code-block:: text

   imc_chan 9_final func_aged slow: worst slack max 0.499, fast: worst slack min 0.108
   imc_top  9_final func_aged slow: worst slack max 0.676

.. list-table:: Worst slack by class at 7.35 ns, 30a
   :header-rows: 1

   * - class
     - endpoints listed
     - worst
   * - SRAM read, ``u_mem_tap`` to the tap words
     - 128
     - +0.499 ns
   * - ``u_hbrot`` set select and factors to the product registers
     - 63
     - +0.552 ns
   * - SRAM read, ``u_mem_syn`` to the output delay line and the synthesis bank
     - 64
     - +0.553 ns
   * - ``u_nlms`` lane: operand select, squares, multipliers, terms
     - 158
     - +0.567 ns
   * - polyphase MAC, sample and phase to the products
     - 48
     - +0.583 ns
   * - SRAM read, ``u_mem_ref`` to the NLMS lane
     - 288
     - +0.589 ns
   * - ``u_fft16`` butterfly into the sum and difference registers
     - 30
     - +0.604 ns
   * - SRAM read, ``u_mem_ana`` to the analysis bank
     - 32
     - +0.671 ns
   * - ``u_nrg`` squares and total
     - 17
     - +0.683 ns
   * - ``u_fft16`` into its working set
     - 102
     - +0.700 ns
   * - ``u_hbrot`` to the output delay line and the FFT's working set
     - 301
     - +0.805 ns
   * - top, ``rst_n`` synchronizer to the partitions
     - 4
     - +0.676 ns
   * - top, detector sums (``u_ifd``)
     - 37
     - +0.880 ns
   * - top, ``u_axil_regs`` to ``u_ifd`` (``bus_clk`` to ``clk``)
     - 24
     - +0.912 ns
   * - top, frame control to the coefficient broadcast
     - 64
     - +1.337 ns
   * - top, output register to ``out0_valid``
     - 1
     - +1.843 ns

The tap read is the worst path. The SRAM's clock-to-output took 5.836 ns,
the data net's two inverters 0.339 ns and the scan flop's setup 0.343 ns,
and the SRAM's clock pin was reached 0.203 ns after the landing flop's.

Release 2.0 at 6.667 ns (30b)
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - failing endpoints
   * - placed (ideal clocks)
     - -0.219 ns
     - -13.035 ns
     - 169, of which 167 SRAM reads
   * - after the clock tree (the repair's own aim)
     - -0.764 ns
     - -302.5 ns
     - 785
   * - routed
     - -0.117 ns
     - -9.133 ns
     - 708 below +0.3 ns

Placed, only the SRAM reads and two ``u_hbrot`` endpoints fail, with
every other class between -0.04 and +0.5 ns. After the clock tree, the
repair stopped early:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   The target was taken to be out of reach: at the pace of the first steps
   over 10 % of the period would stay missed. Fewer steps were taken ...
   The worst path runs from u_mem_tap.u_sram/B_CLK to
   u_nlms.g_tap.g_word[0].tap_word[31]/D, with slack -0.763.

The routed layout then failed in every class of the plan: the four SRAM
reads (-0.117 to -0.017 ns), the FFT butterfly's set select into the
difference registers (-0.101 ns), the polyphase MACs (-0.094 ns), the
multiplier's set select (-0.088 ns) and the NLMS lane (-0.077 ns). The
butterfly's worst path shows the second cause: its launching flop's clock
arrived 0.275 ns after the capturing flop's with OCV on a tree of about
1.6 to 1.9 ns.

Diagnosis and next step
-----------------------

The SRAM reads cannot be repaired by sizing: the clock-to-output alone leaves
0.268 ns for the data net and the skew. They need the SRAM's clock pin
clocked early, which the paths into the macros can pay for. The logic
classes missed by 0.1 ns after a repair that stopped early because of the
SRAM reads. Run 31 adds the SRAM clock advance to the clock-tree stage and
lets the repair carry on to every endpoint within reach.
