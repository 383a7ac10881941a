Canopy-TSE design review
========================

The plan was read against the requirements by readers who had no part in it,
and each finding below comes with the case that shows it. A second reading
of the plan added cases S1 to S6, and a reading of the four-lane derivative
added D1 to D3, and a reading of the spare cells and the metal revision added
M1 to M4. A check of the released RTL against the specification, run on the
stall revision, the base at ``LANES`` = 2 and the metal revision, added V1 to
V5, which were faults of the RTL and not of the plan. The specification in
:doc:`plan` carries every
fix. The last column names the bench run (``+test=`` or ``+case=``) or the
flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 72, Cm_base = 1000 (q = 13, r = 64). In a frame with Cm = 1001 an
       accumulator that adds r sends 1000 bytes, and the checker slips by a
       byte. With W = 5 and Cm_base = 80 a +1 frame needs a 17-byte word.
     - high
     - The word step adds r' = r + d, with q' = q + 1 and r' = 0 when
       r + d = W. The accumulator is 0 before the channel's first word of a
       frame. Words beyond 16 bytes are clamped and flagged.
     - ``case=gmp_edges`` (W = 1, q = 16, the limit and beyond it),
       ``case=trace_basic``, and the bench's bytes-per-frame check in every
       run with traffic
   * - R2
     - With Cm running 1000, 1001, 1000, the multiplexer receives no Cm and
       cannot fill the justification overhead, since payload bytes can equal
       the stuff byte.
     - high
     - ``gen_cm`` carries with each word the Cm of the channel's next frame,
       decided one frame ahead by the Cn accumulator.
     - every loopback run, whose ``chk_cm`` is ``gen_cm`` of the previous
       frame, with zero errors counted
   * - R3
     - Slots 10 and 12 are channel 5: a software write to context 5 in a free
       cycle is overwritten by the next write-back and still ends OKAY. With
       all slots valid no port cycle is ever free.
     - high
     - Each context pair is split into a rate memory written only by software
       and a state memory written only by the pipeline. Restarts are
       restart-pending flags taken at the channel's next frame. Reads are
       served at the channel's next word or an idle cycle, within 1024
       cycles or with PSLVERR. A counter clear is a read-and-clear inside the
       counter pipeline.
     - ``case=restart``, ``case=errors`` (read-and-clear under errors),
       ``case=trace_basic`` (state reads at full load)
   * - R4
     - Channel 2 grows from 8 to 10 slots. The rate fields land at word 40 of
       frame f and the calendar swaps at f + 1, so frame f carries 1209 bytes
       under Cm = 1200.
     - medium
     - One staging register per lane, accepted with the swap at one frame
       start and applied with it at the next.
     - ``case=swap_resize``
   * - R5
     - A counter read as two halves across a carry shows 0x1_FFFFFFFE. The
       oldest ring entry is overwritten between its two halves.
     - medium
     - The low-half read latches the whole entry. The ring has a freeze bit, a
       dropped count and a readable write pointer.
     - ``case=errors``, ``test=apb``
   * - R6
     - ``presetn`` alone clears the APB half while the core half waits on
       write W1. The next write W2 ends OKAY, but the core executed W1.
     - high
     - Both halves are reset by both resets through their own synchronizers.
       A request is raised only with the acknowledge low, an unexecuted
       request is dropped when it falls, and the acknowledge echoes a tag.
     - ``test=resets`` (each reset alone and together at the minimum length,
       in each cycle of a transfer, with an access right after release; the
       ``rst_n`` sweep makes a write that the lane accepts, a read of a known
       non-zero ``SEED`` and a refused write to ``GEN_FRAME_NO``)
   * - R7
     - With a hold in cycle h the memories still read channel 9 on the free
       clock, so channel 7 gets channel 9's context. A frame pulse in the
       held cycle is lost, and closed gates block synchronous resets.
     - high
     - The base keeps by name the gate enables, ``state_wr_en``,
       ``rate_rd_en``, ``state_rd_en`` and the G0 advance term
       ``g0_advance``. The memory model holds read data while the read is
       not enabled, and every gate enable is forced on in reset but that of
       the bridge's response registers, which have no reset (V5).
     - stall revision: ``case=stall_mid_frame``, ``stall_consecutive``,
       ``stall_frame_edges``, ``stall_spare``, ``stall_loop``,
       ``stall_swap``, ``stall_resize``, ``stall_restart``,
       ``stall_restart_other``, ``stall_frame_pulse``, ``stall_idle_slot``,
       ``stall_one_lane``, ``stall_software`` and ``stall_commit``; in the
       base, the reset runs show that gated registers reset
   * - R8
     - A lane band is 36.25 um tall and the ring macro 42 um, so four rings
       in one column need 168 um.
     - high
     - The rings stand in two columns of two between the zones, and the
       outline is derived at exactly 63% and 1.6:1 from the first synthesis.
     - the floorplan run and the floorplan check in CI
   * - R9
     - The path from a compare through the run counter back into the loop is
       about 1.1 ns against 677.9 ps.
     - high
     - A sync update is seen by words that reach the loop stage three or more
       cycles later, stated in the specification and the model.
     - ``case=errors`` (back-to-back words of one channel through loss and
       regain, matched to the model)
   * - R10
     - An own trunk with about a hundred gates gave 84 ps of skew, and a
       branch balanced at SS is about 28 ps out at FF.
     - medium
     - The upper tree has equal wire lengths with SLVT buffers, and gates sit
       at its taps or the builder runs under a skew bound.
     - the clock tree run and ``make clock_check`` at SS and FF (skew 26.4 ps
       and 21.5 ps, insertion 305.9 ps at SS)
   * - S1
     - An out-of-sync channel that receives all ones loads a zero state,
       which predicts a constant sequence, and enters sync with no errors. A
       seed of 0 sends a constant pattern.
     - high
     - A word whose start state is zero never counts as clean, so such a
       channel never enters sync. A seed of 0 is replaced by 0x7FFFFFFF.
     - ``case=dead_channel``
   * - S2
     - During frame N a resized channel signals Cm = 800 from the old rate,
       and frame N + 1 carries 1600 bytes.
     - high
     - The swap is accepted at one frame start, the staged rate drives
       ``gen_cm`` through that frame, and both apply at the next.
     - ``case=swap_resize``
   * - S3
     - A held cycle removes a word from a frame, so the channel in slot 79
       misses its Cm. Pulses spaced one cycle wider give slot 0 a thirteenth
       word.
     - high
     - A programmed frame length: the lane stops after ``FRAME_WORDS`` words
       and starts the next frame only on a pending pulse. The spare cycles of
       a frame period are what holds may use.
     - ``case=frame_pulse``
   * - S4
     - A restart in mid-frame zeroes the accumulator and breaks the frame's
       mapping, so the receiver reads stuff bytes as payload.
     - high
     - A restart waits for the channel's first word of the next frame, and
       keeps the Cm already signalled.
     - ``case=restart``
   * - S5
     - A damaged ``chk_cm`` leaves the state 800 bytes behind, and the next
       frame counts about 256 false errored bits.
     - medium
     - A Cm-error frame is unchecked and takes the channel out of sync, which
       counts no errors until sync is regained.
     - ``case=cm_error``
   * - S6
     - A one-bit epoch written twice before the channel's next word, or a
       random epoch at power-up, loses a restart.
     - medium
     - A restart-pending flag for each context, set by every request and by
       core reset, cleared only when the pipeline takes it.
     - ``case=restart``, and the random-start gate simulations
   * - D1
     - At four lanes the far (southwest) corner is about 411 um (Manhattan)
       from the northeast clock pin, against 358 um at three lanes. The
       released tree's insertion of 324.9 ps (333.6 ps after the ECO) scaled
       by 1.148 gives 373 ps (383 ps) against the limit of 380 ps.
     - high
     - The released builder's tree is kept, and insertion is measured at
       clock tree synthesis and on the routed layout at SS and FF. The run x4
       first placement gave 354.9 ps at clock tree synthesis (estimated
       parasitics) and 348.6 ps routed and extracted at SS, 31 ps within the
       limit. A 0.16 um rule on the M6 and M7 trunk, with and without BUFx24
       drivers, was tried and gave 353.0 and 351.3 ps routed, because the
       trunk's wires carry only 32 ps and the wider wires load their drivers,
       so the released tree is kept.
     - the derivative's clock check at clock tree synthesis and on the routed
       layout (``runs/x4_place.rst``, ``runs/x4_clock.rst``), and in its sign-off
       (``runs/x4_signoff.rst``)
   * - D2
     - The south pin pitch was the three-lane figure of 0.21 um. At four
       lanes 616 pins over about 113 um come every 0.184 um.
     - low
     - None needed, since nothing fails at the finer pitch. The layers are
       kept (M5 south, M4 west), and the floorplan gives one pin every
       0.185 um over 114.1 um.
     - the derivative's floorplan check, and its global routing with no
       overflow and detailed routing with 0 markers (``runs/x4_place.rst``)
   * - D3
     - Two paths cross between the zones: ``commit_now`` to the generator's
       rate macro, and the restart request of the lane registers to the
       checker's loss gate. A larger outline may lengthen them.
     - risk, not shown
     - None needed. At SS the worst ``commit_now`` path has +104.5 ps of
       slack at placement with ideal clocks and +79.0 ps routed (lane 3),
       and the worst restart path +115.0 ps and +23.5 ps (lane 0).
     - the placement and routing of ``runs/x4_place.rst``
   * - M1
     - After resynthesis only register names match the routed netlist, so a
       changed cone can be cut only at registers and ports. The ``trigger``
       readback (core read-data bit 1) and the new ``ID`` (APB read-data bits
       0 and 1) then bring each bit's whole read multiplexer, about 40
       AND-OR terms over four lanes, against one AO22 and one OR2 in each
       group. The freeze cone maps to types that no group holds (A2O1A1I,
       AOI211, NAND3).
     - high
     - The patch is a delta on the routed netlist: new terms in front of
       each changed register's D pin and of the changed read-data bits,
       built from existing nets, synthesized with every type outside the
       group list barred, and counted by type against the free spares within
       reach before the stage runs.
     - the metal ECO stage's own count, the sign-off's frozen check (base
       layers, cells added 0), its ``equiv`` and ``rtl`` checks, and the
       project's equivalence proof of the routed netlist to the patched RTL,
       which ends equivalent since the ring's write term carries its reset
       (``runs/x4_metal.rst``)
   * - M2
     - Software arms with 0x2 and later disarms with 0x0. The write lands
       some 15 ``clk`` cycles after it is issued. An event in that window
       is captured and freezes the ring, the 0x0 then clears it, later
       events overwrite the captured one, and software never sees it.
       Writing 0x1 instead freezes a ring that never triggered.
     - medium
     - The capture sets its own sticky bit ``RING_CTRL.triggered`` (read
       only, write 1 to clear), and the ring stops writing while ``freeze``
       or ``triggered`` is set. It costs one more spare flop and about three
       gates a lane.
     - the metal revision's bench case that disarms the trigger in the
       cycles around a triggering event and checks the captured entry and
       the drop count against the model
   * - M3
     - Keeping every spare from repair by its name prefix sets dont_touch on
       the spare flops too, and the tree builder then stops (ODB-0370), yet
       the flops must be balanced as sinks.
     - medium
     - dont_touch is set on the spare gates at their creation and on the
       spare flops only once the tree is built. The floorplan check counts
       after routing that every spare is present and every spare flop
       clocked from an ungated leaf.
     - the derivative's flow through routing with spares, and the spare
       items of its floorplan check
   * - M4
     - On an 8 x 8 grid the top row of groups lies about 10 um below the
       north edge, inside the APB block. A ``clk`` spare flop there,
       stitched by location, joins a ``pclk`` chain. In shift the two trees
       differ by about 200 ps of insertion, which needs hold repair or a
       lockup latch, and the chain mixes domains.
     - low
     - Spare flops are stitched by domain first and location second. Groups
       in the APB block take a ``pclk`` flop on the APB chain, which also
       gives the APB domain, where ``ID`` sits, a spare flop.
     - the scan shift check through every chain, and the floorplan check's
       chain-domain item
   * - V1
     - ``CTRL.frame_words`` goes from 200 to 30 at word 80 of a frame. The
       frame in flight lasts 1054 words, because G0 compared its word counter
       with the live field and passed 29 before the change.
     - high
     - G0 loads the last word only at a frame start and decides word 0 from
       the field itself.
     - ``test=apb`` (200 to 30 words on lane 0, 200 to 400 on the last lane)
   * - V2
     - A second channel is staged in frame *f* + 1 of a resize, while
       ``STATUS`` reads ``swap_pending`` 0. Its writes end OKAY, the first
       resize's clear then drops its valid bit, and its swap applies as a
       calendar swap alone, so the generator keeps the old Cm while the
       checker takes the new rate.
     - high
     - Writes to ``SWAP`` and to the staging registers end with PSLVERR while
       ``STATUS.gen_stage_busy`` is set as well as while a swap is pending.
     - ``test=apb`` (the second resize refused in frame *f* + 1 and carried
       out in frame *f* + 2 on lane 0, and the staging writes refused on
       every lane while its swap is pending), the model's tests
   * - V3
     - A loopback of W = 20, q = 3, r = 1023 and frac = 0xFFFF counts 114
       errored bits and one sync loss in 30 frames. For d = 1 the generator
       keeps r' to 10 bits (0) and the checker took 1024.
     - medium
     - The checker forms r' as the generator does, so r = 1023 with d = 1
       gives r' = 0 on both sides.
     - ``test=apb`` (the clean loopback of that channel), the model's tests
   * - V4
     - ``presetn`` is asserted while a read waits for a context that gets no
       word. The next access waits about 930 ``clk`` cycles for the abandoned
       read to expire, and in the stall revision an abandoned ``GEN_RATE``
       write lands when the hold ends.
     - medium
     - The core half of the bridge clears its busy flag on the APB reset, and
       each lane drops a waiting access and withdraws its requests to the
       units. A rate write reaches the memory only at an edge that is not
       held.
     - ``test=resets`` (a ``CTRL`` read after ``presetn`` over a waiting read
       takes at most 10 wait states); stall revision: the same run with the
       abandoned high-half write during a hold
   * - V5
     - ``rst_n`` falls a few ns after the core raised its acknowledge. The
       response registers, whose gate was forced on in reset, load the idle
       lane's zeros before the APB half sees the reset, so a read ends OKAY
       with 0 and a refused write ends OKAY.
     - high
     - The response gate is enabled by the answer alone, so the registers
       keep the core's answer until the next one.
     - ``test=resets`` (the ``rst_n`` sweep over a read of a known ``SEED``
       and a write to ``GEN_FRAME_NO``)
