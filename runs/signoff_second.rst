Second whole sign-off, after the power mesh
===========================================

``make signoff`` on commit ``98024ae`` (the layout of ``cd27e9c``, with the
denser mesh of ``power_grid.rst``) rebuilt nothing, ran the sign-off
command whole in both modes at SS, TT and FF with extracted parasitics and
``--record``, then the project's own checks. It took 43 minutes.

.. code-block:: text

   SIGNOFF OPEN canopy_tse (not signed off): 27 passed; open: crossings;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  crossings    6 of 7 items passed, 261 s
           fail reset/rst_n: presetn reaches u_regfile.u_gate_scratch.u_icg.ENA, which is no flip-flop, ...
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  slack        36 of 36 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 2548 s

Every check but the reset scheme of the crossings passed, including
structure and the bridge's crossings, which the first run failed. The reset
scheme stays in ``signoff/pending`` with the cause and fix given in
``signoff_first.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - First run
     - This run
   * - setup at SS, func
     - not negative
     - +10.1 ps
     - +17.7 ps
   * - hold at FF, func
     - not negative
     - +5.0 ps
     - +7.1 ps
   * - hold at SS, func
     - not negative
     - +24.3 ps
     - +21.2 ps
   * - setup at SS, shift
     - not negative
     - +6705.5 ps
     - +6692.4 ps
   * - static drop, worst rail
     - 3%
     - 8.00%
     - 1.60% (11.2 mV)
   * - clock latency, skew (sign-off)
     - 380 ps, 60 ps
     - 270.0 ps, 27.0 ps
     - 281.3 ps, 34.2 ps
   * - clock insertion at SS and FF (own check)
     - 380 ps
     - 305.9, 200.3 ps
     - 319.5, 209.4 ps
   * - skew at SS and FF (own check)
     - 60 ps
     - 26.4, 21.5 ps
     - 30.8, 23.4 ps
   * - worst port-register spread (own check)
     - 30 ps
     - 6.1 ps
     - 7.0 ps (checker lane 2, SS)
   * - router markers
     - 0
     - 0
     - 0
   * - standard cells, cell area
     -
     - 91,621, 13,938 um2
     - 91,748, 13,966 um2
   * - power (workload, TT)
     -
     - 190.6 mW
     - 190.7 mW
   * - SLVT share
     - 28%
     - 1.26%
     - 1.26%

The project's own checks in ``make signoff`` all passed: the clock check on
the routed database, the SLVT share, the floorplan check on the final DEF,
the scan shift through all 8 chains of the final netlist (six of 3,168 flops,
88 and 169, the last returning its input inverted), and the four-state reset
check of the RTL.

.. image:: route_second.png
   :width: 600

The picture shows M4 to M9 of the routed block, with the M8 and M9 mesh now
every 10.8 um.
