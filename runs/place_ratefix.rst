Placement after the rate-memory fix
===================================

This run placed the design after two changes that the first placement
(``place_lanes3.rst``) called for: the generator reads its rate memory one
cycle earlier and registers the raw data beside the memory, and the core is
held to exactly 1.6:1 on the row and site grid. It was made by ``make place
check`` with 8 threads from commit ``b1e1f9c``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - synthesized cells
     - 79,143
     - 77,304 (19,281 registers)
   * - scan flops
     - 19,052
     - 19,265
   * - core
     - 220.320 x 137.700 um, 63.01%
     - 220.320 x 137.700 um, 62.89%, aspect 1.6000
   * - placed WNS at SS before setup repair
     - -117.6 ps
     - -103.1 ps
   * - placed WNS and TNS at SS after repair
     - -7.7 ps, -40.9 ps
     - +14.1 ps, 0 ps
   * - placed cell area
     - 13,132 um2
     - 13,083 um2

The memory-to-G2 paths now start from a register and no longer appear among
the worst. The worst path is the checker's popcount adder tree from the C4
error bits into the first partial sums:

.. code-block:: text

   g_lane_2.u_lane_2.u_chk.c4_bit_errors[17]$_DFF_P_/CLK
     101.29  101.29 v .../QN (SDFHx1_ASAP7_75t_L)
   ...  four full adders deep ...
             619.65 v g_lane_2.u_lane_2.u_chk.c5_partial[1][3]$_DFF_P_/D
            -20.00    clock uncertainty
            -24.14    library setup time
             14.11    slack (MET)

The floorplan check passed (18 macros, 8 chains holding all 19,265 scan
flops). On the placement of the same RTL one commit earlier, whose core was
219.942 um wide (aspect 1.5973) and whose placed WNS was +17.0 ps,
``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passing, and the placed netlist was proved equal
to the RTL with scan held off. CI repeats both on every landing.

.. image:: place_ratefix.png
   :width: 600

Not run: clock tree, routing and the whole sign-off.
