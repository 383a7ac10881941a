RTL mends of five faults and the new layouts
=============================================

A check of the released RTL against the specification found five faults
(design review rows V1 to V5). Each was mended at its cause in the base RTL
and, where the same lines stand there, in the stall and metal revisions'
patches, and each has a test that failed on the released RTL and passes on
the mended one. Because the RTL changed, every configuration was laid out
again from synthesis: the base and the derivative by their flows, the stall
revision by its ECO on the new base, and the metal revision by its
metal-only ECO on the new derivative.

.. image:: rtl_mend.png
   :width: 600

The picture is the new base layout (commit ``51e1f44``).

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Mend
     - Test, and its first failing line on the released RTL
   * - V1
     - ``CTRL.frame_words`` written in mid-frame changed the frame in
       flight (1054 words instead of 200)
     - G0 loads the last word only at a frame start, and decides word 0
       from the field itself
     - ``test=apb``, 200 to 30 words on lane 0 and 200 to 400 on the last
       lane: ``lane 0 started 2 frames, expected 3``
   * - V2
     - a second resize staged in frame *f* + 1 ended OKAY and was lost
     - ``SWAP`` and the staging registers are refused while
       ``gen_stage_busy`` is set; in the stall revision the busy bit stays
       set through a hold until the valid bit clears
     - ``test=apb``, the second resize refused in *f* + 1 and carried out in
       *f* + 2: ``write cc0a1c1e at 0018 ended with PSLVERR 0, expected 1``
   * - V3
     - the checker took r' = 1024 for r = 1023 and d = 1, the generator 0
     - C1m flags r = 1023, and the loop takes r' = 0 for it without
       q + 1
     - ``test=apb``, a loopback of W = 20, q = 3, r = 1023 over 32 frames:
       ``read 00000072 at 1850, expected 00000000`` (``ERR_BITS[10]``)
   * - V4
     - ``presetn`` left the core half busy with an abandoned access, so the
       next access waited up to 1024 cycles, and in the stall revision an
       abandoned rate write landed after the hold
     - the bridge's core half clears its busy flag on the APB reset, each
       lane takes the APB reset (registered once) and drops a waiting
       access and its unit requests; in the stall revision a software rate
       write reaches the memory only at an edge that is not held
     - ``test=resets``: ``the first access after presetn took 159 wait
       states, at most 10 expected``; stall revision, same run:
       53 wait states, and ``GEN_RATE[122]`` took the abandoned write
   * - V5
     - ``rst_n`` a few ns after the core's acknowledge let the response
       registers load zeros, so a read ended OKAY with 0 and a refused
       write OKAY
     - the response gate is enabled by the answer alone
     - ``test=resets``, the ``rst_n`` sweep with a read of a known ``SEED``
       and a write to ``GEN_FRAME_NO``: ``read of SEED ended OKAY with
       00000000, expected 2fdd4d65 or PSLVERR (position 21)``

The failing lines of V1, V4 and V5 come from the sign-off's bench in
Verilator. An apb run stops after ten errors, so the lines of V2 and V3
come from the simulator of ``make sim`` on copies of the bench that ran that
step alone, and the stall line of V4 from ``make sim`` on the stall
revision's sources. The reference model gained the 10-bit r' and the
refused staging writes, with three model tests, and every case file of both
lane counts was written again unchanged. The bench's own model checks the
bytes of a frame against Cm only where q * W + r equals ``cm_base``, since
V3's channel has fields out of agreement on purpose.

With the tests in, the runs stay within the bench's limits: the base has 12
runs and the stall revision 11 (its resets run takes ``+revision=stall``).
Timed alone on a lightly loaded machine, the base bench took 9.9 s and the
stall revision's 13.4 s, against 8.4 s and 14.1 s before. The simulated time
grew by 4.6% and 3.7%. Scaled from the 36.4 s that the stall revision's bench
took on a loaded machine before, it would take about 37.7 s of the 40 s.

The checker's r' and the loop
-----------------------------

The first form of the V3 mend precomputed r' and r' - W for both values of
d in C1m. The rate macro's read data then ran through an add, a compare, a
select and a subtract before C2, and the routed base missed by 17.4 ps at
SS on ``c2_offset`` (14 endpoints, all of them there), the derivative by
27.9 ps. The kept form leaves C1m's single r - W and its two wrap flags as
released and adds one flag, ``c2_zero_1``, set when r is 1023. The loop
selects it by d as it selects the wraps, and takes r' = 0 for it without
q + 1, so the loop keeps its released structure. The routed base went to
+11.6 ps at SS.

The derivative's spare flop on pclk
-----------------------------------

The CI rehearsal of the first layouts failed the derivative's floorplan
check on one item:

.. code-block:: text

   FAIL  spare flops on pclk: 0, at least one

On the new placement the APB block is 10 um wide (146.0 to 156.0 um in x)
and falls between two columns of the spare grid, so no group took the pclk
flop that the APB chain needs (review finding M4). ``flow/spares.tcl`` now
gives the pclk flop to the group nearest the APB block's centre when no
grid point falls in the block, and the derivative was placed and routed
again (the table below). The metal patch then put lane 3's ``triggered``
register on that pclk flop, and the project's proof of the routed netlist
ended undecided. ``scripts/metal_patch.py`` now traces each spare flop's
clock through its tree to a port and gives a new register only a flop on
``clk``; the proof then ended equivalent.

The derivative's outline
------------------------

The mended RTL synthesized a little smaller, and the floorplan's area
derivation rounded the derivative to 588 rows, a core of 254.016 x
158.760 um. The outline is fixed at RTL freeze, so the floorplan script now
takes the row count from make (510 rows for three lanes, 589 for four), and
the derivative keeps its core of 254.448 x 159.030 um.

The scan enable tree
--------------------

The first whole sign-off of the new base failed ``electrical`` on five pins:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_lane_0.u_regs.cal_index[4]$_DFF_P_/SE 0.3366 ns (at most 0.32)
   fail slew/shift/SS: 5 pins over; worst u_lane_0.u_regs.cal_index[4]$_DFF_P_/SE 0.3366 ns (at most 0.32)

The net is a branch of the ``scan_en`` tree, driven by one BUFx3 that
reaches 21 scan-enable pins of lane 0 from x = 49 um to x = 172 um, 38 fF of
wire. Both modes hold ``scan_en`` by case analysis, so the flow's repairs
never saw a slew on it; with the case lifted, the flow's own timing of the
routed layout showed the same pins at 350 ps. ``flow/route.tcl`` now lifts
the case for one ``repair_design`` on the global routes. A trial route of
the same clock tree then left no slew over the limit with ``scan_en`` and
``test_mode`` free (the pin above at 154 ps), and the layouts were routed
again with it. That run of the sign-off was stopped after its first groups,
and the figures below come from the layouts routed with the repair.

Layouts
-------

All runs at 8 threads, figures of the flow's own extraction at SS (setup)
and FF (hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Derivative
   * - synthesis
     - 78,570 cells
     - 104,047 cells (with the 24 macros)
   * - floorplan
     - 220.320 x 137.700 um, 63.08%
     - 254.448 x 159.030 um, 63.04%
   * - placement
     - +10.8 ps
     - +6.8 ps
   * - clock tree
     - +7.0 ps, hold +5.3 ps
     - +9.1 ps, hold +5.3 ps
   * - routing, extracted
     - +9.1 ps, hold +11.1 ps, 0 router markers
     - +17.2 ps, hold +11.1 ps, 0 router markers

The stall revision's ECO on the new base added 937 cells and moved 98
(1,035 of the 1,500 allowed; 662 on the released base), because its patch now
also gates the software rate write and holds the staging busy bit. After two
repair rounds it gave +0.1 ps at SS and +9.2 ps hold at FF on the flow's
extraction. The worst paths run from ``g0_ch`` to lane 0's
``restart_pending`` flags.

The metal revision
------------------

The metal-only ECO ran on the new derivative first with the released delta,
before the scan enable repair. It took 64 spare gates and 8 spare flops
without adding or moving a cell, and its routed netlist was proved equal to
the patched RTL, but three paths through the spares missed at SS. Each
attempt below was judged by the stage's own timing of the paths through the
used spares, and each routed netlist was proved equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst path through the spares at SS
     - Cause found, and what the next attempt changed
   * - released delta
     - -58.0 ps, lane 2 read data bit 1 to ``control_q[1]``; also -14.9 ps
       from lane 1's ``triggered`` spare flop to the ring's drop count, and
       -7.0 ps on lane 2's bit 2
     - the layout has no inverted copy of bit 1's old read data, so the
       delta's inverter and NAND2 took two spares 35 um and 19 um apart; the
       ``triggered`` flop's output carried 12.6 fF (199 ps of slew) to both
       the ring and the register-side terms
   * - each read term one AO21, and a buffered copy of ``triggered`` for the
       register-side terms
     - -15.3 ps, lane 2 bit 2; -30.2 ps on the derivative rerouted with the
       scan enable repair
     - bit 2's old read data comes from an inverter beside ``control_q[2]``,
       and its AO21 took a spare 24 um from the register behind it
   * - bit 2 a NAND2 from the inverted copy behind that inverter, which the
       patch now finds by the two inverters' functions
     - -12.6 ps, lane 2's decode to its new ``triggered`` register
       (``spare_5_5_flop``)
     - bit 2 went to +16.2 ps; the ``triggered`` term's AO32 stands on
       ``spare_4_5``, 33 um from its register, pulled west by its input from
       the ring's write-valid register

Counting the new register's D pin four times in the spare assignment, as
the pins in front of which a term goes are counted, gave the same patch
and was not kept. On the derivative placed again with the APB group's pclk flop, and with new
registers kept off that flop, the stage takes 57 spare gates and 8 spare
flops, and the same path is the worst:

.. code-block:: text

   metal patch: 57 spare gates and 8 spare flops taken, 57 new nets, farthest 27.8 um from its target
   metal: extracted, setup at ss wns -13.8 ps tns -13.8 ps, hold at ff wns 11.1 ps tns 0.0 ps
   metal: paths through the 65 used spares, setup at ss -13.81 ps, hold at ff 21.01 ps

The miss is listed in ``signoff/pending`` as ``metal_setup_wns``, and CI now
checks the metal revision's routed slack and router markers as it checks
the derivative's. A next attempt can place the new registers nearer the
ring, whose write-valid and stop terms both meet there.

Sign-off
--------

The base's whole sign-off ran by ``make level_signoff RECORD=1
SIGNOFF_JOBS=8`` at commit ``51e1f44``, on the layout routed with the scan
enable repair (the RTL, tests and layout scripts of that commit; the later
commits change documents and records only):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS canopy_tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock check: ss clk insertion                               329.1 ps  limit 380.0  ok
   clock check: ss clk skew over 19143 sinks                    40.2 ps  limit  60.0  ok
   slvt: SLVT share 1.39%, limit 28.0%
   scan shift: PASS
   FLOORPLAN CHECK PASSED

Every own check and the views passed. ``RECORD=1`` renewed the base's rows
of ``runs/signoff.csv``; the record check itself was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Mended RTL
   * - setup at SS
     - +11.6 ps
     - +14.7 ps
   * - hold at FF, at SS
     - +7.3 ps, +27.3 ps
     - +6.9 ps, +19.8 ps
   * - clock insertion and skew at SS
     - 324.9 ps, 21.1 ps
     - 329.1 ps, 40.2 ps
   * - clock insertion and skew at FF
     - 210.3 ps, 20.7 ps
     - 211.3 ps, 29.2 ps
   * - IR drop, power
     - 1.60%, 190.9 mW
     - 1.60%, 190.4 mW
   * - cells synthesized, placed
     - 77,984, 86,438
     - 78,552, 87,231
   * - wire length
     - 657,510 um
     - 697,513 um
   * - lines, branches covered
     - 99.0%, 98.7%
     - 99.04%, 98.71%
   * - mutants over all, in control
     - 30 of 30, 20 of 20
     - 100%, 100%
   * - ``rtl_simulation_s``
     - 17.5 s (loaded machine)
     - 12.3 s

The skew nearly doubled, within its 60 ps limit. Its cause was not looked
into in this run.

The stall revision's whole sign-off ran by ``make eco_signoff RECORD=1
SIGNOFF_JOBS=8`` at the same commit, on the ECO of the table above, and was
stopped once three groups had failed:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
         fail clock_tree: 1 changes: u_lane_0.u_regs.u_gate_fetch.u_icg (was ICGx1_ASAP7_75t_R on clkbuf_leaf_9_clk.Y at 85.212 48.06 R0, is ICGx1_ASAP7_75t_R on clkbuf_leaf_9_clk.Y at 85.158 48.06 R0)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 80 shorts: _013098_ to _022252_, _020170_ to _020252_ to _045793_ to net4977, ...
   FAIL  equiv        5 of 6 items passed
         fail registers: 93 of 19290 registers' next states differ from the synthesised netlist: g_lane_2.u_lane_2.u_gen.gm_rate[0], ...

The shorts come from the ECO's routing, which had left 263 markers
(``final: router violations 263``) and nothing had checked them. The 93
registers are ``gm_rate`` bits of all three lanes (53, 29 and 11). The ECO's
patch lists the registers whose inputs differ between the base's and the
revision's synthesis by their values over 8,192 random words. The revision's
rate write now waits for an edge that is not held, and that change shows
only when a software rate write meets a held cycle at the entry that the
word reads, so the first set of words showed it at 11 of a lane's 64 bits
and the patch left the others as they were. ``flow/eco_diff.py`` now also
compares the endpoints on its second, eight times longer set, and the patch
grew to 309 changed endpoints and 721 gates. Its patched RTL is proved equal
to its synthesis. On the new base the ECO's router then did not converge:
its first routing went past 36 iterations with 4 to 75 markers and was
stopped for lack of time. The clock gate that moved by one site is not
explained yet; the ECO locks every cell of the base whose master is
unchanged around its legalization.

Since the layout stage no longer ends in a useful time, CI writes the
stall revision's patch and proves its patched RTL against its synthesis,
and leaves the layout stage and its proof to ``make eco`` and the whole
sign-off. ``make eco_route_check`` checks the ECO's router markers and
repaired slack against ``signoff/pending``.

What was not run
----------------

* the whole sign-off of the derivative and of the metal revision on the
  mended RTL, and their own checks and views;
* the stall revision's ECO to its end with the mended patch, and its
  sign-off;
* mutants of the metal revision with the new tests. At commit ``8719564``
  the stall revision's coverage (99.05% of lines, 98.53% of branches) and
  mutants (100%, 100%) passed, and the derivative's mutants passed their
  bars at 96.7% and 90% with a new survivor, 29 (``dec_control`` held at 0
  in lane 2's ``stage_write`` guard), beside 97 and 102; the second-resize
  test runs on lane 0 alone, so the refusal needs a test on every lane;
* gate simulation of the new tests on any netlist but the base's;
* the cause of the base's higher clock skew (40.2 ps at SS).

The stall revision, the derivative and the metal revision were closed
later, each by a whole sign-off on the mended RTL
(``mended_layouts.rst``).
