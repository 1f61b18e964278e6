Registers
---------

The register bank is an AXI4-Lite slave on ``bus_clk`` with 32-bit data and a
12-bit byte address. Address bits [1:0] are ignored. Registers marked
``bus_clk`` live in the bus domain. Registers marked ``clk`` live in the
processing domain and are read through timed paths.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - ``bus_clk``
     - 0x494D4304
     - identification; the low byte is the revision (table below)
   * - 0x004
     - ``CTRL``
     - RW
     - ``bus_clk``
     - 0x00000403
     - control fields below
   * - 0x008
     - ``DELTA``
     - RW
     - ``bus_clk``
     - 4096
     - [15:0] regularization, sent as ``cfg_delta``
   * - 0x00C
     - ``THR_ON``
     - RW
     - ``bus_clk``
     - 65536
     - [31:0] detector threshold while the state is clear
   * - 0x010
     - ``THR_OFF``
     - RW
     - ``bus_clk``
     - 16384
     - [31:0] detector threshold while the state is set
   * - 0x014
     - ``STATUS``
     - RO
     - ``clk``
     - 0
     - [0] ``LOCKED``, [1] ``READY`` (all four ``sts_ready``), [2] ``ADAPT``
       (flag of the current frame), [3] ``CLEARING``
   * - 0x018
     - ``EVENTS``
     - W1C
     - ``clk``
     - 0
     - [0] ``RELOCK``, [1] ``SAT`` (``sts_sat`` of a channel whose
       ``CH_MASK`` bit is 1), [2] ``DROP``, [3] ``EMPTY``
   * - 0x01C
     - ``DROP_CNT``
     - RO
     - ``clk``
     - 0
     - [15:0] dropped ``rx_valid``, saturating
   * - 0x020
     - ``EMPTY_CNT``
     - RO
     - ``clk``
     - 0
     - [15:0] empty slots, saturating
   * - 0x024
     - ``CHIRP_CNT``
     - RO
     - ``clk``
     - 0
     - [15:0] rising edges of ``chirp_start``, wrapping
   * - 0x028
     - ``RELOCK_CNT``
     - RO
     - ``clk``
     - 0
     - [7:0] relocks, saturating
   * - 0x02C
     - ``CH_MASK``
     - RW
     - ``bus_clk``
     - 0x0000000F
     - [3:0] channels counted by the detector and by ``EVENTS.SAT``; bit
       N for channel N (release 1.1, ``SAT`` from release 2.1)
   * - 0x100 + 4i, i = 0 to 47
     - ``COEF[i]``
     - RW
     - ``bus_clk``
     - h[i] of the prototype
     - [15:0] coefficient h[i], two's complement

Bits not listed read 0 and ignore writes. The reset values of ``MU``,
``DELTA``, ``THR_ON`` and ``THR_OFF`` are those of the arithmetic section.

``CH_MASK`` is added in release 1.1, as an ECO on the routed release 1.0
layout. Release 1.0 answers SLVERR with read data 0 at 0x02C, as at any
address that is not listed. No port, partition or other register differs
between the two releases.

Release 2.1 is a metal-only ECO of the release 2.0 top and changes three
things at the registers: ``EVENTS.SAT`` counts only the channels that
``CH_MASK`` counts, setting ``CTRL.CANC_EN`` again clears the taps for the
first frame that runs with it, and ``ID`` reads 0x494D4302. Software tells
the releases apart by the low byte of ``ID``. No port, partition, address or
other register changes.

.. list-table:: ``ID`` by release
   :header-rows: 1

   * - ``ID``
     - releases
     - canceller
   * - 0x494D4301
     - 1.0 to 2.0
     - one MAC lane, four taps a subband
   * - 0x494D4302
     - 2.1, 3.0, 4.0, 5.0
     - one MAC lane, four taps a subband
   * - 0x494D4303
     - 5.1 (ECO 3), 6.0
     - one MAC lane, four taps a subband
   * - 0x494D4304
     - 7.0
     - two MAC lanes, eight taps a subband

Software tells the two-lane part from every earlier release by the low byte
0x04. The value does not follow ``NLMS_LANES``: the release 7.0 RTL built
with ``NLMS_LANES`` = 1 also reads 0x494D4304. The one-lane products are
releases 5.1 and 6.0.

.. list-table:: ``CTRL`` fields
   :header-rows: 1

   * - bits
     - field
     - reset
     - function
   * - [0]
     - ``RUN``
     - 1
     - 0 holds the partitions in clear, 0 to 1 starts a clear and a new lock
   * - [1]
     - ``CANC_EN``
     - 1
     - sent as ``cfg_en``; from release 2.1 the first frame with ``cfg_en``
       set after a frame with it clear also gets ``tap_clr``
   * - [3:2]
     - ``ADAPT_MODE``
     - 0
     - 0 automatic, 1 forced on, 2 and 3 forced off
   * - [4]
     - ``CHIRP_CLR``
     - 0
     - clear the taps for the frame after a ``chirp_start``
   * - [11:8]
     - ``MU``
     - 4
     - step size, sent as ``cfg_mu``

While the bus domain is in reset, every AXI valid and ready output is low,
``s_axi_bresp`` and ``s_axi_rresp`` are OKAY and ``s_axi_rdata`` is 0. After a
response, its response code and read data hold until the next response.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - response
     - effect
   * - read of any listed register
     - OKAY
     - its value
   * - write of ``CTRL``, ``DELTA``, ``THR_ON``, ``THR_OFF``
     - OKAY
     - bytes with their strobe set are written
   * - write of ``CH_MASK``
     - OKAY
     - bits [3:0] are written when the strobe of byte 0 is set
   * - write of ``EVENTS``
     - OKAY
     - bits written 1 in byte 0 with its strobe set are cleared
   * - write of ``COEF[i]`` while ``CTRL.RUN`` is 0
     - OKAY
     - bytes 0 and 1 with their strobe set are written
   * - write of ``COEF[i]`` while ``CTRL.RUN`` is 1
     - SLVERR
     - none
   * - write of ``ID``, ``STATUS`` or a counter
     - SLVERR
     - none
   * - any access to an address not listed
     - SLVERR
     - none, read data 0
   * - access to a ``clk`` register while that domain is in reset
     - SLVERR
     - none, read data 0

A write with no strobe set on a writable register answers OKAY and changes
nothing.

Timing of an access
~~~~~~~~~~~~~~~~~~~

The slave accepts the write address and the write data independently, and
holds each until the other has arrived. A write is performed at the first
``bus_clk`` edge at which both are held and no write response is waiting,
and its response is valid from that edge. A response counts as waiting up to
and including the edge that takes it. The next write address or data is
accepted once the held one has been used. A read is decided at the ``bus_clk``
edge after its address is accepted, and its data is valid from the edge
after that. Only one read is outstanding at a time.

A ``bus_clk`` register takes its new value at the edge that performs the
write. ``cfg_*`` follow at the next frame boundary, and the thresholds,
``CH_MASK`` and ``ADAPT_MODE`` are used at the boundary decision. A
``CTRL.RUN`` change takes effect at the next ``clk`` edge.

The boundary decision at edge B = c0 + 96f (f >= 1) takes each of these
registers from a fixed edge before B, so a write counts for that decision
only if the edge that performs it comes early enough:

.. list-table::
   :header-rows: 1

   * - register
     - sampled for the decision at
     - a write counts for B if performed at
   * - ``CH_MASK``
     - B - 3
     - B - 4 or earlier
   * - ``THR_ON``, ``THR_OFF``
     - B - 1
     - B - 2 or earlier
   * - ``CTRL.ADAPT_MODE``
     - B
     - B - 1 or earlier
   * - ``CTRL.CANC_EN``, ``CTRL.CHIRP_CLR``, ``CTRL.MU``, ``DELTA``
     - B
     - B - 1 or earlier (loaded as ``cfg_*`` and ``tap_clr`` at B)

A write performed later counts from the decision at B + 96 on. Between two
boundaries ``CH_MASK`` changes nothing that can be observed, because the flag
and ``STATUS.ADAPT`` change only at a boundary.

Channel mask
~~~~~~~~~~~~

Each partition reports the negative-half energy of its last block once a
frame. The detector adds the four energies and compares the sum with
``THR_ON`` (state clear) or ``THR_OFF`` (state set). A channel whose
``CH_MASK`` bit is 0 is counted with energy 0 in that sum, so a failed or
saturated receiver can be left out while the other three keep adapting on
their own interference. The partition of a masked channel still cancels and
adapts with the common flag. From release 2.1 its saturation no longer sets
``EVENTS.SAT``, as described below.

The thresholds compare with the sum of the counted channels only. With one
channel masked, an interferer of a given amplitude on the other three gives
three quarters of the sum that four channels give, so software that wants the
same detection level scales ``THR_ON`` and ``THR_OFF`` by the number of set
bits over four.

``EVENTS.SAT`` is the OR of the saturation flags of the channels whose
``CH_MASK`` bit is 1, and does not name the channel. The channel to mask is
found from the receiver's own status outside the block. Once it is masked,
``SAT`` shows only the other three, so software can clear ``SAT`` and see a
second channel that saturates. With every bit cleared, ``SAT`` is never set.
Release 2.0 and earlier set ``SAT`` from all four channels whatever the
mask.

``frame_ctrl`` samples the flags and the ``bus_clk`` register ``CH_MASK``
itself at every ``clk`` edge E, and sets ``SAT`` at E + 1. A ``CH_MASK``
write performed at edge W changes the register at W, so a flag sampled at W
is still gated by the old mask and a flag sampled at W + 1 or later by the
new one. The mask gates only the event: a masked partition still
saturates, cancels and adapts with the common flag.

To switch ``ADAPT_MODE`` and the mask together, software writes ``CH_MASK``
first and ``CTRL`` only after the write response of ``CH_MASK``. The ``CTRL``
write is then performed at least two ``bus_clk`` edges later, and since the
mask's window closes three edges before the mode's, a mode that counts for a
decision always finds the new mask there.

With every bit of ``CH_MASK`` cleared the sum is 0 at every decision. A clear
state is then set only if ``THR_ON`` is 0, and a set state stays set only if
``THR_OFF`` is 0:

.. list-table::
   :header-rows: 1

   * - ``ADAPT_MODE``
     - flag with ``CH_MASK`` = 0
   * - 0 (automatic)
     - the new state: 0 from the next decision when neither threshold is 0;
       the state kept when only ``THR_OFF`` is 0; from the state, alternating
       between 1 and 0 when only ``THR_ON`` is 0; 1 when both are 0
   * - 1 (forced on)
     - 1
   * - 2, 3 (forced off)
     - 0

The state runs on in every mode, so returning to ``ADAPT_MODE`` 0 takes the
state as it stands.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register accepted at the same edge
     - The read returns the value before the write. Both are decided at the
       next edge, and the read takes the value from before it.
   * - write address and data accepted at different edges
     - The write is performed at the edge after the later of the two, exactly
       as if both had come together.
   * - ``EVENTS`` cleared in the cycle in which the hardware sets the bit
     - The bit stays set. The clear is applied at the first ``clk`` edge
       after the edge that performs the write, and a set at that edge wins.
   * - a saturation flag sampled in the cycle of a ``CH_MASK`` write
       (release 2.1)
     - A flag sampled at the edge W that performs the write is gated by the
       old mask, one sampled at W + 1 or later by the new mask. Clearing a
       bit therefore still lets a flag at W set ``SAT`` at W + 1, and setting
       a bit counts the flag from W + 1 on.
   * - a saturation flag, a ``CH_MASK`` write and a clear of ``SAT`` meeting
       (release 2.1)
     - The two writes are performed at different ``bus_clk`` edges, since
       the slave performs one write at a time. After a clear of ``SAT``
       performed at edge C, ``SAT`` holds exactly the flags sampled at C or
       later, each gated by the mask in force before its own sampling edge.
       A flag that the old mask counted before a later clear is therefore
       cleared, and a set and a clear at the same ``clk`` edge leave the bit
       set.
   * - ``bus_rst_n`` applied alone (release 2.1)
     - ``CH_MASK`` returns to 0xF, so ``SAT`` counts all four channels until
       software writes the mask again.
   * - ``CTRL.CANC_EN`` cleared and set again by writes performed within one
       frame window, B - 96 to B - 1 (release 2.1)
     - Nothing happens. ``cfg_en`` is loaded only at the boundaries, stays 1
       and no ``tap_clr`` is sent. A clear that counts for B and a set that
       counts for B + 96 turn the canceller off for frame B and clear the
       taps in frame B + 96.
   * - ``CTRL.CANC_EN`` set again while ``ADAPT_MODE`` forces adaptation off
       (release 2.1)
     - The resume frame clears the taps as always, and with adaptation off
       they stay zero, so nothing is cancelled until adaptation runs again.
       Release 2.0 kept the frozen taps in this case. Software that freezes
       the taps and wants to keep them must not clear ``CANC_EN`` while
       adaptation is forced off.
   * - ``COEF[i]`` written while running
     - SLVERR and no change, so the coefficients never change within a frame.
       Stop with ``CTRL.RUN`` = 0, write, then start again, which clears the
       partitions and locks anew.
   * - a ``clk`` register accessed while ``rst_n`` is being applied
     - Decided by the liveness flag at the deciding edge. The flag is low
       from the second ``clk`` edge after the pin is first sampled low until
       the first edge at which the synchronized reset is high. A decision at
       an edge at which the flag changes takes its value from before that
       edge.
   * - any access while ``bus_rst_n`` is being applied
     - No ready is high, so nothing is accepted. A transfer already accepted
       is dropped without a response, so the master must be reset with the
       bus domain.
   * - read of a counter that counts at the same ``clk`` edge
     - The read returns the value before that edge.
   * - ``CH_MASK`` written at an edge from B - 3 to B of a boundary
       decision B
     - The decision at B uses the mask from before the write. The new mask
       counts from the decision at B + 96.
   * - read and write of ``CH_MASK`` accepted at the same edge
     - As for any register: the read returns the mask before the write.
   * - ``bus_rst_n`` applied alone while ``clk`` runs
     - ``CH_MASK`` returns to 0xF one ``bus_clk`` edge after the
       synchronizer output falls, with the rest of the configuration. The
       ``clk`` domain sees RUN as 0, so the partitions are held in clear, the
       grid is off and the detector's sums are held at zero. After release
       the grid locks again, and its decisions use the mask 0xF until
       software writes it again.
   * - ``rst_n`` applied alone while ``bus_clk`` runs
     - ``CH_MASK`` keeps its value, and can be read and written, since it
       is a ``bus_clk`` register. The detector's state is cleared, and the
       decisions after the next lock use the mask as it stands.
