Springer-IMC interface
======================

Top ports (``imc_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - east
     - processing clock, 150 MHz (136 MHz in releases 1.0 to 2.1)
   * - ``bus_clk``
     - in
     - 1
     -
     - east
     - bus clock, 75 MHz, rises with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk`` domain, active low
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``bus_clk`` domain, active low
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample strobe shared by the four channels
   * - ``rxN_i``, ``rxN_q`` (N = 0 to 3)
     - in
     - 16 each
     - ``clk``
     - west
     - channel N sample, two's complement
   * - ``outN_i``, ``outN_q`` (N = 0 to 3)
     - out
     - 16 each
     - ``clk``
     - east
     - channel N canceled sample, two's complement
   * - ``outN_valid`` (N = 0 to 3)
     - out
     - 1
     - ``clk``
     - east
     - output strobe, the same on all four channels
   * - ``chirp_start``
     - in
     - 1
     - ``clk``
     - north
     - chirp start strobe from the radar sequencer
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``bus_clk``
     - north
     - AXI4-Lite write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``bus_clk``
     - north
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``bus_clk``
     - north
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``bus_clk``
     - north
     - write byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``bus_clk``
     - north
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``bus_clk``
     - north
     - write response (OKAY or SLVERR)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``bus_clk``
     - north
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``bus_clk``
     - north
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``bus_clk``
     - north
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``bus_clk``
     - north
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``bus_clk``
     - north
     - read response (OKAY or SLVERR)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``bus_clk``
     - north
     - read data handshake
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode, bypasses the reset synchronizers and changes
       only in reset (see test mode)
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - shift
     - south
     - scan chains: bits 4N to 4N + 3 are the chains of partition N, bit 16
       the top's ``clk`` chain, bit 17 its ``bus_clk`` chain

Test mode
~~~~~~~~~

``test_mode`` is 0 in function and 1 for a whole scan test session. While it
is 1, the ``rst_n`` pin drives the reset of both clock domains and of every
partition directly, past all three reset synchronizers, and ``bus_rst_n``
has no effect. The SRAMs are held idle, so the block does not cancel.

The synchronizers keep sampling their own pins while ``test_mode`` is 1, and
the switch between a synchronizer and the pin is not timed. A change of
``test_mode`` is therefore allowed only where it cannot release a reset:

.. list-table::
   :header-rows: 1

   * - change
     - allowed
     - effect
   * - 0 to 1
     - while ``rst_n`` is low, or together with its falling edge
     - Every reset is asserted from the change on. The functional state and
       the samples in flight are lost.
   * - 1 to 0
     - while ``rst_n`` and ``bus_rst_n`` are both low and have been low for
       at least two ``bus_clk`` cycles, with both clocks running
     - No reset changes. When the pins rise, both domains leave reset through
       their synchronizers as after power-on.

A test session therefore begins and ends in reset, and leaving it costs a
full reset of both domains. The configuration and coefficients return to
their reset values and must be written again, the partitions clear their
memories, and the grid locks again no earlier than 160 ``clk`` cycles after
the ``clk`` domain's release. A change of ``test_mode`` while ``rst_n`` is high
is not supported. It switches the SRAM enables in the middle of an access and
the bus domain's reset from ``bus_rst_n`` to ``rst_n``, and a fall of
``test_mode`` with ``bus_rst_n`` high releases the bus domain between two of
its clock edges.

While ``test_mode`` is 1 the release of ``rst_n`` reaches every register
without a synchronizer, and it is timed only with both clocks at the shift
rate of 40 ns.

Partition ports (``imc_chan``)
------------------------------

Every data and control port is registered inside the partition, and every top
signal into a partition leaves a register in the top. ``clk``, ``rst_n``,
``scan_en``, ``test_mode`` and the scan ports are not registered. From
release 4.0 ``rx_valid`` also drives the enable of the clock gate of the
first sample register, which loads ``rx_i`` and ``rx_q`` only with the
strobe.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - east
     - processing clock
   * - ``rst_n``
     - in
     - 1
     - east
     - synchronized reset from the top, active low, taken by a local
       synchronizer
   * - ``rx_i``, ``rx_q``
     - in
     - 16 each
     - west
     - sample from the top's west pins, unregistered in the top
   * - ``rx_valid``
     - in
     - 1
     - west
     - sample strobe, unregistered in the top
   * - ``smp_acc``
     - in
     - 1
     - east
     - slot accept, at edge c0 + 12n + 2 for slot n
   * - ``smp_zero``
     - in
     - 1
     - east
     - with ``smp_acc``: the slot is empty, write a zero sample
   * - ``frm_start``
     - in
     - 1
     - east
     - frame start, with the ``smp_acc`` of slot 8f
   * - ``clr``
     - in
     - 1
     - east
     - one-cycle pulse or level: clear memories and pipelines; held while
       ``CTRL.RUN`` is 0
   * - ``adapt``
     - in
     - 1
     - east
     - adapt flag, latched with ``frm_start``
   * - ``tap_clr``
     - in
     - 1
     - east
     - read taps as zero for this frame, latched with ``frm_start``
   * - ``coef_ana``
     - in
     - 16
     - east
     - analysis coefficient of the current phase
   * - ``coef_syn``
     - in
     - 16
     - east
     - synthesis coefficient of the current phase
   * - ``cfg_en``
     - in
     - 1
     - east
     - canceller enabled; when 0 the error equals the desired sample and no
       tap is updated
   * - ``cfg_mu``
     - in
     - 4
     - east
     - step size, mu = 2 ** -cfg_mu
   * - ``cfg_delta``
     - in
     - 16
     - east
     - regularization added to the reference power
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - east
     - canceled sample
   * - ``out_valid``
     - out
     - 1
     - east
     - output strobe, 1,020 edges after the slot's ``rx_valid``
   * - ``nrg_data``
     - out
     - 32
     - east
     - negative-half energy of the block
   * - ``nrg_valid``
     - out
     - 1
     - east
     - ``nrg_data`` is new, once a frame, at phase 88 at the latest
   * - ``sts_ready``
     - out
     - 1
     - east
     - memories cleared, partition ready
   * - ``sts_sat``
     - out
     - 1
     - east
     - a saturation occurred in this cycle's result
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - east
     - scan controls, buffered nets timed at 40 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - east
     - scan chains

.. include:: interface/registers.rst
