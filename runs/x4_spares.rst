Four-lane derivative with spare cells
=====================================

This run took ``canopy_tse_x4`` through placement, clock tree and routing
with the 64 spare groups of the specification (section Spare cells), by
``make x4_final`` at 8 threads from the sources of commit ``0871237``, and
signed it off whole with ``signoff run signoff/canopy_tse_x4.toml -j 8
--record``. The synthesis, floorplan and power grid are those of release 2.0
(the stage digests were unchanged), so the outline is the locked one.

.. image:: x4_spares.png
   :width: 600

The black squares are the 63 groups with a ``clk`` flop and the cyan one the
group with a ``pclk`` flop, in the APB block under the north edge.

How the run got there
---------------------

Three layouts were made before this one, each with the spares:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed WNS
     - Routed setup, hold (flow)
     - Why it was not kept
   * - spare flops free until the tree
     - -0.2 ps
     - +17.4 ps, +11.0 ps
     - placement repair upsized eight spare flops to ``SDFHx2``, which the
       floorplan check found
   * - spare flops kept once stitched
     - -0.2 ps
     - +16.4 ps, +11.0 ps
     - one generator endpoint (``g3_ctx[40]`` of lane 2) ended 0.2 ps short
       after legalization: the repair had left it 1.8 ps clear, and
       legalization of its buffers took that back
   * - second whole repair after legalization
     - +22.9 ps
     - +4.9 ps, +11.0 ps
     - the second repair resized most of the layout, and the clock tree that
       followed clocked a checker rate macro 64 ps after its capture flop
   * - second repair on failing paths only (this run)
     - +18.2 ps
     - +12.1 ps, +11.1 ps
     - kept

The second repair runs only where legalization leaves a path below zero, so
the three-lane layouts, whose placed slack is positive, do not take it. Both
three-lane databases were rebuilt after the change and are byte for byte
those of release 2.0: ``place.odb``, ``cts.odb`` and ``route.odb`` of the
base have the same SHA-256 as the release 2.0 build (``5707038f`` for
``route.odb``), and the stall revision's stages read only unchanged inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - With spares
   * - spare cells
     - none
     - 1,088 in 64 groups (960 gates, 64 flops, 64 ties), 1 flop on
       ``pclk``; farthest group 11.7 um from its grid point
   * - reach from any row point to a group's centre
     - none
     - 22.0 um at most (limit 25 um)
   * - scan chains
     - 10, 3,168 flops a lane chain, 169 on ``pclk``
     - 10, 3,174 to 3,180 a lane chain, 170 on ``pclk``
   * - placed WNS at SS before and after repair
     - -85.0 ps, +5.4 ps
     - -85.0 ps, +18.2 ps
   * - after the tree, setup at SS and hold at FF (flow)
     - +12.0 ps, +5.3 ps
     - +13.4 ps, +5.1 ps
   * - clock buffers, hold delay cells
     - 2,182, 2,635
     - 1,735, 2,139
   * - extracted setup at SS and hold at FF (flow)
     - +11.8 ps, +11.1 ps
     - +12.1 ps, +11.1 ps
   * - router markers
     - 0
     - 0
   * - clock insertion and skew at SS, routed (clock check)
     - 348.6 ps, 25.3 ps
     - 352.0 ps, 27.0 ps
   * - clock insertion and skew at FF, routed
     - 227.0 ps, 25.7 ps
     - 231.7 ps, 23.8 ps
   * - port registers around their mean arrival
     - 10.2 ps at worst
     - 4.0 ps at worst
   * - setup at SS, hold at FF (sign-off)
     - +10.8 ps, +3.3 ps
     - +19.4 ps, +5.9 ps
   * - placed cells, utilization (sign-off)
     - 116,164
     - 116,834, 66.6%
   * - cell area (sign-off)
     - 18,198.6 um2
     - 18,296.9 um2
   * - static IR drop, power at TT
     - 1.51%, 253.8 mW
     - 1.51%, 254.6 mW
   * - SLVT share
     - 1.88%
     - 1.49%

At the clock tree synthesis stage the check read 355.4 ps and 18.4 ps at SS
and 237.0 ps and 22.4 ps at FF. The spares did not give the margin away: the
sign-off's setup and hold are both better than release 2.0's. The tree
itself is not a function of the spares alone. The four layouts above, which
differ only in placement repair, built trees of 1,608 to 1,794 buffers and
gave 338.6 to 364.2 ps of routed insertion, all within the 380 ps limit.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 696 s
   PASS  bench        16 of 16 items passed, 712 s
   PASS  lvs          7 of 7 items passed, 1174 s
   PASS  slack        36 of 36 items passed, 2091 s
   PASS  gatesim      24 of 24 items passed, 4293 s
   PASS  ir           2 of 2 items passed, 4829 s
   PASS  drc          3 of 3 items passed, 4969 s
   PASS  mutants      2 of 2 items passed, 5315 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS canopy_tse_x4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 143 minutes beside other work on the machine. It renewed the
derivative's rows of ``runs/signoff.csv`` on purpose: setup, hold, cell
area, power, timed endpoints and wire length moved with the spares. Coverage
was 99.21% of lines and 98.92% of branches, the mutants 30 of 30 and 18 of 20
(survivors 97 and 102, as in release 2.0), and ``rtl_simulation_s`` 34.3 s.

Own checks
----------

The floorplan check with the spare items passed on the placed and the final
DEF:

.. code-block:: text

   pass  spare flop: 64 of SDFHx1_ASAP7_75t_R, 1 in each of 64 groups, 0 wrong or missing []
   pass  every spare free, 0 used
   pass  every spare flop clocked from clk or pclk through clock buffers and inverters alone (64 of 64, 7 to 14 cells from the port) []
   pass  every spare flop on a scan chain of its own clock (64 of 64) []
   pass  every row point within 25.0 um of a spare group centre (64 centres, farthest 22.0 um at (92.0, 160.0))
   spares: 64 groups, 1088 cells (64 tie, 128 inv, 128 buf, 128 nand2, 128 nor2, 64 and2, 64 or2, 64 ao21, 64 oa21, 64 ao22, 64 ao32, 64 xor2, 64 flop), 64 flops (1 on pclk), 0 used, farthest row point 22.0 um
   FLOORPLAN CHECK PASSED

The check was seen to fail once on each kind of bad input, made from copies
of the placed and final DEFs: one spare removed (``spare nand2: 127 of
NAND2x1``), a gate output connected (``every spare free, 1 used``), a spare
flop's clock moved to a gated net (63 of 64 clocked), a ``clk`` spare flop
spliced into the APB chain (62 of 64 on a chain of their own clock), the
``pclk`` spare put on ``clk`` (``spare flops on pclk: 0``), and group
``spare_0_0`` removed (farthest row point 30.6 um). On the first layout
above it also failed on the eight upsized spare flops. On the three-lane
layouts it finds no spare cell, as it must.

The clock check, SLVT share (1.49%), the scan shift through all ten chains
of the final netlist and the four-state reset check passed. The placed-slack
check passed (+18.2 ps). The derivative's views were not rebuilt in this
session.
