Canopy-TSE ports and registers
==============================

This page gives what you see at the ports and in the registers of
``canopy_tse``, enough to verify the block from. The behaviour behind it is in
:doc:`plan`.

Ports
-----

Lane *L* uses slice *L* of every per-lane bus, for example
``gen_data[128*L+127 -: 128]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.475 GHz, at the northeast corner
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 250 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``frame_pulse``
     - 1
     - in
     - ``clk``
     - frame start request, shared by all lanes
   * - ``gen_data``
     - 128 x LANES
     - out
     - ``clk``
     - generated word, byte 0 in bits 127:120; 0 while ``gen_valid`` is low
   * - ``gen_channel``
     - 7 x LANES
     - out
     - ``clk``
     - channel of the word; 0 while ``gen_valid`` is low
   * - ``gen_valid``
     - LANES
     - out
     - ``clk``
     - the word belongs to a channel; low in a held cycle
   * - ``gen_frame_start``
     - LANES
     - out
     - ``clk``
     - the word is word 0 of a frame, valid or not; low in a held cycle
   * - ``gen_cm``
     - 16 x LANES
     - out
     - ``clk``
     - Cm of the channel's next frame; 0 while ``gen_valid`` is low
   * - ``mux_hold``
     - LANES
     - in
     - ``clk``
     - multiplexer stall, one bit for each lane; ignored by the base
       revision, and in the stall revision a high sample holds the lane's
       generator at the next edge (see `Stall revision`_)
   * - ``chk_data``
     - 128 x LANES
     - in
     - ``clk``
     - received word
   * - ``chk_channel``
     - 7 x LANES
     - in
     - ``clk``
     - channel of the received word
   * - ``chk_valid``
     - LANES
     - in
     - ``clk``
     - the received word belongs to a channel
   * - ``chk_frame_start``
     - LANES
     - in
     - ``clk``
     - the received word is word 0 of a frame
   * - ``chk_cm``
     - 16 x LANES
     - in
     - ``clk``
     - Cm of the received word's own frame, from the previous frame's overhead
   * - ``apb_addr``
     - 16
     - in
     - ``pclk``
     - APB3 byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1 each
     - in
     - ``pclk``
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_wdata``
     - 32
     - in
     - ``pclk``
     - APB3 PWDATA
   * - ``apb_rdata``
     - 32
     - out
     - ``pclk``
     - APB3 PRDATA, 0 outside a read's last cycle and after PSLVERR
   * - ``apb_ready``
     - 1
     - out
     - ``pclk``
     - APB3 PREADY
   * - ``apb_slverr``
     - 1
     - out
     - ``pclk``
     - APB3 PSLVERR
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - scan shift enable and test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - SCAN_CHAINS each
     - in, out
     -
     - scan chains; ``scan_out`` is driven by the chains after stitching

APB transfers
-------------

The slave follows APB3. Every register is 32 bits wide at a word-aligned
address, and ``apb_addr[15:14]`` selects the lane window. Every APB port is
registered at its pin, so the fastest answer comes with one wait state:
``apb_ready`` rises in the second cycle of the access phase. Registers in the
``pclk`` domain (the global registers and every error decided there) answer
so. Every other access crosses to the ``clk`` domain, and ``apb_ready`` stays
low until the core answers. A core register access takes about 5 ``pclk``
wait states. A deferred memory read takes longer, up to 1024 ``clk`` cycles
and the crossing.

An access ends with PSLVERR, returns 0 and changes nothing when:

* the address is not word aligned, or names no register, or a lane at or above
  ``LANES``;
* it writes a read-only register;
* it needs the core while ``rst_n`` is asserted or its synchronizer has not
  released the core, including an access that is waiting when ``rst_n``
  asserts;
* it writes the shadow calendar while a swap is pending, ``SWAP`` or
  ``GEN_STAGE_*`` while a swap is pending or ``STATUS.gen_stage_busy`` is
  set, or ``CHK_STAGE_*`` while the checker staging is armed;
* it writes the high half of ``GEN_RATE`` of the staged channel while a swap is
  pending or ``STATUS.gen_stage_busy`` is set, because the staged rate is
  written into that entry when it applies;
* it is a deferred read that is not served within 1024 ``clk`` cycles.

The bridge
~~~~~~~~~~

The bridge uses a four-phase request and acknowledge through synchronizers of
two stages. The APB half holds the address, write data and direction stable
while its request is high, and raises a new request only once it sees the
acknowledge low. The request carries a one-bit transfer tag, and the
acknowledge echoes it, so the APB half never takes an old acknowledge for a new
request. The core half executes a request once and drops a request that falls
before it is executed.

Each half is held in reset by both resets, through a synchronizer in its own
domain. So a reset of either side alone clears both halves, and neither side is
left holding a request. These are the outcomes that you see:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted while no access waits
     - global registers still answer; core accesses end with PSLVERR until the
       core is released
   * - ``rst_n`` asserted while a core access waits
     - the access ends with PSLVERR, or with the core's answer if the core
       answered before the reset; whether a write took effect is not
       defined, and the core reset clears it in any case
   * - ``presetn`` asserted while a core access waits
     - the transfer is abandoned; the core half of the bridge drops the
       request at ``clk`` edge 3 and the lane at edge 4, counted as in the
       Resets section of :doc:`plan`, so a write that has not taken effect
       by edge 4 never does
   * - core access after ``rst_n`` rises
     - ends with PSLVERR until the ``pclk`` side has seen the core released,
       which takes at most 3 ``pclk`` cycles; ``CORE_STATUS[0]`` falls then,
       and from that cycle on every access is served normally
   * - first access after ``presetn`` rises
     - served normally; an access whose setup phase is sampled before edge 3
       after the rise takes one more wait state

Address map
-----------

Lane *L* has the window ``0x4000 * L`` to ``0x4000 * L + 0x3FFF``. The
offsets below are within a lane's window. The global registers sit at offsets
0x3F00 to 0x3F0C of lane 0's window, and the same offsets of the other lane
windows hold no register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] gen_enable, [1] chk_enable, [25:16] frame_words (0 means 1024); reset 0
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] swap_pending, from the ``SWAP`` write until the swap applies;
       [1] gen_stage_busy, from the start of the frame that accepts a swap
       with ``GEN_STAGE_CH.valid`` set until the start of the second frame
       after it; [2] chk_stage_armed
       (these three read only);
       [8] gen_rate_error, [9] pulse_overrun, [10] chk_rate_error (sticky, write 1
       to clear)
   * - 0x00C
     - ``SEED``
     - RW
     - [30:0] restart seed; reset 0 (used as 0x7FFFFFFF)
   * - 0x010
     - ``SWAP``
     - WO
     - writing [0] = 1 requests a calendar swap; reads return 0
   * - 0x014
     - ``GEN_STAGE_CH``
     - RW
     - [6:0] channel, [31] valid (staged rate goes with the next swap);
       reset 0
   * - 0x018, 0x01C
     - ``GEN_STAGE_LO``, ``GEN_STAGE_HI``
     - RW
     - staged generator rate fields, bits 31:0 and 63:32; reset 0
   * - 0x020
     - ``CHK_STAGE_CH``
     - RW
     - [6:0] channel, [31] arm; the arm bit clears when the rate takes
       effect; reset 0
   * - 0x024, 0x028
     - ``CHK_STAGE_LO``, ``CHK_STAGE_HI``
     - RW
     - staged checker rate fields; reset 0
   * - 0x02C
     - ``RESTART``
     - WO
     - [6:0] channel, [8] generator restart, [9] checker resync
   * - 0x030
     - ``GEN_FRAME_NO``
     - RO
     - [15:0] frames started since reset
   * - 0x034
     - ``CHK_FRAME_NO``
     - RO
     - [15:0] received frame starts since reset
   * - 0x038
     - ``CM_ERR_COUNT``
     - RO
     - received Cm errors, one for each channel frame, saturating
   * - 0x03C
     - ``SYNC_LOSS_COUNT``
     - RO
     - in-sync flags that fell, saturating
   * - 0x040 to 0x04C
     - ``IN_SYNC0`` to ``IN_SYNC3``
     - RO
     - one in-sync flag for each channel, channel 32*i + b in bit b of
       ``IN_SYNCi``
   * - 0x050
     - ``RING_CTRL``
     - RW
     - [0] freeze
   * - 0x054
     - ``RING_PTR``
     - RO, write clears
     - [7:0] write pointer (next entry), [8] wrapped, [31:16] events dropped
       while frozen; any write clears [8] and [31:16]
   * - 0x100 + 4i
     - ``SHADOW_CAL[i]``
     - RW
     - i = 0 to 79: [6:0] channel, [7] valid
   * - 0x400 + 4i
     - ``ACTIVE_CAL[i]``
     - RO
     - i = 0 to 79: [6:0] channel, [7] valid
   * - 0x0800 + 8c
     - ``GEN_RATE[c]``
     - RW, 64-bit
     - rate fields of generator channel c
   * - 0x0C00 + 8c
     - ``CHK_RATE[c]``
     - RW, 64-bit
     - rate fields of checker channel c
   * - 0x1000 + 8c
     - ``GEN_STATE[c]``
     - RO, 64-bit
     - generator context of channel c
   * - 0x1400 + 8c
     - ``CHK_STATE[c]``
     - RO, 64-bit
     - checker context of channel c
   * - 0x1800 + 8c
     - ``ERR_BITS[c]``
     - RO, 64-bit
     - errored bits counted for channel c
   * - 0x1C00 + 8c
     - ``ERR_BITS_CLR[c]``
     - RO, 64-bit
     - as ``ERR_BITS``; reading the low half clears the entry
   * - 0x2000 + 8i
     - ``RING[i]``
     - RO, 64-bit
     - event ring entry i = 0 to 255
   * - 0x3F00 (lane 0)
     - ``ID``
     - RO
     - 0x54534501
   * - 0x3F04 (lane 0)
     - ``CONFIG``
     - RO
     - [3:0] LANES, [15:8] SCAN_CHAINS
   * - 0x3F08 (lane 0)
     - ``SCRATCH``
     - RW
     - free for software, reset by ``presetn`` to 0
   * - 0x3F0C (lane 0)
     - ``CORE_STATUS``
     - RO
     - [0] the core is held in reset

Write-only registers (``SWAP``, ``RESTART``) read as 0. A 64-bit entry at
offset X has its low half at X and its high half at X + 4.
Reading the low half latches the high half, and reading any high half returns
the latch. Writing a rate entry's low half stores it in the lane's holding
register, and writing any high half writes that entry from the holding
register, which keeps its value for further high-half writes.

Entry layouts
~~~~~~~~~~~~~

.. list-table:: Rate entry (``GEN_RATE``, ``CHK_RATE``, staging)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``W``
   * - 14:10
     - ``q``
   * - 24:15
     - ``r``
   * - 40:25
     - ``cm_base``
   * - 56:41
     - ``frac`` (not used by the checker)
   * - 63:57
     - reserved, write 0

.. list-table:: Generator context (``GEN_STATE``)
   :header-rows: 1

   * - Bits
     - Field
   * - 30:0
     - PRBS state ``S``
   * - 40:31
     - ``acc``
   * - 41
     - ``d`` of the current frame
   * - 42
     - ``d_next``
   * - 58:43
     - Cn accumulator
   * - 63:59
     - 0

.. list-table:: Checker context (``CHK_STATE``)
   :header-rows: 1

   * - Bits
     - Field
   * - 30:0
     - expected PRBS state
   * - 40:31
     - ``acc``
   * - 41
     - ``d`` of the current received frame
   * - 42
     - the current frame had a Cm error
   * - 63:43
     - 0

.. list-table:: Event ring entry
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - errored bits of the word, 1 to 128
   * - 14:8
     - channel
   * - 25:16
     - word position in the received frame, saturating at 1023
   * - 47:32
     - received frame number (``CHK_FRAME_NO`` of the word's frame)
   * - other
     - 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - software write to a rate entry, and traffic reading it
     - the write port belongs to software and the read port to traffic; the
       word that reads in the cycle after the write gets the new value
   * - commit of a staged rate, and a software write to the same rate entry
     - the software write is refused with PSLVERR while the swap is pending, so
       the two never meet
   * - software read of a state entry, and a word of that channel
     - the read is served with the value that the word writes back, or in an
       idle read cycle with the current value
   * - counter read or read-and-clear, and an errored word of that channel
     - served together: the returned value includes the word's bits, and a
       clear leaves 0
   * - ring read, and an event write
     - the event write goes first; the read waits for a cycle without an event,
       or for the freeze
   * - shadow calendar write, and a swap
     - refused with PSLVERR from the swap request until the swap is applied
   * - ``RESTART`` write, and the channel's first word of a frame
     - a generator restart taken at that word happens at that frame, and a
       request that comes later waits for the next frame; the order of a
       request and a word in the same cycle is free
   * - checker resync, and a word of that channel in flight
     - the order is free; the words after the write see the cleared flag

Stall revision
--------------

The stall revision has the same ports, addresses and fields as the base. The
``ID`` register is the same in both, so software cannot tell them apart from
the registers. What changes is listed below, and the timing of a hold is given
in :doc:`plan` (section Stall revision).

.. list-table::
   :header-rows: 1

   * - Port or register
     - Stall revision
   * - ``mux_hold[L]``
     - sampled at every ``clk`` edge into the lane's hold register, which the
       core reset clears; a high sample at edge *t* holds edge *t* + 1
   * - ``gen_*`` of lane *L*
     - after a held edge, a held cycle: ``gen_valid`` and
       ``gen_frame_start`` low, ``gen_data``, ``gen_channel`` and ``gen_cm``
       not defined; every later word comes one edge later and is otherwise
       unchanged
   * - ``STATUS.swap_pending``, ``STATUS.gen_stage_busy``
     - change at frame starts, which a hold can delay; ``gen_stage_busy``
       falls with the ``GEN_STAGE_CH`` valid bit
   * - ``STATUS.pulse_overrun``
     - also set by a pulse that comes while one is pending and the frame
       start is delayed by a hold
   * - ``GEN_FRAME_NO``
     - counts frame starts, which a hold can delay
   * - ``GEN_STAGE_CH`` valid bit
     - clears at the first edge that is not held after the start of the
       second frame after the swap
   * - ``GEN_RATE`` write
     - written at an edge that is not held, so the access waits while the
       lane is held
   * - ``GEN_RATE``, ``GEN_STATE`` read
     - served at an edge that is not held; held cycles count towards the
       1024-cycle limit, so a long hold can end the read with PSLVERR
   * - ``RESTART`` with the ``gen`` bit
     - taken by the channel's first word of a frame until that word leaves
       G0, which a hold can delay; the lane's next register access can wait
       while the lane is held

The checker's ports and registers, the calendars and the global registers
behave as in the base. Writes of ``CTRL``, ``SEED``, ``SWAP``, the staging
registers and ``RESTART`` are accepted in a held cycle as in the base, and the
generator acts on them at the next edge that is not held, so none of them is
lost.

Four-lane derivative
--------------------

``canopy_tse_x4`` is the base revision at ``LANES`` = 4 and ``SCAN_CHAINS`` =
10. Its ports have the names of the ports above, and lane 3 uses slice 3 of
every per-lane bus (``gen_data[511:384]``, for example). It ignores
``mux_hold`` as the base does. The ports whose width changes are listed
below, and every other port keeps its width.

.. list-table::
   :header-rows: 1

   * - Ports
     - Three lanes
     - Four lanes
   * - ``gen_data``, ``chk_data``
     - 384
     - 512
   * - ``gen_channel``, ``chk_channel``
     - 21
     - 28
   * - ``gen_valid``, ``gen_frame_start``, ``mux_hold``, ``chk_valid``,
       ``chk_frame_start``
     - 3
     - 4
   * - ``gen_cm``, ``chk_cm``
     - 48
     - 64
   * - ``scan_in``, ``scan_out``
     - 8
     - 10

Lane 3's window is 0xC000 to 0xFFFF and holds the registers of every other
lane at the same offsets. Its offsets 0x3F00 to 0x3FFF (addresses 0xFF00 to
0xFFFF) hold no register, as in lanes 1 and 2, because the global registers
are in lane 0's window only. At three lanes no lane owns 0xC000 to 0xFFFF, and
every access there ends with PSLVERR from the ``pclk`` side after one wait
state, without crossing to the core and whether or not ``rst_n`` is asserted.
At four lanes ``apb_addr[15:14]`` names a lane for every address, so no access
ends with PSLVERR for a missing lane.

The ``ID`` register is the same at both sizes, and ``CONFIG`` tells them
apart:

.. list-table::
   :header-rows: 1

   * - ``CONFIG`` field
     - Three lanes
     - Four lanes
   * - [3:0] LANES
     - 3
     - 4
   * - [15:8] SCAN_CHAINS
     - 8
     - 10
   * - whole register
     - 0x00000803
     - 0x00000A04

Metal revision
--------------

``canopy_tse_x4_metal`` is the four-lane derivative after a change in the
metal layers only. It keeps the derivative's cell name, ports, addresses and
every field that is not listed here, so it replaces the derivative in place.
``ID`` reads 0x54534502 in the metal revision and 0x54534501 in every other
revision, so that software can tell them apart. ``RING_CTRL`` of every lane
gains two bits, with which software captures the event that ends a fault
window and keeps it as the ring's newest entry.

.. list-table:: ``RING_CTRL`` in the metal revision
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ``freeze``
     - RW
     - 0
     - while set, the ring writes no event
   * - [1]
     - ``trigger``
     - RW
     - 0
     - while set, the next event that the ring writes sets ``triggered``
   * - [2]
     - ``triggered``
     - RO, write 1 to clear
     - 0
     - set by the event that the ring writes while ``trigger`` is set; while
       set, the ring writes no event
   * - [31:3]
     - reserved
     - RO
     - 0
     -

Each event that the checker reports in a ``clk`` cycle is either written to
the ring or dropped. An errored word sampled at the west ports at edge *e* is
written to the ring, or dropped, at edge *e* + 8. It is written if ``freeze``
and ``triggered`` are both clear in the cycle before that edge, and otherwise
it is dropped and counted in ``RING_PTR[31:16]``. A written event that finds
``trigger`` set sets ``triggered`` from the next cycle on. ``trigger`` does
not clear itself, so the captured event stays the newest entry, at
``RING_PTR[7:0]`` - 1 modulo 256, until software clears ``triggered``. Then
the next written event triggers again unless ``trigger`` was cleared by the
same write.

To capture an event, write 0x2 and poll until ``RING_CTRL`` reads with bit 2
set. Read the entries, then write 0x4 to clear ``triggered`` and disarm, or
0x6 to arm again. A ``RING_CTRL`` write lands in the core 17 to 22 ``clk``
cycles after its APB transfer begins, by the phase of ``pclk`` (`The
bridge`_), and events may come meanwhile. A write that disarms or sets ``freeze`` never undoes a capture
made in that time, because only a write with bit 2 set clears
``triggered``.

A ``RING_CTRL`` write takes effect from the cycle after the core executes
it, so an event in the same cycle sees the bits as they were before the
write. These are the outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - write that sets ``freeze``, and an event in the same cycle
     - the event is written (and triggers if ``trigger`` was set); later
       events are dropped
   * - write that clears ``freeze``, and an event in the same cycle
     - the event is dropped; later events are written
   * - write that sets ``trigger``, and an event in the same cycle
     - the event is written without triggering; the next written event
       triggers
   * - write that clears ``trigger``, and an event in the same cycle while
       ``trigger`` is set
     - the event is written and sets ``triggered``, and ``trigger`` clears
   * - write with bit 2 set, and an event in the same cycle while
       ``triggered`` is set
     - the event is dropped and ``triggered`` clears; the next event is
       written, and triggers if ``trigger`` is set after the write
   * - write with bit 2 set, and a triggering event in the same cycle while
       ``triggered`` is clear
     - the capture wins: the event is written and ``triggered`` is set
   * - two events in consecutive cycles while ``trigger`` is set
     - the first is written and sets ``triggered``; the second is dropped
       and counted
   * - ``trigger`` set while ``freeze`` is set
     - events are dropped and none triggers; the first event written after
       ``freeze`` clears sets ``triggered``
   * - ``trigger`` set while ``triggered`` is already set
     - events stay dropped; once ``triggered`` is cleared, the next written
       event sets it again
   * - ``RING_CTRL`` read, and a capture in the cycle in which the core
       fetches the read
     - the read returns the bits as they were before the capture; the next
       read shows ``triggered``
   * - ``RING_PTR`` write while ``triggered`` is set
     - clears the wrapped flag and the dropped count as in the base;
       ``trigger`` and ``triggered`` keep their values
   * - core reset (``rst_n``) with ``triggered`` set
     - ``freeze``, ``trigger`` and ``triggered`` clear with the rest of the
       lane registers, and the ring writes from its first entry again
   * - APB reset (``presetn``) with ``triggered`` set
     - ``RING_CTRL`` is a core register and keeps its value, so the ring
       stays stopped until software clears ``triggered``

A ring read is served while ``triggered`` is set as it is while the ring is
frozen, because no event is written then.
