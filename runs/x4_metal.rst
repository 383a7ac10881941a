Metal revision: first metal-only ECO
====================================

This run made the metal revision ``canopy_tse_x4_metal`` on the derivative's
routed layout with spares (``x4_spares.rst``), by ``make x4_metal`` at 8
threads from the sources of commit ``e3d7c13``, whose derivative layout is
that of commit ``0871237``. The whole sign-off of the revision was not run in
this session (see the end).

.. image:: x4_metal.png
   :width: 600

The picture is the routed metal revision with the spare groups marked; the
taken spares are listed below.

How the stage went
------------------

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

The patch
---------

.. code-block:: text

   metal patch: 6 proposed matches failed their proof and were dropped
   metal patch: 20 delta nets taken from the layout, 79 delta cells left
   metal patch: AND2x2_ASAP7_75t_R: 17 needed, 64 free, 52 within reach
   metal patch: AO32x1_ASAP7_75t_R: 10 needed, 64 free, 50 within reach
   metal patch: INVx1_ASAP7_75t_R: 19 needed, 128 free, 106 within reach
   metal patch: NAND2x1_ASAP7_75t_R: 24 needed, 128 free, 116 within reach
   metal patch: OA21x2_ASAP7_75t_R: 9 needed, 64 free, 49 within reach
   metal: 170 nets touched, wires of 91 destroyed
   metal: 448966 cells, none added, removed, moved or resized
   metal: extracted, setup at ss wns 10.3 ps tns 0.0 ps, hold at ff wns 10.3 ps tns 0.0 ps
   metal: paths through the 87 used spares, setup at ss 10.33 ps, hold at ff 18.17 ps

.. list-table:: Spares used
   :header-rows: 1

   * - Type
     - Used
     - Free before
     - Groups
   * - ``NAND2x1``
     - 24
     - 128
     - 16 groups around the lane registers of lanes 0, 2 and 3
   * - ``INVx1``
     - 19
     - 128
     - 13 groups
   * - ``AND2x2``
     - 17
     - 64
     - 17 groups, four of them the rings' stop terms
   * - ``AO32x1``
     - 10
     - 64
     - 10 groups
   * - ``OA21x2``
     - 9
     - 64
     - 9 groups
   * - ``SDFHx1`` (the eight new registers)
     - 8
     - 64
     - ``spare_2_4``, ``3_4``, ``4_1``, ``4_2``, ``4_5``, ``4_6``, ``5_4``,
       ``5_5``

The groups are listed in full by the floorplan check below and in
``build/x4_metal/patch.rpt``. The ID terms use the groups ``spare_2_6`` to
``spare_6_7`` below the APB block. 937 spares stay free, among them every
buffer, NOR2, OR2, AO21, AO22 and XOR2, and 56 of the 64 flops. The largest
distance from a cell's place to its spare is 75.9 um, on the APB side, whose
paths have the 4 ns of ``pclk``.

Routing
-------

``scripts/wire_diff.py`` compared the routed DEFs before and after:

.. code-block:: text

   wire diff: 119296 nets, 285 with other wiring, 79 new, 0 gone
   wire diff: M1   867 changed segments
   wire diff: M2   2881 changed segments
   wire diff: M3   1928 changed segments
   wire diff: M4   1498 changed segments
   wire diff: M5   2072 changed segments
   wire diff: M6   1435 changed segments
   wire diff: M7   320 changed segments

Of the 285 rewired nets, 170 were touched by the patch and the rest are
neighbours that the router ripped up. Every signal layer from M1 to M7 and
every via layer up to V67 changed. No cell, fill or tap moved, and the power
grid (M1 rails to M9) was not touched. The router left 0 markers.

The new paths at SS and FF
--------------------------

.. list-table::
   :header-rows: 1

   * - Path through a used spare
     - Setup at SS
     - Hold at FF
   * - ``dec_index`` to ``control_q[1]`` (read data, lane 2)
     - +10.3 ps
     - not the worst
   * - ``dec_index`` to ``control_q[1]`` (lane 0)
     - +11.2 ps
     - not the worst
   * - new ``trigger_q`` of lane 3 to the next chain flop (scan)
     - not the worst
     - +18.2 ps
   * - APB read of ``ID`` into ``rdata_q[0]``
     - +226.1 ps (``pclk``)
     - not read

These are the flow's figures on its own extraction. The worst path of the
whole layout is the lane 2 read path, so the change took the derivative's
routed setup from +12.1 ps to +10.3 ps. Hold stayed at +10.3 ps.

Checks
------

.. code-block:: text

   signoff run signoff/canopy_tse_x4_metal.toml --only lock,frozen,goals
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 480 s

The frozen check held base layers, clock tree, pins, pin order, outline and
ports against the derivative's final DEF. In the same run the goals
``cells_added`` and ``cells_moved`` (at most 0) passed, and the three
goals of the derivative's limits that need other groups could not be
measured, as expected of a partial run.

.. list-table::
   :header-rows: 1

   * - Own check
     - Outcome
   * - floorplan check with spares used
     - passed: 1,088 spares present, 87 used, 937 free and unconnected at
       their outputs, every spare flop clocked from an ungated leaf and on a
       chain of its domain, reach 22.0 um
   * - SLVT share
     - 1.49% (limit 28%)
   * - clock check, routed
     - 352.0 ps insertion and 26.3 ps skew at SS, 231.8 ps and 23.8 ps at FF
   * - scan shift through every chain of the final netlist
     - passed, 10 chains
   * - four-state reset (``xcheck``) on the patched RTL
     - passed
   * - proof, patched RTL against its synthesis
     - EQUIVALENT
   * - proof, patched synthesis against the routed netlist
     - INCONCLUSIVE (exit 2), see below

The four metal cases and ``x4/trace_basic`` (which reads ``ID``) were also
run once by hand on the routed netlist with the simulator and the kit's
cell models, and each printed BENCH PASS. This is not a committed check.

Three groups of the sign-off were run on this layout, with their own
folder, while the continuous-integration rehearsal ran beside them:

.. code-block:: text

   signoff run signoff/canopy_tse_x4_metal.toml --only equiv,slack,electrical -j 4
   PASS  equiv        6 of 6 items passed, 1248 s
   FAIL  electrical   11 of 13 items passed, 1290 s
           fail slew/func/SS: 1 pins over; worst spare_2_6_oa21_0/A2 0.3392 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst spare_2_6_oa21_0/A2 0.3392 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1293 s
   figures: period_ns=0.6779 setup_slack_ns=0.01947 hold_slack_ns=0.0053

The sign-off's own equivalence check of the routed netlist against the
patched synthesis passed, and its timing gave setup +19.5 ps at SS and hold
+5.3 ps at FF, against +19.4 ps and +5.9 ps of the derivative without the
change. The one slew miss is on an ID term of the APB slave: the OA21 that
takes ``test_mode`` stands on ``spare_2_6``, 75.9 um from its place, because
no nearer OA21 was free, and the copy of ``test_mode`` that it reads was
chosen for the cell's place and not for its spare, so a branch of the
``test_mode`` buffer tree now runs some 60 um further. Three fixes were tried
and not kept:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - choose the copy after the spares are assigned
     - no copy of ``test_mode`` is nearer that spare, so the pin went to the
       port's own net on the east edge, longer still; not routed
   * - build the APB reset as a net of its own, for the search to replace
       with the layout's reset net
     - the search found no proved match, synthesis of the delta changed to
       89 cells, and the flow's setup fell to -39.8 ps
   * - a spare buffer beside the driver of every far branch (40 um and more)
     - 13 buffers; the flow gave +11.1 ps and +9.9 ps, the sign-off's slack
       group passed (+19.7 ps, +4.6 ps) and the frozen check passed, but the
       slew at the same pin was still 332 ps, because the driver of that
       ``test_mode`` branch stands some 170 um east of the spare

The layout above is the one without these changes. The cause is that the
ID terms need an OA21 near the APB block and the nearest free one is 76 um
away; the fixes left are a repeater halfway along such a branch, or reading
``test_mode`` from the reset logic of the APB slave, and the rebuilt layout
must then pass the electrical group.

What is open
------------

* The project's proof of the routed netlist is not closed. The proof from
  the patched synthesis, with the eight new registers named as in it, ends
  INCONCLUSIVE: the prover finds no relation between the registers and asks
  for a reset. A proof straight from the patched RTL with the hints of both
  syntheses ended INCONCLUSIVE on 14 points of the APB read data
  (``rdata_q`` bits 5, 6, 9, 10 and others), which the patch does not touch,
  with no trace ("no port showed it"). The same proof with both resets named
  (8 cycles) ended INCONCLUSIVE on the same 14 points, its search budget used
  up at 1,548 s. The same kind of proof of the derivative without the patch
  passes. Whether the 14 points are a fault or only a relation the prover does
  not find is not known.
* The slew miss above (339 ps against 320 ps at one pin) fails the
  sign-off's electrical group.
* The whole sign-off of ``canopy_tse_x4_metal`` was not run, so its IR,
  DRC, LVS, gate simulation, RTL, crossing and clock checks and its views are
  not yet seen.
* Repair with spares was not needed and is not written: the stage stops at
  the router.
