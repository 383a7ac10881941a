Canopy-TSE block specification
==============================

Canopy-TSE is the channelized ODU test-signal engine of one 400G line port.
It generates GMP-mapped PRBS31 traffic for up to 128 channel numbers, of which
at most 80 are live at once, in each of ``LANES`` 100G-class lanes, and it
checks the same traffic when it comes back from the demultiplexer. The switch
carries eight such engines, one for each line port.

The block is closed as one flat level, ``canopy_tse``, on ASAP7 at 1.475 GHz
(SS, 0.63 V, 100 C). There is no hardened partition, so flat timing across a
hierarchy does not arise. A four-lane derivative, ``canopy_tse_x4``, is built
from the same RTL (see `Four-lane derivative`_). The ports and registers are
listed in :doc:`interface`, and the findings of the design review in
:doc:`design_review`.

Overview
--------

Each lane is an instance of ``tse_lane`` (``u_lane_0``, ``u_lane_1``, and
``g_lane_N.u_lane_N`` from lane 2 on) and holds a generator and a checker that
share no state. Both handle one word of
16 bytes in every cycle of ``clk``, which is 188.8 Gb/s at 1.475 GHz. One APB3
slave in the ``pclk`` domain serves all lanes through one bridge into the
``clk`` domain.

.. list-table:: Sizing parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``LANES``
     - 3
     - 2 to 4
     - number of lanes, and so of throughput; 3 gives the cell count nearest
       the planned 80,000 (79,143 cells, against 101,911 at 4)
   * - ``SCAN_CHAINS``
     - 2 * ``LANES`` + 2
     - fixed by ``LANES``
     - scan chains: two for each lane, one for the shared core logic, one for
       the ``pclk`` domain

Frames and the slot calendar
----------------------------

A lane sends frames of ``FRAME_WORDS`` words (``CTRL.frame_words``, 1 to
1023, where 0 means 1024). The length is taken at each frame start, so a
change applies from the next frame. Each word of a frame belongs to one calendar slot.
The slot counter starts at slot 0 with the frame's first word and counts
0, 1, ... 79, 0, 1, ... until the frame's last word, so a frame of 960 words
visits every slot 12 times.

The calendar has 80 entries of ``{valid, channel[6:0]}`` in two banks of
flip-flops. A reset clears the valid bits and leaves the channel fields, so
read back only entries that you have written. A reset also makes the first
bank active again, so after an odd number of swaps the channel fields that you
wrote show in the shadow bank. The active bank drives traffic and the shadow bank is written by
software. A word whose active entry is not valid is an idle word: it keeps its
place in the frame, and the output shows ``gen_valid`` low. A channel number
addresses its context directly, so any of the 128 numbers can be used.

Frame pulse
~~~~~~~~~~~

``frame_pulse`` is shared by all lanes. It is registered at the north edge and
sets a pending flag in each lane, whether or not the lane is enabled. A lane that is enabled (``CTRL.gen_enable``)
and not inside a frame starts a new frame in the cycle after its pending flag
is set, and clears the flag. A lane never cuts a frame short, and it never
starts one without a pulse. This gives the following outcomes.

* Pulses every ``FRAME_WORDS`` cycles give back-to-back frames with no gap.
* A pulse that comes while a frame is still being sent is kept pending, and
  the next frame starts right after the current one ends.
* A pulse that comes while one is already pending is dropped and sets
  ``STATUS.pulse_overrun``. A pulse sampled at the edge before a frame start
  that clears the flag sets the flag again, with no overrun.
* A missing pulse leaves the lane idle after the frame's last word, with
  ``gen_valid`` low, until the next pulse.

The spare cycles of a frame period, which is the pulse interval minus
``FRAME_WORDS``, are the cycles that a stalled multiplexer may take in a later
revision without losing a word of any frame. With 80 channels of one slot
each, ``FRAME_WORDS`` = 960 and pulses every 961 cycles leave one spare cycle
a frame.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Cycles below are counted in rising edges of ``clk``.

* ``frame_pulse`` sampled high at edge *k* sets the lane's pending flag at
  edge *k* + 1. An idle lane issues slot 0 of the new frame at edge *k* + 2.
* Every issued word reaches the output registers exactly 7 edges after it is
  issued, so ``gen_frame_start`` of that frame is high after edge *k* + 9.
  The generator latency from calendar slot to output word is therefore 7
  cycles, against a limit of 8.
* Words of a frame are issued on consecutive edges.

Calendar swap
~~~~~~~~~~~~~

Software writes the shadow bank and then writes ``SWAP.request``. The request
is accepted at the next frame start (frame *f*) and applied at the frame start
after it (frame *f* + 1): the two banks exchange, so the shadow bank then holds
the previous active calendar, and the word of slot 0 of frame *f* + 1 already
uses the new active bank. ``STATUS.swap_pending`` is high from the request
until the swap is applied. A write to the shadow bank while a swap is pending
ends with PSLVERR and changes nothing, and so does a write to ``SWAP`` or to
the generator's staging registers while a swap is pending or
``STATUS.gen_stage_busy`` is set.

The one frame between acceptance and application lets the multiplexer learn a
resized channel's Cm one frame ahead (see `Live resize`_).

GMP mapping
-----------

Each channel has programmed rate fields (see :doc:`interface`):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``W``
     - 10
     - words of the channel in each frame (1 to 1023)
   * - ``q``
     - 5
     - floor(Cm_base / W), 0 to 16
   * - ``r``
     - 10
     - Cm_base mod W
   * - ``cm_base``
     - 16
     - Cm_base = q * W + r, the payload bytes of the channel's frame
   * - ``frac``
     - 16
     - the fractional part of Cn, in units of 2^-16 byte a frame

Software computes ``q``, ``r`` and ``cm_base``, so that the lane needs no
divider or multiplier. Nothing checks that they agree.

Cn accumulator and Cm
~~~~~~~~~~~~~~~~~~~~~

At the channel's first word of each frame, the lane adds ``frac`` to the
channel's 16-bit Cn accumulator. The carry out is ``d_next``, and it decides
the Cm of the channel's next frame, Cm = cm_base + d_next. The ``d_next``
decided in the previous frame becomes ``d``, the adjustment of the current
frame. Because Cm is decided one frame ahead, every word of a frame carries on
``gen_cm`` the Cm of the channel's next frame (cm_base + d_next), which the
multiplexer writes into the justification overhead.

Word-level sigma-delta
~~~~~~~~~~~~~~~~~~~~~~

Within a frame, the word step uses

* r' = r + d and q' = q, except that r' = 0 and q' = q + 1 when r + d
  equals ``W``. r' is kept to 10 bits, so r = 1023 with d = 1 gives r' = 0,
  and q' is not limited, so q = 31 with r + d = ``W`` gives q' = 32. The
  checker uses the same rule;
* an accumulator ``acc`` of 10 bits that is 0 before the channel's first word
  of the frame.

At each word of the channel, sum = acc + r' (11 bits). If sum >= ``W``, the
word carries q' + 1 payload bytes and acc becomes sum - ``W``. Otherwise it
carries q' bytes and acc becomes sum. Both results are kept to 10 bits. Over
``W`` words the frame carries exactly q' * W + r' = Cm bytes.

A word can carry at most 16 bytes. Where q' or q' + 1 exceeds 16, which
happens only when cm_base + 1 exceeds 16 * ``W`` with a non-zero fraction or
with ``q`` above 16, the word carries 16 bytes and the sticky status bit
``STATUS.gen_rate_error`` (``STATUS.chk_rate_error`` in the checker) is set.
The frame then carries fewer bytes than its Cm. ``W`` = 0 is outside the range,
and the lane then applies the rule above as written: every word carries, so it
takes q + 1 bytes, or q + 2 when r + d is 0.

A channel that receives more or fewer than ``W`` words in a frame is mapped by
the same rule, word by word, and its frame carries a byte count other than Cm.

Word layout
~~~~~~~~~~~

A word with *n* payload bytes carries them in bytes 0 to *n* - 1 and stuff
bytes of value 0x00 in bytes *n* to 15. Byte 0 is bits 127:120 of the lane's
slice of ``gen_data`` (``gen_data[128*L+127 -: 128]`` for lane *L*), and the
most significant bit of a byte is sent first.

PRBS31 sequence
---------------

The sequence is the 2^31 - 1 test sequence of ITU-T O.150, section 5.8: the
polynomial x^31 + x^28 + 1, with the output inverted. The lane keeps each
channel's 31-bit state ``S``, where ``S[0]`` is the newest sequence bit and
``S[30]`` the oldest. One step makes the next bit u = S[27] xor S[30] and
shifts it in, S = {S[29:0], u}. The bit that is sent is not u.

A word whose start state is ``S`` and that carries *n* payload bytes sends the
8*n* bits of the next 8*n* steps, the first of them in bit 127. The
channel's state after the word is the state after those 8*n* steps. A word
with no payload bytes leaves the state alone.

Channel restart and seed
~~~~~~~~~~~~~~~~~~~~~~~~

Each generator context has a restart-pending flag in flip-flops. Software sets
it by writing ``RESTART`` with the channel and ``gen`` bit, and a core reset
sets every flag. The flag is taken, and cleared, when the channel's first
word of a frame is issued, so a restart requested in mid-frame waits for the
next frame and never breaks the mapping of the frame in flight. Requests that
repeat before the restart is taken make one restart.

A restart loads the state from ``SEED`` (bits 30:0), and a seed of 0, which
would lock the sequence at zero, is replaced by 0x7FFFFFFF. It keeps the Cm
that was signalled for the frame (``d`` = ``d_next``) and continues the Cn
accumulator. A restart that a core reset requested also clears ``d``, ``d_next``
and the Cn accumulator before the frame's first step, so that every context
starts from a known value whatever the memory held. A restart takes ``SEED``
as it stands when its word enters G2, so a ``SEED`` write applies to every
restart taken after it.

Live resize
~~~~~~~~~~~

A channel changes its rate fields while it runs through a staging register of
one channel (``GEN_STAGE_CH`` with its valid bit, ``GEN_STAGE_LO`` and
``GEN_STAGE_HI``) together with a calendar swap:

1. Software writes the new calendar into the shadow bank and the staged
   channel's new rate fields into the staging registers, then writes
   ``SWAP.request``.
2. At the next frame start (frame *f*) the request is accepted. Through frame
   *f* the staged channel still maps its bytes with its old ``W``, ``q`` and
   ``r``, but its Cn step at its first word uses the staged ``frac`` and its
   words carry cm_base(staged) + d_next on ``gen_cm``.
3. At the start of frame *f* + 1 the calendar swaps, and from then the staged
   channel uses the staged rate fields. They are written into the rate memory
   during that frame, and the staging valid bit clears at the start of frame
   *f* + 2.

So the first frame under the new rate carries exactly the Cm that was
signalled for it.

The lane stages one channel at a time. ``STATUS.gen_stage_busy`` falls, and
the staging valid bit clears, at the edge after the first word of frame
*f* + 2 is issued. A write to ``SWAP`` or to a staging register that the lane
executes at or before that edge ends with PSLVERR, so stage the next channel,
and request its swap, once ``STATUS`` reads ``gen_stage_busy`` low.

The checker has its own staging registers (``CHK_STAGE_*``). Writing
``CHK_STAGE_CH`` with its arm bit arms them, and they take effect at the next
received frame start. Arm the checker during frame *f*, the frame in which the
generator accepted the swap (``STATUS.gen_stage_busy`` rises at its start),
away from its last few words. Both sides then change at frame *f* + 1 and no
frame of the channel goes unchecked. When the two change at different frames,
one frame of that channel arrives with a Cm that the checker's rate does not
accept, which counts one Cm error, takes the channel out of sync for that
frame, and resynchronizes it in the next.

Generator pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - G0
     - frame control, slot counter, active calendar read, first-word flag of
       the channel in this frame, restart flag taken
   * - G1
     - read address to the state memory; the rate memory, read from the G0
       register one cycle earlier, has its data registered beside it
   * - G2
     - state memory data registered beside the memory, staging overrides,
       sums precomputed from the rate fields, bypass selects from channel
       compares
   * - G3
     - the loop: context bypass, frame update, accumulate and compare, jump
       select, result register
   * - G4
     - write-back to the state memory, 128-bit sequence expansion of the
       word's start state
   * - G5
     - byte packer
   * - G6
     - output registers at the south edge

A channel can own consecutive words, so its context may change in every cycle.
The loop in G3 closes in one cycle: all 17 jump networks (0 to 16 bytes)
work in parallel from the bypassed state, the 17-way select by q' runs
alongside the accumulator, and the carry then only chooses between the q' and
q' + 1 results. The context written by a word is taken by later words of the
same channel from the in-flight result registers, never from the memory, until
it has been written; the memory never sees a read and a write of one address in
the same cycle.

Stall revision
--------------

The block is built in two revisions. The base revision ignores ``mux_hold``,
and everything above describes it. The stall revision reads
``mux_hold[L]``, with which the multiplexer stops the generator of lane *L*
for single cycles. A held cycle costs the lane one output cycle and nothing
else: no word, byte, Cm or sequence bit is lost, changed or sent twice. The
checker and the other lanes are not affected. With ``mux_hold`` low the stall
revision behaves exactly as the base, cycle for cycle. The rest of this
section applies to the stall revision only.

Held edges
~~~~~~~~~~

Each lane samples its ``mux_hold`` bit at every edge of ``clk`` into its hold
register at the south edge. The core reset clears the register, so
``mux_hold`` has no effect while the generator is in reset. A lane that is
held when ``rst_n`` is asserted still takes its reset at edge 4, counted as in
`Resets`_, and the words that it held are lost with the rest of its traffic.
It leaves reset at edge 4 after the release with the register clear, so a
``mux_hold[L]`` that is still high at that edge holds the lane from edge 5 on
as below, and one that is low lets the lane run as the base does after a reset.

* ``mux_hold[L]`` sampled high at edge *t* makes edge *t* + 1 a *held edge*
  of lane *L*.
* At a held edge every generator register of the lane in G0 to G5, and in
  the memory read stage between G1 and G2, keeps its value. The output
  registers (G6) load a held cycle, which the ports show from edge *t* + 1
  to edge *t* + 2.
* At the next edge that is not held, the pipeline goes on from where it
  stopped. The word that would have reached the ports at edge *t* + 1 reaches
  them at that edge instead, and every later word comes one edge later.

So ``mux_hold`` sampled high at *n* consecutive edges *t* to *t* + *n* - 1
holds edges *t* + 1 to *t* + *n* and puts *n* held cycles into the lane's
output. The multiplexer sees the first of them two edges after it drives
``mux_hold`` high.

.. list-table:: One hold, sampled at edge *t*
   :header-rows: 1

   * - Edge
     - ``mux_hold[L]`` sampled
     - Edge held
     - Ports after the edge
   * - *t*
     - 1
     - no
     - word A
   * - *t* + 1
     - 0
     - yes
     - held cycle, ``gen_valid`` and ``gen_frame_start`` low
   * - *t* + 2
     - 0
     - no
     - word B, which the base sends after edge *t* + 1
   * - *t* + 3
     - 0
     - no
     - word C

The ports in a held cycle show ``gen_valid`` and ``gen_frame_start`` low.
``gen_data``, ``gen_channel`` and ``gen_cm`` are not defined in a held cycle,
because the multiplexer ignores them while ``gen_valid`` is low, so a testbench
must not compare them there. They are 0 in an idle word and through reset, as
in the base. A held cycle is not a word of the frame and takes no calendar
slot, unlike an idle word. The held word keeps its own ``gen_frame_start``,
``gen_cm`` and data, and shows them at the edge that sends it.

What a held edge freezes
~~~~~~~~~~~~~~~~~~~~~~~~

At a held edge none of the lane's traffic moves. This covers:

* the frame control in G0, with the pending frame start, the word and slot
  counters, the calendar bank select, ``GEN_FRAME_NO`` and the swap and
  staging sequence;
* every word in flight, with its flags, rate terms, bypass selects and the
  contexts in the bypass registers;
* the loop in G3, that is the PRBS state, ``acc``, ``d``, ``d_next`` and the
  Cn accumulator;
* the contents of the generator's rate and state memories. No traffic read
  takes place, and software reads and writes of ``GEN_RATE`` and
  ``GEN_STATE`` wait for an edge that is not held. A write-back or a commit of
  a staged rate that falls on a held edge writes its entry then and again, with
  the same value, at the next edge that is not held, so the contents are those
  of the base at every edge that is not held.

The following still act at every edge, held or not: the frame-pulse pending
flag and its overrun, a ``SWAP`` request, the restart flags set by
``RESTART`` or the core reset, the shadow calendar writes, and every register
write that the base accepts at once (``CTRL``, ``SEED``, the staging
registers). The generator reads ``CTRL``, ``SEED`` and the staging registers
only at edges that are not held.

A reference model can therefore clock the base generator with the edges that
are not held, and keep the items of the last paragraph on every edge. The
output then equals the base's output with a held cycle put in after each held
edge.

One case of ``RESTART`` is handled apart. At a held edge a first word may
wait in G0 to take its own restart, and the restart flags must not clear its
flag before it leaves. The flags therefore take a request at a held edge only
when it is for the waiting word's channel, which is then set again at once. A
request for another channel is kept by the register file until the next edge
that is not held, and sets its flag there. The effect is that of a flag set at
the held edge, because the waiting word is not of that channel. While the
request is kept, the lane's next register access waits before its execution,
so that it cannot change the requested channel.

Note that a request for the waiting word's own channel at a held edge clears
the channel's cold flag if that word is about to take the channel's first
restart after reset. The restart then starts from the state memory rather
than from a cold start. Software should not write ``RESTART`` for a channel
before that channel's first frame after reset has started.

Latency and frames
~~~~~~~~~~~~~~~~~~

Words are issued only at edges that are not held. Every issued word reaches
the output registers at the seventh edge after the one that issued it, not
counting held edges. Held edges do not count towards the generator latency,
which remains 7 cycles against the limit of 8. In edges of ``clk``, a word
that meets *h* held edges takes 7 + *h*.

The words of a frame are issued on consecutive edges that are not held, so a
frame of ``FRAME_WORDS`` words spans ``FRAME_WORDS`` + *h* edges, where *h* is
the number of held edges between its first and last word.

A frame pulse is never lost to a hold and never starts two frames:

* ``frame_pulse`` sampled high at edge *k* sets the lane's pending flag at
  edge *k* + 1, whether or not that edge is held.
* A frame starts only at an edge that is not held. An idle lane issues slot 0
  at the first edge from *k* + 2 on that is not held, and a lane that is
  sending a frame starts the next one at the first edge that is not held
  after the edge that issued its last word.
* The pending flag stays set until its frame starts. A pulse that comes while
  the flag is set is dropped and sets ``STATUS.pulse_overrun``, as in the
  base. A held edge starts no frame, so a pulse sampled at edge *k* is also
  dropped when the flag is set and edge *k* + 1 is held.

Swap, resize and restart
~~~~~~~~~~~~~~~~~~~~~~~~

A calendar swap is accepted and applied at frame starts, and so at edges that
are not held. ``STATUS.swap_pending`` stays high from the ``SWAP`` write until
the delayed frame start that applies it. A live resize follows the frames in
the same way: ``STATUS.gen_stage_busy`` changes at frame starts, the staged
rate is written into the rate memory at the second edge that is not held
after the start of frame *f* + 1, and the staging valid bit clears at the
first edge that is not held after the start of frame *f* + 2.

A channel's first word of a frame takes its restart flag at the edge that
moves it from G0 to G1, which is the first edge that is not held after its
issue. A ``RESTART`` that sets the flag while that word waits in G0 is taken
at that frame. Words of a channel in one frame take the same ``d`` and Cm with
or without holds, and the Cn accumulator steps once in each channel frame.

Software access
~~~~~~~~~~~~~~~

A write of a ``GEN_RATE`` high half is written at an edge that is not held, so
its APB access waits while the lane is held. A register access that follows a
``RESTART`` can also wait while the lane is held (see `What a held edge
freezes`_). A deferred read of ``GEN_RATE``
or ``GEN_STATE`` is served only at an edge that is not held. The 1024-cycle
limit of a deferred read counts held cycles, so a read that meets a long hold
can end with PSLVERR and return 0. The checker's registers and memories, the
calendars and every other register answer as in the base.

When the generator's output is looped back through the multiplexer, its
held cycles reach the checker as cycles with ``chk_valid`` low. They count in
the word position of the checker's events, which counts cycles from the
received frame start.

Holds beyond the spare cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cycles of a frame period (see `Frame pulse`_) take the held edges.
A frame starts at the edge at which the base starts it when that edge is not
held and the previous frame has issued its last word before it. This is so as
long as the held edges between a frame's first and last word are no more than
the spare cycles of its period. Held edges while the lane waits for a pulse
only put held cycles into the output.

When the holds of a frame outnumber its spare cycles, the frame's last word
is issued late, and the next frame starts at the first edge that is not held
after it. Its pulse stays pending until then. Later frames make up the delay
at the rate of their own spare cycles. If a pulse comes while the previous one
is still pending, it is dropped and sets ``STATUS.pulse_overrun``, and the lane
sends one frame fewer than the pulses asked for.

For example, with ``FRAME_WORDS`` = 960 and a pulse every 961 cycles, a frame
with two held edges issues its last word at the edge at which the next frame
should start. The next frame then starts one edge late, and the frame after it
is back on its pulse if no word of the late frame meets a hold.

Checker
-------

The checker mirrors the generator. C0 registers the inputs at the west edge,
C1 and C2 read the checker context, C3 runs the same loop, C4 expands the
expected sequence and compares the payload bytes, and the following stages
count errored bits, update the sync state, the error counter and the event
ring.

A word with ``chk_valid`` low is ignored, but a word with ``chk_frame_start``
high starts a new received frame whether it is valid or not. The checker
processes words only from the first received frame start after
``CTRL.chk_enable`` is set and the counter clear after reset has ended. It
counts every received frame start since reset in ``CHK_FRAME_NO`` (16 bits,
wrapping), whether or not it is enabled, and the word position of a word is
the number of cycles since its frame's start, which saturates at 1023. Armed
checker staging takes effect at the next received frame start even while the
checker is disabled. Clearing ``CTRL.chk_enable`` stops processing from the
next received word, and processing resumes at the next received frame start
after it is set again.

Received Cm
~~~~~~~~~~~

At the channel's first word of a received frame, the checker takes
``chk_cm`` and computes d = chk_cm - cm_base, modulo 2^16. When d is 0 or 1, the frame is
extracted with that d by the mapping rule above. Any other value is a Cm error:
``CM_ERR_COUNT`` counts it once for the channel's frame, the frame is
extracted with d = 0, and it is unchecked. ``chk_cm`` of the channel's later
words in the frame is not read.

Compare and count
~~~~~~~~~~~~~~~~~

The checker expands the expected sequence from the word's start state, exactly
as the generator does, and compares the *n* payload bytes of the word. The
errored-bit count of a word is the number of differing bits (0 to 128). Stuff
bytes are not compared.

A word is counted when it was in sync at the loop stage and its frame is
checked. A counted word adds its errored bits to the channel's 64-bit entry of
``ERR_BITS``, and a counted word with errored bits writes one event into the
event ring.

Self-synchronization
~~~~~~~~~~~~~~~~~~~~

Each checker channel has an in-sync flag (readable in ``IN_SYNC``) and a run
counter, in flip-flops. At the loop stage a word uses the channel's in-sync
flag as the flag stands in that cycle.

* In sync, the next state is the jump of the start state by 8*n* bits, as in the
  generator.
* Out of sync, a word with 4 or more payload bytes loads the next state from
  its own last 31 received payload bits, inverted back, with ``S[0]`` the last
  bit. A word with fewer bytes takes the jump.

After the compare, each processed word with at least one payload byte updates
the sync state of its channel. The update takes the flag and run counter as
they stand at the update stage, after the updates of all earlier words, and
the run counter clears whenever the flag changes:

* A word of a Cm-error frame clears the flag and the run counter.
* In sync, a word with errored bits adds one to the run counter and a clean word
  clears it. Eight errored words in a row clear the flag.
* Out of sync, a clean word whose start state was not zero adds one to the run
  counter, and any other word clears it. Four such words in a row set the flag.

A start state of zero predicts a constant sequence, so a channel that receives
all ones (which inverts to a zero state) or any constant payload never enters
sync. A word's sync update is seen by words of the same channel that reach the
loop stage three or more cycles later, so up to two following words of a
channel that owns consecutive words still use the older flag. The path from a
compare back into the loop is about 1.1 ns, and this delay keeps it out of the
one-cycle loop. ``SYNC_LOSS_COUNT`` counts every change of a flag from set to
clear.

Writing ``RESTART`` with the ``chk`` bit clears the channel's flag and run
counter in the cycle the write is executed. When the flag was set, this counts
as a sync loss.

Error counters and event ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error counters are one 64-bit entry for each channel in a two-port memory.
A counted word with errored bits reads, adds and writes back its entry, and
later words of the channel take the sum from the in-flight stages. Software
reads an entry, or reads and clears it, through the same pipeline, either at
the channel's next errored word or in a cycle with no errored word. A read and
clear returns the entry, including the errored bits of a word that is served
with it, and leaves 0. After a core reset each lane clears its 128 entries in
its first 128 cycles, and software accesses to them wait meanwhile.

The event ring is a 256 x 64 single-port memory. Each event is written at the
write pointer, which then advances and wraps, so the ring keeps the last 256
events. The event layout is in :doc:`interface`. ``RING_CTRL.freeze`` stops the
writes: events are then dropped and counted, saturating at 65535. Software
reads an entry while the ring is frozen, or in a cycle without an event.

Software access to contexts
---------------------------

The rate memory of each context pair is written only by software and read
only by traffic. A software write takes effect from the next word that reads
after it. The state memory is written only by the pipeline. Software reads of
a rate or state entry are served at the channel's next word or in a cycle when
the memory's read port is idle, and they return the value that the entry holds
then. A deferred read (rate, state, counter or ring entry) that is not served
within 1024 ``clk`` cycles ends with PSLVERR and returns 0.

Every 64-bit entry is read as two 32-bit halves. Reading the low half returns
it and latches the high half of the same entry in the lane's high-half latch.
Reading any high-half address returns that latch. Writing a low half of a rate
entry stores it in a holding register, and writing its high half writes the
whole entry.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Period
     - Shift
   * - ``clk``
     - core: lanes and the core half of the bridge
     - 677.9 ps (1.475 GHz)
     - 10 ns
   * - ``pclk``
     - APB slave and the APB half of the bridge
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes. The timing
uses 5% OCV on cells and nets and 10% on the SRAM macros, whose Liberty is
typical only. In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high.

Scan
~~~~

Every register but the reset and bridge synchronizer stages is a scan flop
on one of ``SCAN_CHAINS`` chains: two for each lane, split by location, one
for the other ``clk`` registers and the last for the ``pclk`` domain. The
chains are stitched after placement, one clock gate's registers after another
and by location within each gate's group, because a hop between two gates'
registers meets a capture clock about 15 ps later than its launch. ASAP7's scan flop has only an inverted
output and the stitching does not restore the polarity, so a chain of odd
length returns its input inverted.

Clock gating
~~~~~~~~~~~~

Every pipeline register group is clocked through its own ``tse_clock_gate``,
with the group's enable on the gate and ``scan_en`` on its test enable. Every
gate enable is forced on while its domain's synchronous reset is asserted, so
that a reset reaches every gated register. The one exception is the gate of
the bridge's response registers (read data and error), which have no reset.
They load only the core's answer and keep it through a core reset, so that a
reset cannot change an answer before the APB half has taken it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous to both clocks. Each reset reaches each domain
that it resets through a synchronizer of two flip-flops in that domain, and the
raw pin feeds only the first of them. The synchronizer's output is the second
stage, so both assertion and release reach the logic two clock edges after the
pin. Registers take a synchronous reset from that output, and wide datapath
registers have no reset. Both halves of the bridge are reset by both resets,
each through a synchronizer in the domain that it resets. The synchronizer
stages are on no scan chain, so ``test_mode`` holds every synchronizer's output
inactive, and scan shift and capture run without reset.

A registered output is used, rather than stages cleared asynchronously by the
pin, so that the raw pin reaches no gate, clock-gate enable or register other
than the first synchronizer stage, and a glitch or a late edge on the pin is
resolved by the synchronizer before any logic sees it. The cost is two cycles
of delay on assertion, which the outcomes below include.

Count the rising edges of a domain's clock from the first edge at which the
first stage samples the pin low as edge 1. The synchronizer output is high from
edge 2. The registers outside the lanes (the APB slave, both halves of the
bridge and the global registers) take their reset values at edge 3, and the
lanes, which register the reset once more on its way into their area, at
edge 4. Traffic words that a lane samples at edges 1 to 3, and APB
transfer phases sampled at edges 1 and 2, are taken as in normal operation, and
the reset then clears what they started. From then until the reset ends, no
port accepts a transfer: ``gen_valid`` is low, the checker ignores its inputs,
and the APB outcomes are those below. Release is counted the same way from the
first edge at which the first stage samples the pin high: the registers outside
the lanes leave reset at edge 3 and the lanes at edge 4. A pin held low for *N*
cycles of a clock keeps that domain's synchronizer output high for at least *N*
cycles.

The minimum lengths below cover the synchronizer, the lanes' extra reset
register, the valid bits of the deepest pipeline and the bridge's handshake,
which must see the reset in both domains at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n``
     - 32 ``clk`` cycles and 3 ``pclk`` cycles
     - the lanes (frame control, calendars' valid bits, pending flags,
       status, sync flags, counters of the lane registers, the ring pointer,
       the generator and checker staging registers, the holding register and
       the high-half latch), and the core half of the bridge. Every
       generator restart flag is set, and the error counters are cleared in
       the 128 cycles after release. The rate, state and ring memories keep
       their contents.
   * - ``presetn``
     - 3 ``pclk`` cycles and 3 ``clk`` cycles
     - the APB slave, its local registers (``SCRATCH``), and the APB half of
       the bridge; the core half of the bridge drops any request at edge 3
       and the lane registers drop a waiting access at edge 4.

During ``presetn`` the slave drives ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` low and accepts no transfer. During ``rst_n`` the checker
ignores its inputs, the generator drives ``gen_valid`` low, and an APB access
that needs the core ends with PSLVERR and changes nothing; the global
registers still answer. A core access that is waiting when ``rst_n`` asserts
also ends with PSLVERR. The first access after either reset ends is served
normally. The bridge and its reset rules are in :doc:`interface`.

Floorplan
---------

The die is a rectangle of aspect 1.6:1 (width over height) at 63% starting
utilization, derived from the first synthesis with scan flops counted. The
checker zone takes the west part over the full height, in one horizontal band
for each lane in the order of the west pins, lane 0 at the south. Each band holds its
lane's three checker register-file macros (checker rate, checker state, error
counters, 8.36 x 33.6 um). The ring macros (16.72 x 42.0 um) stand in two
columns at the boundary between the checker and generator zones, even lanes in
the west column and odd lanes in the east one, each level with its lane's band.
The generator zone takes the east part in one column for each lane, ending at
the south edge,
lane 0 at the west, with the two generator macros of each lane, the calendars
above them and the APB block under the north edge. Each macro's pin edge faces
the logic that reads it, and no macro stands in front of another's pin edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Count at ``LANES`` = 3
   * - south
     - ``gen_*``, ``mux_hold``
     - 3 * (128 + 7 + 1 + 1 + 16 + 1) = 462
   * - west
     - ``chk_*``
     - 3 * (128 + 7 + 1 + 1 + 16) = 459
   * - north
     - APB, ``frame_pulse``, ``pclk``, ``presetn``, ``rst_n``, ``clk`` at the
       east end
     - 16 + 4 + 32 + 32 + 2 + 1 + 3 + 1 = 91
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 2 + 8 + 8 = 18

Signals route on M1 to M7. M8 and M9 carry only the power mesh, which feeds
down through straps on M5 to M7 and over the macros, and the block's supply
pins are on M9. Static drop must stay within 3% of the supply on each rail,
with 2.5 mW for each macro.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the northeast corner pin. Its upper levels are a
tree of equal wire lengths on the upper routing layers, buffered with SLVT
cells, rather than a trunk balanced by delay at the root: ASAP7 has one RC set,
and a wire-heavy branch balanced at SS would be out of balance at FF. Clock
gates stand at the taps that feed them, or the builder runs under a skew bound.
The SRAM clock pins hang on the register tree. Insertion delay must stay within
380 ps and skew within 60 ps at every corner, and the port registers of each
interface within 30 ps of their own mean arrival.

Derived sizes
-------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - lane throughput
     - 128 bits x 1.475 GHz
     - 188.8 Gb/s
   * - macro area
     - 15 x 8.36 x 33.6 + 3 x 16.72 x 42.0 um2
     - 6,320 um2
   * - standard cells
     - first synthesis, every flop at scan-flop size
     - 12,795 um2
   * - core outline
     - (12,795 + 6,320) / 0.63 at 1.6:1
     - 220.320 x 137.700 um (30,338 um2)
   * - die outline
     - core and its margin to the rows
     - 223.776 x 139.860 um (31,297 um2)
   * - loop budget
     - 677.9 ps - 20 ps uncertainty - setup - clock-to-Q, less 5% OCV
     - about 560 ps of logic

The loop budget holds about 20 levels of ASAP7 logic at SS, and the loop needs
about 14: two of bypass select, six of XOR for the deepest jump, four of the
17-way select and one final select, with the accumulate and compare in
parallel on the select side.

Four-lane derivative
--------------------

``canopy_tse_x4`` lets one copy serve a whole 400G port. It is the frozen RTL
at ``LANES`` = 4 and ``SCAN_CHAINS`` = 10 under a thin top module, which holds
``canopy_tse`` as the instance ``u_tse`` and passes every port through. The
ten scan chains are built by the rule of `Scan`_. Clocks, modes, resets, port
names and budgets, pin edges, corners, the SLVT share, the IR limit and the
routing layers are those of the three-lane block, and the derivative is built
from the base revision.

A define in the design file could also set four lanes, but the cell would
then still be ``canopy_tse``, and two cells of that name with different ports
cannot stand in one chip library. Another cell name would need an edit of the
frozen top. The thin top leaves every file of the frozen RTL as it is and gives
the derivative its own module and cell name, so that its GDS, LEF and Liberty
stand beside those of the three-lane block.

Sizes
~~~~~

The derivative is sized by the rules of `Floorplan`_ from its first
synthesis, with every flop counted at scan-flop size. The four-lane figures
below come from the run x4 first placement (``runs/x4_place.rst``). Its
103,997 synthesized cells, 25,618 of them registers, stay below the about
110,000 cells up to which the sign-off can run one flat level on the build
machine, so the derivative is closed flat like the three-lane block.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Three lanes
     - Four lanes
   * - synthesized cells
     - 77,984
     - 103,997
   * - cell limit
     - 160,000
     - 202,000
   * - macros
     - 18 (15 register files, 3 rings), 6,320 um2
     - 24 (20 register files, 4 rings), 8,426.9 um2
   * - standard cells at scan-flop size
     - 12,795 um2
     - 17,058.5 um2
   * - core
     - 220.320 x 137.700 um
     - 254.448 x 159.030 um (589 rows, 4,712 sites), 62.98%, aspect 1.6000
   * - die
     - 223.776 x 139.860 um (31,297 um2)
     - 257.904 x 161.190 um (41,572 um2)
   * - lane band in the checker zone
     - 45.90 um
     - 39.76 um
   * - generator zone
     - 94.3 um wide, three columns of 31.4 um
     - 114.1 um wide from x = 140.3 um, four columns of 28.5 um
   * - west pins on M4 (``chk_*``)
     - 459
     - 612 (153 a lane) over 159.03 um, one every 0.26 um
   * - south pins on M5 (``gen_*``, ``mux_hold``)
     - 462
     - 616 (154 a lane) over 114.1 um, one every 0.185 um
   * - east pins (scan)
     - 18
     - 22
   * - clock pin to the far (southwest) corner of the core, Manhattan
     - 358 um
     - 413 um

The core is (17,058.5 + 8,426.9) / 0.63 = 40,453 um2. At 1.6:1 that gives
round(sqrt(40,453 / 1.6) / 0.27) = 589 rows of 0.27 um, which are 159.030 um
tall, and a width of round(1.6 x 159.030 / 0.054) = 4,712 sites of 0.054 um,
which is 254.448 um. The die adds 1.728 um to the east and west and 1.08 um to
the north and south. The north edge keeps its pins, with ``clk`` at the
northeast corner.

The macros fit as follows. Each of the four lane bands is 39.76 um tall and
holds its lane's three checker register files (33.6 um) with their 2 um
halos. The rings stand in two columns of two, the west one at 0.42 of the core
width (106.9 um) and the east one 16.72 um further east. Even lanes take the
west column and odd lanes the east one, each ring at its lane band's height,
and the top ring is held 0.5 um below the core's top edge. The generator zone
runs from the rings to the east edge in four columns, lane 0 at the west.

Clock tree at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built with the three-lane block's builder settings unchanged (SLVT
buffers, the trunk on M6 and M7, a skew bound of 30 ps), and the limits of
`Clock tree`_ apply. The longer way to the far corner was the main concern of
the review at four lanes (finding D1 in :doc:`design_review`). The project's
clock check measured the run x4 first placement (``runs/x4_place.rst``) at
clock tree synthesis, with parasitics estimated from the placement, and on the
routed and extracted layout, with 25,485 clock sinks.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Clock tree synthesis
     - Routed and extracted
   * - insertion delay at SS
     - 354.9 ps
     - 348.6 ps
   * - skew at SS
     - 20.7 ps
     - 25.3 ps
   * - insertion delay at FF
     - 234.4 ps
     - 227.0 ps
   * - skew at FF
     - 22.3 ps
     - 25.7 ps

The port registers of every interface stay within 10.2 ps of their mean
arrival.

Spare cells
~~~~~~~~~~~

The derivative serves a whole port, so it is the layout that must take late
changes in the metal layers alone. It carries groups of spare cells on a
regular grid, and only its flow places them. The three-lane layouts carry
none.

A group holds one scan flop, 15 small gates and a tie cell that holds every
spare input low. A patch for a late change is synthesized with only the
group's types allowed, so the group mixes gates that build any function
(inverters, NAND2, NOR2) with the AND-OR forms that the control logic uses
most. In the derivative's netlist the fan-in cones of the lane registers,
the APB slave and the bridge hold 8,822 gates: 26% inverters, 23% OA332,
12% AO32, 5% OR2, 4% OA22 and about 3% each of AND2 to AND5. The large
forms (OA332, 0.594 um wide) are left out, since two small gates build them.
The kit has no multiplexer, so an enable is built from an AO22 and an
inverter. Two buffers drive new wires across the die, such as a path from a
checker's ring to its lane registers, and an XOR2 serves a compare or a
toggle.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
   * - ``SDFHx1`` (scan flop)
     - 1
     - 1.350
   * - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.162, 0.270, 0.324, 0.324
   * - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``AO32x1``,
       ``XOR2x1``
     - 1 each
     - 0.324, 0.324, 0.324, 0.378, 0.486, 0.432, 0.648
   * - ``TIELOx1``
     - 1
     - 0.162
   * - group, in one row
     - 17
     - 6.588 (1.779 um2)

Every cell is RVT, like three quarters of the netlist, and of the smallest
drive that the flow allows. The 8 x 8 grid over the core (254.448 x 159.030
um) sets the groups 31.81 um apart in x and 19.88 um in y, so a point of the
rows is at most 18.8 um from its grid point. A grid point that falls on a
macro, its halo or the kept-open strip before its pin edge moves to the
nearest free row span. The 64 groups add 1,088 cells, 0.94% of the 116,164
placed cells of release 2.0, and 113.8 um2, 0.28% of the core, which raises
utilization from 63.0% to about 63.3%. The floorplan check measures the
reach from every point of the rows to the nearest group's centre, against a
limit of 25 um.

The spares are made after global placement under the prefix ``spare_``, and
every later step finds them by that name. The gates and the tie cells are
kept from repair and removal (dont_touch) from their creation. The flops
are kept once they are stitched, are freed while the tree is built, because
the tree builder stops at a dont_touch register and each must be balanced as
a sink, and are kept again after it. Left free during placement, eight of
them were upsized by the placement repair. Each flop
hangs on the ungated root of its region's clock before the tree is built,
so it ends on a free-running leaf, as the registers that a change would add
do (``RING_CTRL`` is on ungated ``clk``). Groups inside the APB block (the
box of the middle 96% of the ``pclk`` registers) take a ``pclk`` flop on the
APB chain, or the group nearest the box's centre if no grid point falls in
it, and all others a ``clk`` flop on the ``clk`` chain whose nearest
register is closest. No chain mixes domains, and a change that takes a
spare flop into use touches no clock net and no chain. A new register takes
only a spare flop on its own clock.

Metal revision
--------------

``canopy_tse_x4_metal`` is the derivative with the ring trigger of
:doc:`interface` (section Metal revision) and an ``ID`` of 0x54534502. Its
RTL change is a patch in ``eco/``, which make applies to a copy of the
sources, and the change is made on the derivative's routed layout in the
metal layers alone, from the spare cells.

In the RTL each lane gains two registers in ``tse_lane_regs`` beside
``freeze_q``, on the ungated core clock and cleared by the lane's core reset.
``trigger_q`` loads bit 1 of a ``RING_CTRL`` write in the cycle in which
``freeze_q`` loads bit 0. ``triggered_q`` is set by a written event while
``trigger_q`` is set, and cleared by a ``RING_CTRL`` write with bit 2 set, so
a capture wins over a clear in the same cycle. The ring is stopped through its
existing freeze input, which the lane registers drive with ``freeze_q |
triggered_q``, so a triggered ring drops, counts and serves reads exactly as a
frozen one does. The ring reports each event that it writes on one new output
(its write term, cleared in the ring's reset as the input of its write
register is), which the checker passes up as ``ring_written``. The lane
registers and the ring take their resets from two registers of the lane that
load the same input every cycle, so the reset term changes no outcome; it
makes ``ring_written`` the very net that the layout has at that register's D
pin, which the metal-only change reads. No clock gate, reset, memory port or
port of the block changes.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

After resynthesis only register names match the routed netlist (finding M1 in
:doc:`design_review`), so the change is written as a delta over nets that the
layout already has, and not as a copy of changed cones. The delta
(``eco/metal_delta.sv``) holds, for each lane, the write decode of
``RING_CTRL``, the next state of the two new registers, one term in front of
the D pins of ``control_q[1]`` and ``control_q[2]`` (the read data of bits 1
and 2), and the stop term for the ring's freeze loads, and for the APB slave
one term in front of each of ``rdata_q[0]`` and ``rdata_q[1]`` for the new
``ID``. Its ports are bound to layout objects by a table
(``eco/metal_delta.tsv``): register outputs, nets at D pins, ports, the new
registers, the pins that move to a new term, and the ring's loads of the
freeze register, which are the loads whose fan-out reaches only the ring.

The stage runs on the derivative's routed database and adds, removes, moves
and resizes no cell:

#. Synthesis builds the delta from the spare group's types alone.
#. Each delta net whose values over 8,192 random register states equal those
   of a layout net is taken from that net, once both cones are shown to rest
   on the same register outputs and ports (18 at most) and to agree on every
   combination of their values. A delta inverter of a net that the layout
   drives from an inverter takes that inverter's input. Inputs are read from
   the nearest proved copy in the layout's buffer trees, so that no register
   output takes a long new wire.
#. The cells are counted by type against the free spares within 80 um of
   their places, and the stage stops with the short type if one runs out.
   Each new register takes the free spare flop nearest its place. The cells
   then take spares in turn, those at late pins first, each the free spare of
   its type nearest, summed over its nets, to the pins already fixed. A net to
   a pin in front of which a term goes, or to a new register's D pin, counts
   four times, so that the last term before a register takes a spare beside
   it.
#. The spares' tied inputs and the moved pins are reconnected, the wires of
   every touched net are removed, and the router routes them again in the
   existing layout. Fill stays, and the power grid is not touched.

Three terms are placed by hand in the delta, because the ring's drop count and
the read data arrive late: the stop term takes one cell for each polarity of
the freeze loads (a NAND2 and an AND2 from the two registers), read bit 1
passes one AO21, and read bit 2 one NAND2 from the old read data's inverted
net behind the read multiplexer's last inverter. The register-side terms of
``triggered`` take a buffered copy of its register output, so that the spare
flop drives little more than the ring's stop cells.

The ``ID`` term reads no address decode and no reset. In the APB slave the
read data is loaded with bit 0 set while ``busy`` is clear only by a read of
the global registers at offset 0x0 (``ID``, 0x54534501 before the change) or
0x4 (``CONFIG``, whose bit 0 is bit 0 of the lane count, 0 with four lanes), a
core read loads it only while ``busy`` is set, and the read data is 0 in
reset. So an ``ID`` read is the old read data's bit 0 with ``busy`` clear and
address bit 3 clear: bit 0 is then cleared and bit 1 set. Synthesis builds
this from four cells, an AO32 for bit 1 and an AO21 between two inverters for
bit 0. A first form of the term, which decoded the address and took the reset
from the APB reset synchronizer and ``test_mode``, needed an OA21 from a group
76 um away, and the ``test_mode`` branch that it stretched broke the slew
limit.
