Metal revision: the metal-only ECO and its sign-off
===================================================

This record covers two layouts of the metal revision ``canopy_tse_x4_metal``,
each made by ``make x4_metal`` at 8 threads on the derivative's routed layout
with spares (``x4_spares.rst``, commit ``0871237``):

* the first, from the sources of commit ``e3d7c13``, which failed the
  sign-off's electrical group on one slew;
* the second, from commit ``692c467``, whose ``ID`` term reads the old read
  data instead of the reset and the address. This is the current layout, and
  every figure below is of it unless a section says otherwise. Its whole
  sign-off was run by ``make x4_metal_signoff RECORD=1 SIGNOFF_JOBS=8`` at
  that commit.

.. image:: x4_metal.png
   :width: 600

The picture is the routed metal revision. Groups drawn as white squares
framed in red hold spares that the patch took; the others are free.

First runs of the stage
-----------------------

The first runs of the stage, on an earlier layout with spares, show why the
stage has its present form. Synthesis of the delta alone, from the spare
types and from register outputs only, gave 121 gates, and the AND2s that it
favours ran short around the lane registers, where each group holds one. The
search for existing nets then took 18 delta nets from the layout, and 61
gates were left. Routed, three kinds of path failed:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS
     - Cause
     - Fix
   * - lane 3 freeze register to the ring's drop count
     - -19.8 ps
     - the freeze loads behind the shared inverter took an AND2 and an
       inverter 30 um apart, because the nearest AND2 was taken
     - one hand-placed cell for each polarity of the freeze loads, from the two
       registers
   * - read data into ``control_q[1]`` and ``control_q[2]``
     - -12.5 to -50.3 ps
     - the old read data is late, and its AO21 stood on a spare 10 to 25 um
       away; other delta cells took the nearer spares first
     - a NAND2 from the old data's inverted net, which the layout has, and the
       terms at late pins take their spares first
   * - lane 3 reset copy into the byte latches
     - -1.2 ps
     - the delta read the reset register's own output, which then drove
       12.9 fF
     - inputs read from the nearest proved copy in the layout's buffer trees

A last fault was found by the project's proof, not by timing. The search
had matched 6 delta nets to layout nets that agreed on the 8,192 random
states but not on all: the RTL proof then showed 14 points that differed in
the APB read data. Every match is now proved by enumeration over the cones'
common support before it is taken, and these 6 were dropped.

The slew miss of the first layout
---------------------------------

The first layout gave ``equiv`` and ``slack`` PASS (+19.5 ps, +5.3 ps) but
failed ``electrical`` on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1290 s
           fail slew/func/SS: 1 pins over; worst spare_2_6_oa21_0/A2 0.3392 ns (at most 0.32)

That OA21 took ``test_mode`` for the APB reset term of the new ``ID``. It
stood on ``spare_2_6``, 75.9 um from its place, because the groups near the
APB slave had no free OA21, and the ``test_mode`` branch that fed it ran some
170 um from its driver near the east edge. Four fixes were tried; the fourth
is kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - choose the copy of ``test_mode`` after the spares are assigned
     - no copy is nearer that spare, so the pin went to the port's own net,
       longer still; not routed
   * - build the APB reset as a net of its own, for the search to replace
       with the layout's reset net
     - no proved match; synthesis of the delta changed to 89 cells, and the
       flow's setup fell to -39.8 ps
   * - a spare buffer beside the driver of every far branch (40 um and more)
     - 13 buffers; setup and hold still met, but the slew at the same pin was
       332 ps, because the buffer stood beside the far driver
   * - the ``ID`` term from the old read data (commit ``692c467``)
     - kept: the term needs neither the reset nor ``test_mode`` nor the
       address compare, and the delta fell from 79 to 64 gates

The kept term rests on the APB slave's read logic (``doc/plan.rst``, section
Metal revision): the read data is loaded with bit 0 set while ``busy`` is
clear only by a global read at offset 0x0 (``ID``, 0x54534501 before the
change) or 0x4 (``CONFIG``, whose bit 0 is 0 with four lanes); a core read
loads it only while ``busy`` is set, and it is 0 in reset. So bit 0 of the
old read data with ``busy`` and address bit 3 clear is an ``ID`` read. A
first try of the term that still compared the whole address ran short of
AND2s near the APB slave (no free AND2 within 80 um of one cell); with the
AND2 barred from synthesis it took 104 gates. The kept form was proved by the
sign-off's ``equiv`` against the patched synthesis and by the project's
proof of the patched RTL against that synthesis.

The patch
---------

.. code-block:: text

   metal patch: 6 proposed matches failed their proof and were dropped
   metal patch: 13 delta nets taken from the layout, 64 delta cells left
   metal patch: AND2x2_ASAP7_75t_R: 4 needed, 64 free, 52 within reach
   metal patch: AO21x1_ASAP7_75t_R: 1 needed, 64 free, 14 within reach
   metal patch: AO32x1_ASAP7_75t_R: 9 needed, 64 free, 50 within reach
   metal patch: INVx1_ASAP7_75t_R: 18 needed, 128 free, 106 within reach
   metal patch: NAND2x1_ASAP7_75t_R: 24 needed, 128 free, 116 within reach
   metal patch: OA21x2_ASAP7_75t_R: 8 needed, 64 free, 49 within reach
   metal patch: 64 spare gates and 8 spare flops taken, 64 new nets, farthest 33.5 um from its target
   metal: 132 nets touched, wires of 68 destroyed
   metal: 448966 cells, none added, removed, moved or resized
   metal: extracted, setup at ss wns 10.6 ps tns 0.0 ps, hold at ff wns 11.1 ps tns 0.0 ps
   metal: paths through the 72 used spares, setup at ss 10.61 ps, hold at ff 18.15 ps

.. list-table:: Spares used
   :header-rows: 1

   * - Type
     - Used
     - Free before
     - Groups
   * - ``NAND2x1``
     - 24
     - 128
     - 15 groups around the lane registers
   * - ``INVx1``
     - 18
     - 128
     - 11 groups, two of them in ``spare_3_7`` for the ``ID`` term
   * - ``AO32x1``
     - 9
     - 64
     - 9 groups, one of them ``spare_3_7`` (``ID`` bit 1)
   * - ``OA21x2``
     - 8
     - 64
     - 8 groups
   * - ``AND2x2``
     - 4
     - 64
     - ``spare_3_4``, ``4_1``, ``4_6``, ``5_5``: the rings' stop terms
   * - ``AO21x1``
     - 1
     - 64
     - ``spare_3_7`` (``ID`` bit 0)
   * - ``SDFHx1`` (the eight new registers)
     - 8
     - 64
     - ``spare_2_4``, ``3_4``, ``4_1``, ``4_2``, ``4_5``, ``4_6``, ``5_4``,
       ``5_5``

The 72 spares lie in 16 groups, listed by the floorplan check below and in
``build/x4_metal/patch.rpt``. 952 spares stay free, among them every buffer,
NOR2, OR2, AO22 and XOR2, and 56 of the 64 flops. The new registers are on
the same spare flops as in the first layout.

Routing
-------

``scripts/wire_diff.py`` compared the routed DEFs before and after:

.. code-block:: text

   wire diff: 119281 nets, 140 with other wiring, 64 new, 0 gone
   wire diff: M1   702 changed segments
   wire diff: M2   2238 changed segments
   wire diff: M3   1506 changed segments
   wire diff: M4   1074 changed segments
   wire diff: M5   1000 changed segments
   wire diff: M6   432 changed segments
   wire diff: M7   91 changed segments

Of the 140 rewired nets, 132 were touched by the patch and 8 are neighbours
that the router ripped up (the first layout: 285 rewired, 170 touched).
Every signal layer from M1 to M7 and every via layer from V12 to V67 changed.
No cell, fill or tap moved, and the power grid was not touched. The router
left 0 markers.

The new paths at SS and FF
--------------------------

.. list-table::
   :header-rows: 1

   * - Path through a used spare
     - Setup at SS
     - Hold at FF
   * - ``dec_index[1]`` to ``control_q[1]`` (read data, lane 0)
     - +10.6 ps
     - not the worst
   * - ``dec_index[2]`` to ``control_q[2]`` (lane 2)
     - +14.0 ps
     - not the worst
   * - triggered flop of lane 1 (``spare_2_4_flop``) to the ring's drop count
     - +39.1 ps
     - not the worst
   * - trigger flop of lane 3 (``spare_4_5_flop``) to ``reply_data[1]``
     - not the worst
     - +18.2 ps
   * - APB read of ``ID`` into ``rdata_q[1]`` and ``rdata_q[0]``
     - +304.5 and +324.2 ps (``pclk``)
     - not the worst

These are the flow's figures on its own extraction. The worst path of the
layout is lane 0's read path, so the change took the derivative's routed
setup in the flow from +12.1 ps to +10.6 ps; the sign-off's setup stayed at
+19.5 ps.

Whole sign-off of the second layout
-----------------------------------

``make x4_metal_signoff RECORD=1 SIGNOFF_JOBS=8`` at commit ``692c467`` took
107 minutes and ran the sign-off command whole, the project's proofs and own
checks, and the views:

.. code-block:: text

   $ signoff run signoff/canopy_tse_x4_metal.toml -j 8 --record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 174 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  structure    7 of 7 items passed, 207 s
   PASS  design       14 of 14 items passed, 217 s
   PASS  bench        16 of 16 items passed, 645 s
   PASS  coverage     3 of 3 items passed, 769 s
   PASS  frozen       6 of 6 items passed, 833 s
   PASS  grid         7 of 7 items passed, 909 s
   PASS  lvs          7 of 7 items passed, 1278 s
   PASS  parasitics   3 of 3 items passed, 1394 s
   PASS  electrical   13 of 13 items passed, 1394 s
   PASS  slack        36 of 36 items passed, 1402 s
   PASS  corners      11 of 11 items passed, 1402 s
   PASS  crossings    7 of 7 items passed, 1593 s
   PASS  macros       11 of 11 items passed, 1999 s
   PASS  power        4 of 4 items passed, 2419 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  equiv        6 of 6 items passed, 3533 s
   PASS  gatesim      24 of 24 items passed, 3800 s
   PASS  drc          3 of 3 items passed, 3806 s
   PASS  routing      6 of 6 items passed, 3865 s
   PASS  mutants      2 of 2 items passed, 4077 s
   FAIL  rtl          5 of 6 items passed, 5643 s
           fail registers: 107 of 25643 registers' next states differ from the RTL: u_tse.g_lane_2.u_lane_2.u_chk.u_ring.drop_count[0], ... and 102 more
           note: 4 registers of the RTL have no partner: u_tse.u_lane_1.u_regs.triggered_q, u_tse.u_lane_0.u_regs.triggered_q, u_tse.g_lane_2.u_lane_2.u_regs.triggered_q, u_tse.g_lane_3.u_lane_3.u_regs.triggered_q
           note: 4 registers of the final netlist have no partner: spare_2_4_flop, spare_4_1_flop, spare_4_6_flop, spare_5_5_flop
   PASS  exceptions   3 of 3 items passed, 5899 s
   PASS  constrained  19 of 19 items passed, 5900 s
   PASS  clocks       16 of 16 items passed, 5901 s
   PASS  sdc          21 of 21 items passed, 5902 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL canopy_tse_x4_metal (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.019533 hold_slack_ns=0.005761 power_mw=254.64
            ir_drop_pct=1.514 cell_area_um2=18297 placed_cells=116834
            lines 99.21%, branches 98.92%, mutants 100% (all), 90% (control)

Every group but ``rtl`` passed, among them DRC, LVS, IR (1.51%), gate
simulation, crossings and the frozen check. The metal revision's rows of
``runs/signoff.csv`` were written by this run.

The ``rtl`` miss
~~~~~~~~~~~~~~~~

The ``rtl`` check pairs the final netlist's registers with the RTL's by name
or behaviour. It paired the four ``trigger_q`` spare flops by behaviour, but
not the four ``triggered_q`` ones, and so left every ring register that they
feed (drop count, write pointer, wrap flag, write register: 26 a lane)
unmatched. A try with the eight spare flops renamed to their registers' names
in a copy of the final DEF (not kept: the frozen check then counts eight
clock-tree sinks removed and eight added, and ``cells_added`` is 8) showed
the cause: 4 of 25,647 registers differed in their next state, the four
``triggered_q``.

The RTL sets ``triggered_q`` from the ring's write term ``event_write``. The
delta reads the net at the D pin of the ring's write register, which is
``event_write`` cleared in the ring's reset. The ring's reset (``rst_chk``)
and the lane registers' (``rst_regs``) are two registers of the lane that
load the same input every cycle, so the two forms never differ in a run,
but a register-by-register check takes the two as free and finds the
states where they differ. The patch of commit ``6797ce2`` gives the ring's
new output the reset term (``eco/metal_rtl.patch``), so that the RTL and the
layout have the same next-state function; no outcome changes, and the
layout is the same to the byte, since the delta and the patch stage do not
read the RTL. Only the patched synthesis changed (103,975 cells without the
macros, against 103,779).

The sign-off after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups that read the RTL or the synthesis were run again at commit
``6797ce2``, on the same layout:

.. code-block:: text

   $ signoff run signoff/canopy_tse_x4_metal.toml --only rtl,equiv,bench,coverage,mutants -j 8
   PASS  bench        16 of 16 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 749 s
           note: survivor 97 (control) ... survivor 102 (control), as in the derivative
   PASS  rtl          7 of 7 items passed, 1224 s
           note: not a full proof: 118 of 80765 compare points rest on 20000 random cycles (c5_partial ...)
   SIGNOFF PARTIAL canopy_tse_x4_metal (not signed off): 5 passed

   $ signoff run signoff/canopy_tse_x4_metal.toml --only size,design -j 8 --record
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 57 s
   figures: synth_cells=1.0398e+05

The second run renewed the one figure that the fix moved, ``synth_cells``
(103,779 to 103,975), in ``runs/signoff.csv``. The other groups read
neither the RTL nor the synthesis, and their inputs are unchanged, so their
outcome above stands for this commit; no whole run was made at it. The
release run of the revision is still to come.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Own check
     - Outcome
   * - proof, patched RTL against its synthesis (``make x4_metal_equiv``)
     - EQUIVALENT at ``692c467`` and at ``6797ce2``
   * - proof, patched synthesis against the routed netlist
     - INCONCLUSIVE at ``692c467`` (no relation between the registers, as
       on the first layout); EQUIVALENT at ``6797ce2``, both proofs in 2
       minutes 16 seconds
   * - clock check, routed
     - 352.0 ps insertion and 27.0 ps skew at SS, 231.7 ps and 23.8 ps at FF;
       port-register spread at most 4.0 ps
   * - SLVT share
     - 1.49% (limit 28%)
   * - scan shift through every chain of the final netlist
     - passed, 10 chains (25,666 scan flops)
   * - four-state reset (``xcheck``) on the patched RTL
     - passed
   * - floorplan check with spares used
     - passed: 1,088 spares present, 72 used and allowed, 952 free and
       unconnected at their outputs, every spare flop clocked from an
       ungated leaf and on a chain of its domain, reach 22.0 um
   * - views, cell name ``canopy_tse_x4``
     - 21 files in ``build/x4_metal/views``; setup +10.6 ps at SS, hold
       +6.8 ps at FF in the views' own timing, IR 1.35% (VDD) and 1.54% (VSS)

The first layout's proofs from the patched RTL (with the hints of both
syntheses, with and without resets) ended INCONCLUSIVE on 14 points of the
APB read data; the same proofs of the second layout at ``692c467`` ended the
same way. The cause was the reset term above: the proof, like the ``rtl``
check, needed the relation between the two reset registers of each lane.

What is open
------------

* The release run (``signoff run --release``) of the revision.
* Repair with spares was not needed and is not written: the stage stops at
  the router.
* The ``ID`` term rests on ``CONFIG`` bit 0 being 0 (four lanes); a metal
  revision of a layout with an odd lane count would need the address bit 2
  as well. The sign-off's ``equiv`` and the project's proof decide it for
  this layout.
